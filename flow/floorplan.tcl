# Floorplan of bcid

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Read the synthesized netlist
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
file mkdir $build_dir/reports
read_platform_lefs
read_corner_libs SS
read_verilog $build_dir/1_synth.v
link_design bcid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "floorplan: %d cells, %.1f um2" $cell_count $cell_area]
puts [format "floorplan: %d macros, %.1f um2" [llength $macros] $macro_area]

# Size the core for the routed utilization
# Growth covers scan flops, the clock tree, repair and hold buffers. Taps are estimated from a first outline, with an
# end cap at each end of every row segment, and each macro splits the rows beside it.
set target_utilization 0.56
set growth_allowance 0.20
set aspect_ratio 1.5
set core_margin 2.16
set tap_distance 25.0
set tap_master [[ord::get_db] findMaster $::tap_cell]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set grown_area [expr {$cell_area * (1.0 + $growth_allowance) + $macro_area}]
set first_width [expr {sqrt($grown_area / $target_utilization * $aspect_ratio)}]
set first_height [expr {$first_width / $aspect_ratio}]
set macro_heights 0.0
foreach inst $macros {
  set macro_heights [expr {$macro_heights + [[$inst getMaster] getHeight] / double($dbu)}]
}
set tap_share [expr {$tap_width / (2.0 * $tap_distance) \
  + 2.0 * $tap_width * (1.0 + $macro_heights / $first_height) / $first_width}]
set core_area [expr {$grown_area / ($target_utilization - $tap_share)}]
puts [format "floorplan: growth allowance %.0f%%, grown area %.1f um2" [expr {100 * $growth_allowance}] $grown_area]
puts [format "floorplan: tap share %.2f%%, core area %.1f um2 at %.0f%%" \
  [expr {100 * $tap_share}] $core_area [expr {100 * $target_utilization}]]

# Solve the 3:2 die around the core
# The die, not the core, is the 3:2 outline, so the margin is taken out of both sides first.
set m [expr {2.0 * $core_margin}]
set die_height [expr {((1.0 + $aspect_ratio) * $m + sqrt(pow((1.0 + $aspect_ratio) * $m, 2) \
  - 4.0 * $aspect_ratio * ($m * $m - $core_area))) / (2.0 * $aspect_ratio)}]

# Snap the core to sites and rows
# The north edge must sit where the mirrored macros' M4 pins fall on M4 tracks, which holds for a row count of 4
# modulo 8. The width follows from the 3:2 die, and the row count nearest the wanted core area is taken.
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::site_name]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set first_rows [expr {int(round(($die_height - $m) / $row_height / 8.0 - 0.5)) * 8 + 4}]
set best_error ""
foreach rows [list [expr {$first_rows - 8}] $first_rows [expr {$first_rows + 8}]] {
  set height [expr {$rows * $row_height}]
  set sites [expr {int(round(($aspect_ratio * ($height + $m) - $m) / $site_width))}]
  set error [expr {abs($sites * $site_width * $height - $core_area)}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set row_count $rows
    set site_count $sites
  }
}
set core_height [expr {$row_count * $row_height}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + $m}]
set die_height [expr {$core_height + $m}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: core %.3f x %.3f um, %d rows of %d sites" $core_width $core_height $row_count $site_count]

# Make the floorplan and tracks
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $::site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_platform_tracks

# Find the lane of an instance from its hierarchical name
proc lane_of {name} {
  if {[regexp {lane[^.\[]*\\?\[(\d+)\\?\]} $name -> lane]} {
    return $lane
  }
  if {[regexp {lane_?(\d+)} $name -> lane]} {
    return $lane
  }
  error "no lane number in $name"
}

# Sort the macros into rows by lane
# The south row takes the lower half of the lanes, and the middle lane of an odd count. Outer lanes take the western
# macro of each pair, as in the plan's floorplan figure.
set lane_count [expr {[llength $macros] / 2}]
set south_count [expr {($lane_count + 1) / 2}]
set south_lanes {}
set north_lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {$lane < $south_count} {
    lappend south_lanes $lane
  } else {
    set north_lanes [linsert $north_lanes 0 $lane]
  }
}
foreach inst $macros {
  set kind [expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? "histogram" : "history"}]
  set ram($kind,[lane_of [$inst getName]]) $inst
}
puts "floorplan: south lanes $south_lanes, north lanes $north_lanes"

# Place a row of macros eastward from a start
# Pins face west in both orientations. The x grid of 0.432 um is common to the sites and the M5 tracks.
proc place_macro_row {insts x orient gap} {
  global dbu core_y0 core_y1
  set placement_grid [expr {round(0.432 * $dbu)}]
  foreach inst $insts {
    set master [$inst getMaster]
    set x_dbu [expr {round($x * $dbu / $placement_grid) * $placement_grid}]
    if {$orient eq "R0"} {
      set y_dbu [expr {round($core_y0 * $dbu)}]
    } else {
      set y_dbu [expr {round($core_y1 * $dbu) - [$master getHeight]}]
    }
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-45s %s lane %s at (%.3f, %.3f) %s" [$inst getName] [$master getName] \
      [lane_of [$inst getName]] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
    set x [expr {[$box xMax] / double($dbu) + $gap}]
  }
}

# Place history RAMs in the west third
# The first pair stands 10 um in from the west edge, which leaves room for the input registers in front of its pins.
set history_start 10.0
set history_gap 10.0
foreach {lanes orient} [list $south_lanes R0 $north_lanes MX] {
  set insts {}
  foreach lane $lanes {
    lappend insts $ram(history,$lane)
  }
  place_macro_row $insts [expr {$core_x0 + $history_start}] $orient $history_gap
}

# Place histogram RAMs in the east half
# The gap between a pair holds the second RAM's pin channel and the logic that drives it.
set histogram_start [expr {$core_x0 + 0.55 * $core_width}]
set histogram_gap 10.0
foreach {lanes orient} [list $south_lanes R0 $north_lanes MX] {
  set insts {}
  foreach lane $lanes {
    lappend insts $ram(histogram,$lane)
  }
  place_macro_row $insts $histogram_start $orient $histogram_gap
}

# Keep cells away from the macros
# Each macro gets a hard blockage over itself, its halo and, on the west side, a wider channel where every signal
# pin of the macro lies.
set pin_channel 3.0
set macro_halo 1.0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $pin_channel)}]
  set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_halo)}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]
  create_blockage -inst [$inst getName] -region [list $x0 $y0 $x1 $y1]
}
puts [format "floorplan: halos %.2f um, pin channels %.2f um" $macro_halo $pin_channel]

# Cut the rows under the blockages
# cut_rows takes one halo for both sides, so the rows that reach into a pin channel are shortened here.
set row_min_width 5.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set site_dbu [$site getWidth]
foreach blockage [$block getBlockages] {
  set channel [$blockage getBBox]
  set channel_x1 [expr {[[[$blockage getInstance] getBBox] xMin] - round($macro_halo * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$channel yMin] || [$row_box yMin] >= [$channel yMax]} continue
    if {[$row_box xMax] <= [$channel xMin] || [$row_box xMin] >= $channel_x1} continue
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {([$channel xMin] - $x) / $site_dbu}]
    odb::dbRow_destroy $row
    if {$sites * $site_dbu >= $row_min_width * $dbu} {
      odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_dbu
    }
  }
}

# Place a column or row of pins from a start point
# Each pin lies inside the die, centred on a routing track of its layer.
proc place_pin_line {pins edge start pitch} {
  global block dbu die_width die_height
  set length 0.24
  if {$edge in {west east}} {
    set layer M4
    lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternY 0] origin count step
  } else {
    set layer M5
    lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] origin count step
  }
  set position $start
  foreach pin $pins {
    set track [expr {($origin + round(($position * $dbu - $origin) / double($step)) * $step) / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $track] }
      east  { set location [list [expr {$die_width - $length / 2}] $track] }
      north { set location [list $track [expr {$die_height - $length / 2}]] }
      south { set location [list $track [expr {$length / 2}]] }
    }
    if {$layer eq "M4"} {
      place_pin -pin_name $pin -layer $layer -location $location -pin_size [list $length 0.024]
    } else {
      place_pin -pin_name $pin -layer $layer -location $location -pin_size [list 0.024 $length]
    }
    set position [expr {$position + $pitch}]
  }
}

# List the bits of a port bus
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# Pick one lane's bits of a packed bus
proc lane_bits {name lane width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[[expr {$lane * $width + $i}]\]"
  }
  return $bits
}

# Place lane pins on the west and east edges
# Each lane's group is centred on its band. The bands split the core height into one more than the lanes, and the
# extra band, between the south and north lanes, holds the register file and selection unit.
set band_height [expr {$core_height / ($lane_count + 1)}]
set pin_pitch 0.768
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set band [expr {$lane < $south_count ? $lane : $lane + 1}]
  set center [expr {$core_y0 + ($band + 0.5) * $band_height}]
  set inputs [concat [lane_bits in_valid $lane 1] [lane_bits in_crossing $lane 1] [lane_bits in_parity $lane 1] \
    [lane_bits in_channel $lane 5] [lane_bits in_sample $lane 10]]
  set outputs [concat [lane_bits out_valid $lane 1] [lane_bits out_crossing $lane 1] [lane_bits out_tag $lane 1] \
    [lane_bits out_channel $lane 5] [lane_bits out_phase $lane 5] [lane_bits out_energy $lane 10]]
  place_pin_line $inputs west [expr {$center - $pin_pitch * ([llength $inputs] - 1) / 2.0}] $pin_pitch
  place_pin_line $outputs east [expr {$center - $pin_pitch * ([llength $outputs] - 1) / 2.0}] $pin_pitch
  puts [format "floorplan: lane %d pins centred at y %.2f, %d west and %d east" $lane $center \
    [llength $inputs] [llength $outputs]]
}

# Place the core clock and reset on the west edge
set center [expr {$core_y0 + $core_height / 2.0}]
place_pin_line {rst_n clk} west [expr {$center - $pin_pitch / 2.0}] $pin_pitch

# Place the register port on the north edge
# The pins sit between the history and histogram macros, above the register-port flops.
set control_pins [concat ctl_clk ctl_rst_n reg_req reg_write reg_ack [port_bits reg_addr*] [port_bits reg_wdata*] \
  [port_bits reg_rdata*]]
set gap_x0 [expr {[[$ram(history,[lindex $north_lanes end]) getBBox] xMax] / double($dbu)}]
set gap_x1 [expr {[[$ram(histogram,[lindex $north_lanes 0]) getBBox] xMin] / double($dbu) - $pin_channel}]
set edge_pitch [expr {min(0.576, floor(($gap_x1 - $gap_x0) / [llength $control_pins] / 0.048) * 0.048)}]
set north_start [expr {($gap_x0 + $gap_x1) / 2.0 - $edge_pitch * ([llength $control_pins] - 1) / 2.0}]
place_pin_line $control_pins north $north_start $edge_pitch
puts [format "floorplan: %d register-port pins from x %.2f at %.3f um" [llength $control_pins] $north_start $edge_pitch]

# Place the scan pins on the south edge
set test_pins [concat test_mode scan_en [port_bits scan_in*] [port_bits scan_out*]]
set gap_x0 [expr {[[$ram(history,[lindex $south_lanes end]) getBBox] xMax] / double($dbu)}]
set gap_x1 [expr {[[$ram(histogram,[lindex $south_lanes 0]) getBBox] xMin] / double($dbu) - $pin_channel}]
set south_start [expr {($gap_x0 + $gap_x1) / 2.0 - $edge_pitch * ([llength $test_pins] - 1) / 2.0}]
place_pin_line $test_pins south $south_start $edge_pitch
puts [format "floorplan: %d test pins from x %.2f" [llength $test_pins] $south_start]

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced pins unplaced"
}

# Report the floorplan
set core_area [expr {$core_width * $core_height}]
set lines [list \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1] \
  [format "synthesized_cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "growth_allowance %.2f" $growth_allowance] \
  [format "target_utilization %.2f" $target_utilization] \
  [format "synthesized_utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]] \
  [format "projected_utilization %.4f" [expr {$grown_area / $core_area + $tap_share}]]]
foreach inst $macros {
  set box [$inst getBBox]
  lappend lines [format "macro %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
set report [open $build_dir/reports/floorplan.txt w]
foreach line $lines {
  puts $report $line
  puts "floorplan: $line"
}
close $report

write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
