# Clock tree

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
file mkdir $build_dir/reports
set start [clock seconds]

# Read placed design at both corners
puts "cts: reading $build_dir/5_place.odb"
read_db $build_dir/5_place.odb
read_corner_libs {SS FF}
set_platform_rc
set_platform_dont_use
source [file join [file dirname [info script]] parity_room.tcl]

# Read constraints with scan paths timed
set flow_both_modes 1
read_sdc $func_sdc
set_s1_setup_margin

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is M2's. The tree runs on M4 to M7, near M5's 19 ohm/um.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Buffer each clock at its pin
# Otherwise the port's BUFx2 drives the trunk to the root in mid-die, which cost 90 ps at SS.
set root_buffer BUFx24_ASAP7_75t_L
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
  insert_buffer -buffer_cell $root_buffer -net [[$port getNet] getName] -location $location \
    -buffer_name clkroot_$name -net_name ${name}_root
  puts "cts: $name buffered at its pin, ($location)"
}

# Take SRAM clock pins off their nets
# Left on, they get a macro tree of their own, balanced apart from the registers.
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"]] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend sram_clocks [$iterm getInst] [list $iterm $pin [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [dict size $sram_clocks] SRAMs taken off the clock nets"

# Build trees for clk and ctl_clk
# Dummy loads are left out: with two corners loaded, the tree builder finds no layout for them (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# List nets that clock registers
# The walk goes through buffers and stops at clock gates, so no SRAM lands on a gated branch.
proc register_nets {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_buffer]} {
      set output [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      if {$output ne ""} {
        lappend found {*}[register_nets $output]
      }
    } elseif {![get_property $inst is_clock_gate] && ![get_property $inst is_memory]} {
      lappend found $net
    }
  }
  return [lsort -unique $found]
}

# Hang each SRAM beside its nearest leaf
dict for {sram pins} $sram_clocks {
  lassign [lindex $pins 0] iterm pin net
  set pin_box [$iterm getBBox]
  set leaf {}
  foreach leaf_net [register_nets [sta::find_net [$net getName]]] {
    set driver [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction==output"]]
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$leaf eq {} || $distance < $leaf_distance} {
      set leaf $driver
      set leaf_distance $distance
    }
  }
  set feed [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction==input"]]
  set loads {}
  foreach entry $pins {
    lassign $entry iterm pin
    $iterm connect [sta::sta_to_db_net $feed]
    lappend loads $pin
  }
  set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location $location \
    -buffer_name clkbuf_sram -net_name clk_sram
  puts "cts: [$sram getName] hung beside [get_full_name $leaf], [ord::dbu_to_microns $leaf_distance] um away"
}
global_connect

# Measure port budgets from the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
set_s1_setup_margin

# Move late SRAMs up one level
# An SRAM loads its buffer with 25 or 50 fF against a few on a leaf, so one over 15 ps late takes the level above.
set mean [mean_clock_arrival clk SS]
dict for {sram pins} $sram_clocks {
  set pin [lindex $pins 0 1]
  set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]]
  set hanger [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set feed [get_nets -of_objects [get_pins -of_objects $hanger -filter "direction==input"]]
  set driver [get_cells -of_objects [get_pins -of_objects $feed -filter "direction==output"]]
  if {$arrival - $mean <= 15 || ![get_property $driver is_buffer]} {
    continue
  }
  set upper [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
  set input [[sta::sta_to_db_inst $hanger] findITerm A]
  $input disconnect
  $input connect [sta::sta_to_db_net $upper]
  set late [expr {$arrival - $mean}]
  puts [format "cts: %s %.1f ps late, fed from above %s" [$sram getName] $late [get_full_name $driver]]
}

# Report slack before repair
estimate_parasitics -placement
puts [format "cts: after the tree, worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair setup, then hold
# The 6 ps hold margin covers hold reading worse at the chip's top than in the block alone.
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin 6
puts "cts: repaired in [expr {[clock seconds] - $start}] s"

# Legalize new buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# Report clock trees
source scripts/clock_report.tcl

# Report slack by corner
foreach scene [get_scenes] {
  puts [format "cts: %s worst setup %.1f ps, worst hold %.1f ps" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}
report_tns
report_design_area

# Write path reports
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/reports/6_cts_hold.rpt

# Write the database
puts "cts: writing $build_dir/6_cts.odb"
write_db $build_dir/6_cts.odb
puts "cts: done in [expr {[clock seconds] - $start}] s"
