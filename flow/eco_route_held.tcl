# ECO route with held wires

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set patched_def [expr {[info exists ::env(ECO_HELD_DEF)] ? $::env(ECO_HELD_DEF) : "$build_dir/8_eco_patched.def"}]
set nets_file [expr {[info exists ::env(ECO_HELD_NETS)] ? $::env(ECO_HELD_NETS) : "$build_dir/reports/eco_route_nets.txt"}]
set check_only [expr {[info exists ::env(ECO_HELD_CHECK)] && $::env(ECO_HELD_CHECK)}]
set routed_def $build_dir/8_eco_routed.def
set markers_file $build_dir/reports/eco_held_markers.txt
file delete $routed_def $markers_file
set start [clock seconds]

# Read the patched block from its DEF
# The router crashed on nets made special in a session that had read the .odb, so this session starts from the DEF.
read_platform_lefs
puts "eco held: reading $patched_def"
read_def $patched_def
set block [ord::get_db_block]

# Read the listed nets
set file [open $nets_file]
set route_nets {}
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco held: $name in $nets_file is no signal net of the patched block"
  }
  dict set route_nets $name 1
}
close $file
if {![dict size $route_nets]} {
  error "eco held: $nets_file lists no net"
}

# Check the listed nets' surroundings after a round
# The router does not check corner spacing between a new wire and a held one, which left nine M3 markers beside
# rerouted nets. Each round's nets are therefore checked with every net regular again, and each marker between a
# listed net and another signal net sends both to the next round. Markers of one net alone or with a supply net are
# the router's to judge, since it saw them in the round.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
if {$check_only} {

  # Check on a coarse gcell grid and one thread
  # Each check builds the router's view of the block again. On the DEF's 0.57 um grid the session passed 8 GB after
  # six nets, at one thread as at three, and on a 2.4 um grid at one thread it stayed under 4 GB for eighteen.
  set_thread_count 1
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set step [expr {17 * [$block getDbUnitsPerMicron] / 7}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set margin [ord::microns_to_dbu 1.0]
  set marker_nets {}
  set counted 0
  set index 0
  foreach name [dict keys $route_nets] {

    # Check the box of the net's wires
    set xs {}
    set ys {}
    $path_iterator begin [[$block findNet $name] getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set box [[$path_shape cget -shape] getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
    incr index
    set report $build_dir/reports/eco_held_check_$index.rpt
    drt::check_drc -box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] -output_file $report

    # Take the signal nets of each marker with a listed net and another signal net
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set found 0
    foreach line $lines {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
      }
      set signal_nets {}
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend signal_nets [$net getName]
        }
      }
      set signal_nets [lsort -unique $signal_nets]
      set listed 0
      foreach other $signal_nets {
        if {[dict exists $route_nets $other]} {
          set listed 1
        }
      }
      if {[llength $signal_nets] < 2 || !$listed} {
        continue
      }
      incr found
      foreach other $signal_nets {
        dict set marker_nets $other 1
      }
    }
    puts "eco held: $name checked, $found markers with another signal net"
    incr counted $found
  }
  set file [open $markers_file w]
  puts -nonewline $file [join [dict keys $marker_nets] "\n"]
  close $file
  puts "eco held: $counted markers between listed and other signal nets, [dict size $marker_nets] nets for the next\
    round, in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Remove the listed nets' wires
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco held: [dict size $route_nets] nets to route"

# Mark a window around each net to route
# Only wires that reach into a window are held as shapes, and the other nets are made special with no shapes, since
# the splice keeps their wires anyway. On this block that took a third off the copy and 0.6 GB off the router's peak.
set reach [ord::microns_to_dbu 10.0]
set windows {}
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
}

# Test whether a box meets a window, or lies inside one shrunk by a margin
proc meets_window {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0} {
      return 1
    }
  }
  return 0
}
proc inside_window {x0 y0 x1 y1 margin} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 >= $wx0 + $margin && $x1 <= $wx1 - $margin && $y0 >= $wy0 + $margin && $y1 <= $wy1 - $margin} {
      return 1
    }
  }
  return 0
}

# Hold every other signal net as special wiring
# The router treats the shapes of special nets as fixed and routes none of them. Each wire that reaches into a window
# is copied into special boxes, segments with their end extensions and vias at their origins. The path iterator skips
# the router's patches (RECT records), so the decoder gives their layer and point and the wire's raw data their
# offsets.
set decoder [odb::dbWireDecoder]
set held 0
set emptied 0
set boxes 0
set patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr emptied
    continue
  }

  # Collect segments and vias
  set shapes {}
  set near 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {!$near && [meets_window {*}$corners]} {
        set near 1
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [$shape getTechLayer] {*}$corners]
      }
    }
  }
  if {!$near} {
    odb::dbWire_destroy $wire
    $net setSpecial
    incr emptied
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}$shape NONE
    incr boxes
  }

  # Find each patch's layer and point
  set anchors {}
  set point {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lappend anchors [list [$decoder getLayer] {*}$point]
    }
  }

  # Copy patches
  if {[llength $anchors]} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        lappend offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
    }
    if {[llength $offsets] != [llength $anchors]} {
      error "eco held: [$net getName] has [llength $anchors] patches decoded and [llength $offsets] stored"
    }
    foreach anchor $anchors offset $offsets {
      lassign $anchor layer x y
      lassign $offset x0 y0 x1 y1
      odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
      incr patches
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco held: $held nets held with $boxes wire and via boxes and $patches patches, $emptied nets outside the\
  windows held without shapes, in [expr {[clock seconds] - $start}] s"

# Read the listed nets' guides
# The repair session routed them globally among the global routes of every other net. A global route in this
# session counts no held wire and sent one net along 70 um of M2 to M4 jogs.
set file [open $build_dir/8_eco_patched.guide]
set guide_lines [split [read $file] "\n"]
close $file
set file [open $build_dir/reports/eco_held.guide w]
set keep 0
set guided 0
foreach line $guide_lines {
  if {$line ni {( )} && [llength $line] == 1} {
    set keep [dict exists $route_nets $line]
    incr guided $keep
  }
  if {$keep} {
    puts $file $line
  }
}
close $file
if {$guided != [dict size $route_nets]} {
  error "eco held: $build_dir/8_eco_patched.guide has guides for $guided of [dict size $route_nets] listed nets"
}
read_guides $build_dir/reports/eco_held.guide

# Route the listed nets on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Stop the detailed route before its stubborn-tile passes
# Those passes took the router from 5.7 GB past 8 GB at two and three threads on this block, where the passes before
# them stay under 6.5 GB. flow/eco.tcl routes the nets left with markers again in another round.
detailed_route -output_drc $build_dir/reports/eco_held_drc.rpt -droute_end_iter 4 -verbose 1
puts "eco held: detailed route done in [expr {[clock seconds] - $start}] s"
write_def $routed_def

# Stop on an open listed net
set open_nets {}
dict for {name flag} $route_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] || ![design_is_routed -verbose]} {
  error "eco held: [llength $open_nets] listed nets without wires ([join [lrange $open_nets 0 4] {, }])"
}

# Stop on a new wire that leaves its window
# Each new shape must lie 1 um inside a window, so that every held shape within the rules' reach of it was seen.
set outside 0
dict for {name flag} $route_nets {
  $path_iterator begin [[$block findNet $name] getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set box [[$path_shape cget -shape] getBox]
      if {![inside_window [$box xMin] [$box yMin] [$box xMax] [$box yMax] [ord::microns_to_dbu 1.0]]} {
        puts "eco held: $name has a shape at ([$box xMin], [$box yMin]) outside its windows"
        incr outside
      }
    }
  }
}
if {$outside} {
  error "eco held: $outside new shapes outside the windows"
}

# List the nets in the router's markers
# A marker between held shapes alone cannot be cleared by routing the listed nets again.
set markers [drt::detailed_route_num_drvs]
set file [open $build_dir/reports/eco_held_drc.rpt]
set lines [split [read $file] "\n"]
close $file
set marker_nets {}
set counted 0
foreach line $lines {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  incr counted
  set listed {}
  foreach source [regexp -all -inline {net:\S+} $sources] {
    if {[dict exists $route_nets [string range $source 4 end]]} {
      lappend listed [string range $source 4 end]
    }
  }
  if {![llength $listed]} {
    error "eco held: a marker between held shapes alone ($sources)"
  }
  foreach name $listed {
    dict set marker_nets $name 1
  }
}
if {$counted != $markers} {
  error "eco held: the router counts $markers markers and its report lists $counted"
}
set file [open $markers_file w]
puts -nonewline $file [join [dict keys $marker_nets] "\n"]
close $file
puts "eco held: $markers router markers on [dict size $marker_nets] listed nets, wrote $routed_def in\
  [expr {[clock seconds] - $start}] s"
