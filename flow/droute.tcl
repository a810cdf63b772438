# Detailed route

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
file mkdir $build_dir/reports
set start [clock seconds]

# Read the global route
puts "droute: reading $build_dir/7_groute.odb"
read_db $build_dir/7_groute.odb
if {![grt::have_routes]} {
  error "droute: $build_dir/7_groute.odb has no global route"
}

# Route on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "droute: routed in [expr {[clock seconds] - $start}] s"

# Stop on markers or opens
set markers [drt::detailed_route_num_drvs]
puts "droute: $markers router markers"
if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $build_dir/8_route_failed.odb
  error "droute: $markers markers or open nets left, see $build_dir/reports/8_route_drc.rpt"
}

# Report wires and area
report_wire_length -detailed_route -summary
report_design_area

# Write the database
puts "droute: writing $build_dir/8_route.odb"
write_db $build_dir/8_route.odb
puts "droute: done in [expr {[clock seconds] - $start}] s"
