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

# Check the spare cells
# Clusters of the kinds below, about 1% of the standard-cell area, follow the cell density, so a fix finds one within
# about 10 um. The count comes from the placement stage, which records it in the database, so a lost cluster shows.
set spare_masters {
  tie TIELOx1_ASAP7_75t_R inverter INVx2_ASAP7_75t_L buffer BUFx2_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L mux_a AO22x1_ASAP7_75t_L mux_b AO22x1_ASAP7_75t_L xor XOR2x2_ASAP7_75t_L
  hold HB1xp67_ASAP7_75t_L flop SDFHx1_ASAP7_75t_R
}
set property [odb::dbIntProperty_find $block spare_clusters]
set recorded [expr {$property eq "NULL" ? 0 : [$property getValue]}]
set property [odb::dbIntProperty_find $block spare_density_clusters]
set by_density [expr {$property eq "NULL" ? 0 : [$property getValue]}]
check [expr {$recorded > 0 && $by_density > 0 && $by_density <= $recorded}] \
  "placement recorded $recorded spare clusters, $by_density by density and [expr {$recorded - $by_density}] at the lanes' link words"

# Collect spares by cluster and kind
set spare_area 0.0
set logic_area 0.0
set logic_places {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name] \
      || [string match DECAP* $name]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> index kind]} {
    set spare($index,$kind) $inst
    set spare_area [expr {$spare_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
    lappend logic_places [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $area]
  }
}
set share [expr {100.0 * $spare_area / max(1.0, $logic_area)}]
check [expr {$share >= 0.8 && $share <= 1.5}] [format "spares take %.1f um2, %.2f%% of the cell area, within 0.8%% to 1.5%%" \
  $spare_area $share]

# Find a gate ahead of a flop's clock pin
proc clock_gate_ahead {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# Check each cluster's cells, ties, keeps and clock
set complete 0
set tie_faults 0
set keep_faults 0
set clock_faults 0
set used 0
set centers {}
set density_centers {}
for {set index 0} {$index < $recorded} {incr index} {
  set whole 1
  foreach {kind master_name} $spare_masters {
    if {![info exists spare($index,$kind)] || [[$spare($index,$kind) getMaster] getName] ne $master_name} {
      set whole 0
      continue
    }
    incr by_kind($kind)
  }
  if {!$whole} {
    puts "check_floorplan: spare cluster $index is incomplete"
    continue
  }
  incr complete
  set low [[$spare($index,tie) findITerm L] getNet]
  foreach {kind master_name} $spare_masters {
    set inst $spare($index,$kind)
    if {[$inst isDoNotTouch] != ($kind ne "flop")} {
      incr keep_faults
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne $low} {
        set tied 0
      }
    }
    if {!$tied} {
      incr used
    }
  }
  if {[clock_gate_ahead $spare($index,flop)] || [clock_port $spare($index,flop)] ne "clk"} {
    incr clock_faults
  }
  set box [$spare($index,mux_a) getBBox]
  set center [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend centers $center
  if {$index < $by_density} {
    lappend density_centers $center
  }
}
set kinds {}
foreach {kind master_name} $spare_masters {
  lappend kinds "$kind [expr {[info exists by_kind($kind)] ? $by_kind($kind) : 0}]"
}
puts "check_floorplan: spares by kind: [join $kinds {, }]"
set extra [expr {[array size spare] - 10 * $recorded}]
check [expr {$complete == $recorded && $recorded > 0 && $extra <= 0}] \
  "spare clusters: $complete of $recorded complete, [expr {max(0, $extra)}] cells outside them"
check [expr {$keep_faults == 0}] "spare gates and ties dont_touch, spare flops free ($keep_faults faults)"
check [expr {$clock_faults == 0}] "spare flops clocked from the ungated clk tree ($clock_faults faults)"
puts "check_floorplan: $used spare cells with an input off their tie net, used by a change"

# Count clusters by region against the cell density
# The core is cut into a 3 x 3 grid, and each region must hold its share of the density clusters by cell area within
# 30% or two.
set core [$block getCoreArea]
set region_width [expr {[um [$core dx]] / 3.0}]
set region_height [expr {[um [$core dy]] / 3.0}]
proc region_of {x y} {
  set column [expr {min(2, max(0, int(($x - [um [[$::block getCoreArea] xMin]]) / $::region_width)))}]
  set row [expr {min(2, max(0, int(($y - [um [[$::block getCoreArea] yMin]]) / $::region_height)))}]
  return "$column,$row"
}
foreach place $logic_places {
  lassign $place x y area
  set region [region_of $x $y]
  if {![info exists region_area($region)]} {
    set region_area($region) 0.0
  }
  set region_area($region) [expr {$region_area($region) + $area}]
}
foreach center $density_centers {
  incr region_clusters([region_of {*}$center])
}
set region_faults 0
foreach region [lsort [array names region_area]] {
  set expected [expr {[llength $density_centers] * $region_area($region) / $logic_area}]
  set found [expr {[info exists region_clusters($region)] ? $region_clusters($region) : 0}]
  set ok [expr {abs($found - $expected) <= max(2.0, 0.3 * $expected)}]
  puts [format "check_floorplan: region %s: %d clusters for %.1f by cell area%s" $region $found $expected \
    [expr {$ok ? "" : ", out of bounds"}]]
  if {!$ok} {
    incr region_faults
  }
}
check [expr {$region_faults == 0 && [llength $density_centers] > 0}] "spare clusters follow the cell density in 9 regions ($region_faults off)"

# Measure the distance from each cell to its nearest cluster
set near 0
set farthest 0.0
foreach place $logic_places {
  lassign $place x y
  set best 1e9
  foreach center $centers {
    set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  if {$best <= 10.0} {
    incr near
  }
  set farthest [expr {max($farthest, $best)}]
}
set near_share [expr {100.0 * $near / max(1, [llength $logic_places])}]
check [expr {$near_share >= 90.0}] [format "%.1f%% of cells within 10 um of a spare cluster (at least 90%%), farthest %.1f um" \
  $near_share $farthest]

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
