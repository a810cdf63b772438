# Spacing check of the held-wire route

source [file join [file dirname [info script]] .. flow platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 3}]

set build_dir $::env(BUILD_DIR)
set spliced_def $::env(ECO_HELD_DEF)
set nets_file $::env(ECO_HELD_NETS)
lassign [split [expr {[info exists ::env(ECO_CHECK_PART)] ? $::env(ECO_CHECK_PART) : "0/1"}] /] part parts
set markers_file $build_dir/reports/eco_held_markers_$part.txt
file delete $markers_file
set start [clock seconds]

# Read the spliced round with every net regular
# ECO_CHECK_PART (part/parts) picks this session's share of the tiles when several check one round side by side.
read_platform_lefs
puts "eco check: reading $spliced_def"
read_def $spliced_def
set block [ord::get_db_block]

# Remove the blockages that closed the layers above the top
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] \
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Read the round's nets
set file [open $nets_file]
set route_nets {}
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco check: no net $name in $spliced_def"
  }
  dict set route_nets $name 1
}
close $file

# Box each routed net's wires
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set net_boxes {}
foreach name [dict keys $route_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco check: $name has no wires in $spliced_def"
  }
  set xs {}
  set ys {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set box [[$path_shape cget -shape] getBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  lappend net_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# Cut the area into tiles that meet a routed net
# flow/eco_route_held.tcl checks each net in a call of its own, which took two minutes a net on this block, and one
# call over the box of 160 nets passed 8 GB. The check's time and memory follow the area checked, so tiles of 50 um
# cover the nets' boxes, each checked with a margin of 1 um. A marker counts in the tile that holds its centre,
# because the checker reports false markers at the edges of its box.
set margin [ord::microns_to_dbu 1.0]
set size [ord::microns_to_dbu 50.0]
set tiles {}
foreach box $net_boxes {
  lassign $box x0 y0 x1 y1
  for {set column [expr {($x0 - $margin - [$die xMin]) / $size}]} {$column <= ($x1 + $margin - [$die xMin]) / $size} {incr column} {
    for {set row [expr {($y0 - $margin - [$die yMin]) / $size}]} {$row <= ($y1 + $margin - [$die yMin]) / $size} {incr row} {
      dict set tiles [list $column $row] 1
    }
  }
}
puts "eco check: [dict size $route_nets] nets in [dict size $tiles] tiles of 50 um, part [expr {$part + 1}] of $parts\
  checked here"

# Check on a coarse gcell grid, as flow/eco_route_held.tcl does
set grid [$block getGCellGrid]
set step [expr {17 * [$block getDbUnitsPerMicron] / 7}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# Take the signal nets of each marker between a routed net and another signal net
# Markers of one net alone or with a supply net are the router's to judge, since it saw them in the round.
set marker_nets {}
set counted 0
set index 0
foreach tile [lsort -dictionary [dict keys $tiles]] {
  incr index
  if {$index % $parts != $part} {
    continue
  }
  lassign $tile column row
  set x0 [expr {[$die xMin] + $column * $size}]
  set y0 [expr {[$die yMin] + $row * $size}]
  set x1 [expr {$x0 + $size}]
  set y1 [expr {$y0 + $size}]
  set report $build_dir/reports/eco_held_check_$index.rpt
  drt::check_drc -box [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
    [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]] -output_file $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set found 0
  set signal_nets {}
  foreach line $lines {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set signal_nets {}
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend signal_nets [$net getName]
        }
      }
      set signal_nets [lsort -unique $signal_nets]
      continue
    }
    if {![regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> mx0 my0 mx1 my1]} {
      continue
    }
    set cx [ord::microns_to_dbu [expr {($mx0 + $mx1) / 2.0}]]
    set cy [ord::microns_to_dbu [expr {($my0 + $my1) / 2.0}]]
    set listed 0
    foreach name $signal_nets {
      if {[dict exists $route_nets $name]} {
        set listed 1
      }
    }
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1 || [llength $signal_nets] < 2 || !$listed} {
      continue
    }
    incr found
    foreach name $signal_nets {
      dict set marker_nets $name 1
    }
  }
  puts "eco check: tile $index of [dict size $tiles] at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) um,\
    $found markers with a routed net and another signal net"
  incr counted $found
}
set file [open $markers_file w]
puts -nonewline $file [join [dict keys $marker_nets] "\n"]
close $file
puts "eco check: $counted markers between routed and other signal nets, [dict size $marker_nets] nets for the next\
  round, in [expr {[clock seconds] - $start}] s"
