# Timing repair and reroute on the routed block

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
set start [clock seconds]

# Read the routed block
puts "eco: reading $build_dir/8_route.odb"
read_db $build_dir/8_route.odb
read_corner_libs {SS FF}
set_platform_rc
set_platform_dont_use
set_wire_rc -clock -layer M5

# Read parasitics by corner
# The kit has one set of extraction rules, so both corners read the same parasitics.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_route.spef
}

# Read constraints with scan paths timed
set ::clock_tree_built 1
set flow_both_modes 1
read_sdc $func_sdc
puts [format "eco: before repair, worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end -corner FF

# Keep this much hold slack after the 8 ps uncertainty
# Hold inside the block reads worse at a chip's top than alone, and the ECO's own extraction has matched sign-off's to
# 0.1 ps, so the repair aims 2 ps above the 6 ps that the block keeps for integration.
set hold_margin 8

# Record each net's pins and places
proc net_records {} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set records [$net getName] [lsort $pins]
  }
  return $records
}

# Record the routed nets and cells
set block [ord::get_db_block]
set before [net_records]
set routed_masters {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Swap Vt on the routed cells first
# A swap keeps the cell's outline and pins, so it needs no new routing.
# The incremental route comes first, since a swap marks the cell's nets dirty in the global router, which crashes
# when it has no routing loaded. It also routes the nets that later port buffers add. Swaps made this way lose the
# swapped cells' wires (two open nets in r08), so where only swaps are needed they are made again on the routed
# database by flow/eco_swap.tcl in a session of its own.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_buffer_removal

# Count ports without a buffer
set bare_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ctl_clk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $cell] && ![string match INV* $cell]} {
      incr bare_ports
      break
    }
  }
}

# Keep the routed wires when nothing else is left
set setup [worst_slack -max]
set hold [worst_slack -min]
set slew_faults [sta::max_slew_violation_count]
puts [format "eco: after Vt swaps, worst setup %.1f ps, hold %.1f ps, %d slew faults, %d ports without a buffer" \
  $setup $hold $slew_faults $bare_ports]
if {$setup >= 0 && $hold >= $hold_margin && $slew_faults == 0 && $bare_ports == 0} {
  set swaps_file $build_dir/reports/eco_swaps.txt
  set file [open $swaps_file w]
  set swaps 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $routed_masters [$inst getName]] ne $master} {
      puts $file "[$inst getName] $master"
      incr swaps
    }
  }
  close $file
  puts "eco: no placed repair needed, $swaps Vt swaps on the routed database"
  set ::env(SWAPS) $swaps_file
  exec openroad -no_init -exit flow/eco_swap.tcl >@ stdout 2>@ stderr
  puts "eco: done in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Remove fill
remove_fillers

# Record every cell's master and place
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock the placed cells
# Only new and resized cells may then move in legalization.
set locked {}
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set masters $inst [$inst getMaster]
  }
}
puts "eco: [llength $locked] cells locked"

# Buffer bare ports
# The new buffers are left unlocked, so that legalization moves them into rows.
buffer_bare_ports
global_connect

# Split nets whose far loads come near the slew limit
# On a routed block the edge at a far load of a wide net is made in the wire's resistance, and a full reroute can
# make it worse: net3884 (63 loads, BUFx10, 10.8 ps at its driver) had 296.8 ps at FF on r09's wires and 323.7 ps
# after r10's reroute, over the 320 ps limit. repair_design with a margin stops with RSZ-0074 on this database, so
# each net with eight or more loads and an input pin above 90% of the limit gets a second driver: a buffer of the
# driver's Vt, at the centre of the half of its loads farthest from the driver, takes over that half.
set split_limit 288.0
set split_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input"} {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $split_limit} {
      dict set split_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
}
set split_count 0
foreach net_name [dict keys $split_nets] {
  set net [get_nets $net_name]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $drivers] != 1 || [llength $loads] < 8} {
    puts "eco: $net_name has [llength $loads] loads and [llength $drivers] drivers, not split"
    continue
  }
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
  lassign [$driver_inst getLocation] dx dy
  set ranked {}
  foreach load $loads {
    set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
    lassign [$inst getLocation] lx ly
    lappend ranked [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load $lx $ly]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
  set sx 0
  set sy 0
  set far_pins {}
  foreach item $far {
    lappend far_pins [lindex $item 1]
    set sx [expr {$sx + [lindex $item 2]}]
    set sy [expr {$sy + [lindex $item 3]}]
  }
  set x [ord::dbu_to_microns [expr {$sx / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sy / [llength $far]}]]
  set vt [lindex [split [[$driver_inst getMaster] getName] _] end]
  incr split_count
  insert_buffer -net $net_name -load_pins $far_pins -buffer_cell BUFx6f_ASAP7_75t_$vt -location [list $x $y] \
    -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
  puts [format "eco: %s split, %d of %d loads to eco_split_%d at (%.1f, %.1f) um" $net_name [llength $far] \
    [llength $loads] $split_count $x $y]
}
puts "eco: $split_count nets split, [sta::max_slew_violation_count] slew faults left"

# Size up the driver of a net that still breaks the slew limit
# A net with few loads can break the limit at its driver: r16's _007764_ (an SDFHx1 output with three loads) had
# 318.5 ps at the driver and 321.1 ps at its far load at SS, against 320 ps. repair_design stopped with RSZ-0074 on
# that database on another net (net787, whose global route the incremental router did not rebuild), so the driver
# takes the next drive strength of its own family and Vt, which keeps its function and pins. Its place is legalized
# below with every other resized cell.
proc larger_master {name} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> stem drive tail]} {
    return ""
  }
  for {set next [expr {$drive + 1}]} {$next <= $drive + 4} {incr next} {
    set cells [get_lib_cells -quiet */$stem$next$tail]
    if {[llength $cells] && ![get_property [lindex $cells 0] dont_use]} {
      return $stem$next$tail
    }
  }
  return ""
}
set sized 0
foreach pass {1 2} {
  if {[sta::max_slew_violation_count] == 0} {
    break
  }
  # The pins come from the slew report, since a pin carries no slew limit as a property
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set fault_nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin_object [get_pins -quiet $pin]
    if {![llength $pin_object]} {
      set pin_object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {[llength $pin_object] != 1} {
      error "eco: slew report pin $pin not found"
    }
    dict set fault_nets [get_full_name [get_nets -of_objects $pin_object]] 1
  }
  if {![dict size $fault_nets]} {
    error "eco: [sta::max_slew_violation_count] slew faults counted, but no pin read from the slew report"
  }
  foreach net_name [dict keys $fault_nets] {
    set drivers [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      puts "eco: $net_name has [llength $drivers] drivers, not sized"
      continue
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    set larger [larger_master $master]
    if {$larger eq ""} {
      puts "eco: $net_name driver [get_full_name $cell] ($master) has no larger drive"
      continue
    }
    replace_cell $cell $larger
    incr sized
    puts "eco: $net_name driver [get_full_name $cell] $master to $larger"
  }
}
puts "eco: $sized drivers sized up, [sta::max_slew_violation_count] slew faults left"

# Repair what is left with the resizer, only where a Liberty limit is broken
# The margins of the earlier stages are not applied again here. On a routed block, buffers that repair_design adds
# for margin alone stopped the resizer (RSZ-0074, a new net that the incremental global route had not reached).
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  repair_design
}

# Repair setup and hold
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
puts [format "eco: repaired in %d s, worst setup %.1f ps, hold %.1f ps" \
  [expr {[clock seconds] - $start}] [worst_slack -max] [worst_slack -min]]

# Unlock resized cells
foreach inst $locked {
  if {[$inst getMaster] ne [dict get $masters $inst]} {
    $inst setPlacementStatus PLACED
  }
}

# Legalize new and resized cells
# New cells keep a free site on each side, as in every stage before, so that their pins don't crowd their neighbors'.
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# List nets whose pins changed
set reroute {}
dict for {name pins} [net_records] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set reroute $name 1
  }
}
puts "eco: [dict size $reroute] nets changed"
set changed $reroute

# Mark rows around new, moved and resized cells
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 1.0]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $places $name] && [dict get $places $name] eq $state} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    dict lappend touched $near [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}

# List nets of the cells beside them
# Such a cell's pins can lose the access points of their old wires, which stops the router (DRT-1231).
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {[[$inst getMaster] isBlock] || ![dict exists $touched $row]} {
    continue
  }
  foreach span [dict get $touched $row] {
    lassign $span x0 x1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
    break
  }
}

# Add pins that lost access in an earlier attempt
set file [open $::env(ECO_EXTRA_PINS)]
set extra_pins [split [string trim [read $file]] "\n"]
close $file
foreach pin $extra_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on pin $pin"
  }
  dict set reroute [[$iterm getNet] getName] 1
}

# Write the routed database unchanged when nothing needs repair
if {![dict size $changed]} {
  global_route -end_incremental
  puts "eco: nothing to repair, writing $build_dir/8_eco.odb unchanged"
  write_db $build_dir/8_eco.odb
  puts "eco: done in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Hand the changed nets to the held-wire route
# Only the changed nets and any net left without wires lose their wires here. flow/eco.tcl routes them from this DEF in
# a session of its own with every other wire held, and runs this script again with ECO_ROUTE=full if that fails.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "held"}]
if {$route_mode eq "held"} {
  set route_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[dict exists $changed [$net getName]] || ($wire eq "NULL" && $terms > 1)} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend route_nets [$net getName]
    }
  }
  set file [open $build_dir/reports/eco_route_nets.txt w]
  puts $file [join $route_nets "\n"]
  close $file

  # List dont_touch cells and nets, which a DEF does not carry
  set file [open $build_dir/reports/eco_dont_touch.txt w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $file "inst [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $file "net [$net getName]"
    }
  }
  close $file

  # List the spare counts that placement recorded, which a DEF does not carry either
  set file [open $build_dir/reports/eco_properties.txt w]
  foreach name {spare_clusters spare_density_clusters} {
    set property [odb::dbIntProperty_find $block $name]
    if {$property ne "NULL"} {
      puts $file "$name [$property getValue]"
    }
  }
  close $file

  # Route the changed nets globally among the kept global routes
  # The held-wire route follows these guides, because a global route in its own session does not see the held wires.
  global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
  write_guides $build_dir/8_eco_patched.guide

  global_connect
  write_def $build_dir/8_eco_patched.def
  puts "eco: [llength $route_nets] nets to route with every other wire held, wrote $build_dir/8_eco_patched.def"
  puts "eco: repair done in [expr {[clock seconds] - $start}] s"
  exit 0
}

# Destroy the wires of every signal net
# This is the fallback when the held-wire route fails. Rerouting only the listed nets with the router free to move
# the other wires lost the access point of a pin on an untouched net in its third pass (DRT-1231) in three attempts on
# this layout, each time on another pin (u_core_regs.lane_rdata_q[3]_reg/SE twice,
# g_lane[0].u_lane.s1_state_high_2[1]_reg/SI once its net was rerouted too). Its first pass worked through the whole
# block in either case, so the router routes every net again from the kept guides, which the full route of the same
# placement has closed without a marker.
puts "eco: [dict size $reroute] nets changed or beside a changed cell, routing every signal net again"
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed signal nets destroyed, guides kept"

# Reroute every signal net from the guides
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# Stop on markers or opens
set markers [drt::detailed_route_num_drvs]
puts "eco: $markers router markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $build_dir/8_eco_failed.odb
  error "eco: $markers markers or open nets left, see $build_dir/reports/eco_route_drc.rpt"
}

# Write the repaired database
puts "eco: writing $build_dir/8_eco.odb"
write_db $build_dir/8_eco.odb
puts "eco: done in [expr {[clock seconds] - $start}] s"
