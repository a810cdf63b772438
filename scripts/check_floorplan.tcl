# Floorplan and scan check of bcid

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/bcid/5_place.odb"}]
set flow_dir [file join [file dirname [info script]] .. flow]
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

# Count a result
proc check {ok message} {
  if {$ok} {
    puts "check_floorplan: ok   $message"
    incr ::passed
  } else {
    puts "check_floorplan: FAIL $message"
    incr ::failed
  }
}

# Read a setting from a flow script
proc flow_setting {file name} {
  set handle [open [file join $::flow_dir $file]]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "no setting $name in $file"
  }
  return $value
}

# Convert database units to microns
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Hold the flow's settings to the targets
# The specification's targets are 56% utilization, a 3:2 outline and signals on M1 to M7.
set target_utilization 0.56
set target_aspect 1.5
check [expr {[flow_setting floorplan.tcl target_utilization] == $target_utilization}] \
  "floorplan.tcl sizes the core for $target_utilization utilization"
check [expr {[flow_setting floorplan.tcl aspect_ratio] == $target_aspect}] "floorplan.tcl sets a $target_aspect aspect ratio"
foreach file [glob -nocomplain [file join $flow_dir *.tcl]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [regexp -all -inline -line {set_routing_layers.*$} $text] {
    foreach {range top} [regexp -all -inline {M\d+-M(\d+)} $line] {
      check [expr {$top <= 7}] "[file tail $file] routes on $range"
    }
  }
}
set macro_halo [flow_setting floorplan.tcl macro_halo]
set pin_channel [flow_setting floorplan.tcl pin_channel]

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {[$die dx] * 2 == [$die dy] * 3}] \
  [format "die %.3f x %.3f um, aspect %.4f, exactly 3:2" [um [$die dx]] [um [$die dy]] $aspect]

# Check utilization
# Placed, the design must leave room for its growth to the routed figure. Routed, it must sit at the target.
set cell_area 0.0
set macro_area 0.0
set routed 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set growth [flow_setting floorplan.tcl growth_allowance]
if {$routed} {
  check [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "routed utilization %.2f%% within a point of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  set floor [expr {$target_utilization / (1.0 + $growth) - 0.02}]
  check [expr {$utilization <= $target_utilization && $utilization >= $floor}] \
    [format "placed utilization %.2f%% between %.2f%% and %.0f%%" [expr {100 * $utilization}] [expr {100 * $floor}] \
    [expr {100 * $target_utilization}]]
}

# Check the SLVT share
# The chip's leakage budget allows SLVT in at most 32% of the cells, taps and fill aside.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name] \
      || [string match DECAP* $name]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
check [expr {$slvt_share <= 32.0}] [format "SLVT in %.2f%% of %d cells, at most 32%%" $slvt_share $logic_cells]

# Find the lane of an instance from its hierarchical name
proc lane_of {name} {
  if {[regexp {lane[^.\[]*\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  if {[regexp {lane_?(\d+)} $name -> lane]} {
    return $lane
  }
  return -1
}

# Check macro places and orientations
# Lanes in the south half, with the middle lane of an odd count, stand R0 on the south core edge, the others MX on
# the north edge. History RAMs lie in the west third and histogram RAMs in the east half.
set lane_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {in_valid*}]]
set south_count [expr {($lane_count + 1) / 2}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
check [expr {[llength $macros] == 2 * $lane_count}] "[llength $macros] macros for $lane_count lanes"
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set lane [lane_of $name]
  set box [$inst getBBox]
  set where [format "%s (%s, lane %s) at (%.3f, %.3f) %s" $name $master $lane [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  if {$lane < 0} {
    check 0 "$name has a lane number"
    continue
  }
  if {$lane < $south_count} {
    check [expr {[$inst getOrient] eq "R0" && [$box yMin] == [$core yMin]}] "$where stands R0 on the south edge"
  } else {
    check [expr {[$inst getOrient] eq "MX" && [$box yMax] == [$core yMax]}] "$where stands MX on the north edge"
  }
  if {$master eq "fakeregfile_64x64"} {
    check [expr {[$box xMax] <= [$core xMin] + [$core dx] / 3}] "$name lies in the west third"
  } else {
    check [expr {[$box xMin] >= [$core xMin] + [$core dx] / 2}] "$name lies in the east half"
  }
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ([$box xMin] - [$core xMin]) % $site_width == 0}] \
    "$name stands fixed on the site grid"

  # Check the pins face west on M4 tracks
  set off_track 0
  set off_west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] != [$box xMin]} {
      incr off_west
    }
    if {[lsearch -exact -integer $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} {
      incr off_track
    }
  }
  check [expr {$off_west == 0 && $off_track == 0}] \
    "$name has its signal pins on its west edge ($off_west off) and on M4 tracks ($off_track off)"

  # Check the keep-out
  set keepout NULL
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq $inst} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq "NULL"} {
    check 0 "$name has a placement blockage"
    continue
  }
  set west [expr {min(round($pin_channel * $dbu), [$box xMin] - [$core xMin])}]
  set halo [expr {round($macro_halo * $dbu)}]
  check [expr {![$keepout isSoft] && [$keepout xMin] <= [$box xMin] - $west \
    && [$keepout xMax] >= min([$box xMax] + $halo, [$core xMax]) \
    && [$keepout yMin] <= max([$box yMin] - $halo, [$core yMin]) \
    && [$keepout yMax] >= min([$box yMax] + $halo, [$core yMax])}] \
    [format "%s keeps %.2f um west and %.2f um on other sides free" $name $pin_channel $macro_halo]
}

# Check that no cell sits in a keep-out
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$blockage getInstance] getName]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 owner
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$inst getName] lies in the keep-out of $owner"
      }
    }
  }
}
check [expr {$intruders == 0}] "no cell in a macro keep-out ($intruders found)"

# Name the edge and layer of a port
proc port_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    return [list west $layer [$box yMin]]
  }
  if {[$box xMax] == [$die xMax]} {
    return [list east $layer [$box yMin]]
  }
  if {[$box yMax] == [$die yMax]} {
    return [list north $layer [$box xMin]]
  }
  if {[$box yMin] == [$die yMin]} {
    return [list south $layer [$box xMin]]
  }
  return [list inside $layer 0]
}

# Check pin sides and layers
# Lane pins are grouped by lane with lane 0 at the south end, so each lane's group lies wholly above the one before.
set widths {in_valid 1 in_channel 5 in_sample 10 in_parity 1 in_crossing 1
  out_valid 1 out_channel 5 out_crossing 1 out_tag 1 out_energy 10 out_phase 5}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    check [expr {[lsort -unique $layers] eq "M9"}] "$name pins on M9 straps ([llength $layers] shapes)"
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    check 0 "$name is placed"
    continue
  }
  lassign [port_side $bterm] side layer position
  regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit
  switch -glob $base {
    in_* - clk - rst_n { set expected west }
    out_* { set expected east }
    ctl_* - reg_* { set expected north }
    default { set expected south }
  }
  set layer_number [string range $layer 1 end]
  if {$side ne $expected || $layer_number < 1 || $layer_number > 7} {
    puts "check_floorplan: $name on the $side edge on $layer, expected the $expected edge on M1 to M7"
    incr misplaced
  }
  if {[dict exists $widths $base]} {
    set lane [expr {$bit / [dict get $widths $base]}]
    lappend lane_positions($side,$lane) $position
  }
}
check [expr {$misplaced == 0}] "every signal pin on its edge on M1 to M7 ($misplaced misplaced)"
foreach side {west east} {
  set ordered 1
  for {set lane 1} {$lane < $lane_count} {incr lane} {
    set below [lsort -integer $lane_positions($side,[expr {$lane - 1}])]
    set above [lsort -integer $lane_positions($side,$lane)]
    if {[lindex $below end] >= [lindex $above 0]} {
      set ordered 0
    }
  }
  check $ordered "$side lane pins grouped by lane, lane 0 at the south end"
}

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_sinks $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [$bterm getName]
    }
  }
  return $sinks
}

# Find the clock port behind a flop
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}

# Check the scan chains
# Nine chains run from scan_in[i] to scan_out[i], eight on clk and the last on ctl_clk. Every scan flop lies on
# exactly one, scan_en drives every SE pin, and no chain ends on a synchronizer's first stage.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
  foreach iterm [[lindex $enable_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend enable_nets [[$inst getFirstOutput] getNet]
    }
  }
}
set scan_flops 0
set plain_flops 0
set enable_misses 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      incr enable_misses
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
check [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"
check [expr {$enable_misses == 0}] "scan_en drives every SE pin through [llength $enable_nets] nets ($enable_misses not)"
set on_chains 0
set chain_lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set expected_clock [expr {$chain == 8 ? "ctl_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] scan loads after [expr {$last eq {} ? {the port} : [$last getName]}]"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match scan_out* $sink]} {
      set end $sink
      break
    }
    incr length
    set last $sink
    lappend clocks [clock_port $sink]
    set net [[$sink findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set ok [expr {$end eq "scan_out\[$chain\]" && $clocks eq $expected_clock && ![string match *first_q* [$last getName]]}]
  check $ok "chain $chain: $length flops on $clocks to $end"
  incr on_chains $length
  if {$chain < 8} {
    lappend chain_lengths $length
  }
}
check [expr {$on_chains == $scan_flops}] "chains hold $on_chains of $scan_flops scan flops"
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
check [expr {$longest - $shortest <= 0.05 * $longest}] "core chains balanced within 5% ($shortest to $longest flops)"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
