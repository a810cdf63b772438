# Global route

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
file mkdir $build_dir/reports
set start [clock seconds]

# Read the clock tree at both corners
puts "groute: reading $build_dir/6_cts.odb"
read_db $build_dir/6_cts.odb
read_corner_libs {SS FF}
set_platform_rc
set_platform_dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read constraints with scan paths timed
set ::clock_tree_built 1
set flow_both_modes 1
read_sdc $func_sdc
source [file join [file dirname [info script]] parity_room.tcl]
set_s1_setup_margin

# Keep signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve routing capacity by layer
# M2 carries the rails and most pin access, and M3 the first vertical escapes, so they give up the most and the
# router moves long wires up to M5 and M6, which the straps leave mostly free.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

# Draw the congestion map
proc congestion_picture {path} {
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -resolution 0.1 -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Layers/*} false} -display_option {{Instances/StdCells/*} false} $path
  puts "groute: congestion map in $path"
}

# Find pin access points
pin_access

# Route and stop on overflow
# The router writes a congestion report only when overflow is left.
set congestion $build_dir/reports/7_congestion.rpt
set congestion_repaired $build_dir/reports/7_congestion_repaired.rpt
file delete $congestion $congestion_repaired
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
  puts "groute: failed with overflow, see $congestion"
  write_db $build_dir/7_groute_failed.odb
  congestion_picture $build_dir/reports/7_congestion.png
  error $message
}
puts "groute: routed in [expr {[clock seconds] - $start}] s"

# Save the congestion map
congestion_picture $build_dir/reports/7_congestion.png

# Report slack on routed parasitics
estimate_parasitics -global_routing
puts [format "groute: before repair, worst setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair inside an incremental route
# Detailed routing and extraction took 6 ps of setup from this estimate and up to 7.3 ps of hold at FF (r13), so
# hold aims 12 ps above the ECO's 8 ps. The routed block then needs no hold buffer and no second route.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_timing -hold -hold_margin 20
buffer_bare_ports
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_repaired
puts "groute: repaired in [expr {[clock seconds] - $start}] s"

# Stop on overflow after repair
if {[file exists $congestion_repaired]} {
  write_db $build_dir/7_groute_failed.odb
  error "groute: overflow after repair, see $congestion_repaired"
}

# Report clock trees
estimate_parasitics -global_routing
source scripts/clock_report.tcl

# Report slack by corner
foreach scene [get_scenes] {
  puts [format "groute: %s worst setup %.1f ps, worst hold %.1f ps" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}
report_tns
report_design_area

# Write path reports
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/7_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/reports/7_groute_hold.rpt

# Write the database
puts "groute: writing $build_dir/7_groute.odb"
write_db $build_dir/7_groute.odb
puts "groute: done in [expr {[clock seconds] - $start}] s"
