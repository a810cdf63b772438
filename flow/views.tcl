# Hand-off views

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set views_dir $build_dir/views
file mkdir $views_dir

# Read the final design at one corner
# With several corners in one session, the fast model gets the slow clock-to-output.
puts "views: reading $build_dir/9_final.odb at $corner"
read_db $build_dir/9_final.odb
read_corner_libs $corner
set_platform_rc
read_spef $build_dir/9_final_$corner.spef
set design [[ord::get_db_block] getName]

# Read constraints without input drivers
# write_timing_model would count the clock port's driving cell into every arc, which hides hold at the chip's top.
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $func_sdc
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Copy the corner's parasitics
file copy -force $build_dir/9_final_$corner.spef $views_dir/${design}_$corner.spef

# Write abstract, netlist, constraints and layout once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $build_dir/9_final.v $views_dir/$design.v
  file copy -force $build_dir/9_final.sdc $views_dir/$design.sdc
  file copy -force $build_dir/9_final.gds $views_dir/$design.gds
  puts "views: wrote $design.lef, .v, .sdc and .gds"
}
