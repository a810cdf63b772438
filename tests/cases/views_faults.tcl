# Faulty timing models for the views check

source flow/platform.tcl
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 3}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "driver"}]
set output_dir [expr {[info exists ::env(OUTPUT_DIR)] ? $::env(OUTPUT_DIR) : "$build_dir/tests/views_faults"}]
file mkdir $output_dir

# Read the final design
puts "views_faults: reading $build_dir/9_final.odb for the $fault fault"
read_db $build_dir/9_final.odb
set design [[ord::get_db_block] getName]

# Load the corners of the fault
# The driver fault keeps the SDC's BUFx2 on every input, clocks included, so that its delay enters every arc. The
# corners fault writes the FF model from a session that has SS loaded as well.
if {$fault eq "driver"} {
  set corner SS
  read_corner_libs SS
} elseif {$fault eq "corners"} {
  set corner FF
  read_corner_libs {SS FF}
} else {
  error "views_faults: FAULT must be driver or corners, not $fault"
}
set_platform_rc

# Read constraints, then parasitics
# Only the driver fault keeps the input drivers. The outputs are left unloaded, because write_timing_model adds each
# output's load table on top of the arrival at the SDC's load. The parasitics follow the load, which a later set_load
# would miss.
set ::clock_tree_built 1
if {$fault eq "driver"} {
  read_sdc constraints/bcid_func.sdc
} else {
  rename set_driving_cell set_driving_cell_held
  proc set_driving_cell {args} {}
  read_sdc constraints/bcid_func.sdc
  rename set_driving_cell {}
  rename set_driving_cell_held set_driving_cell
}
set_load 0 [all_outputs]
if {$fault eq "driver"} {
  read_spef $build_dir/9_final_SS.spef
} else {
  foreach loaded {SS FF} {
    read_spef -corner $loaded $build_dir/9_final_$loaded.spef
  }
}

# Write the faulty model
set scene_option [expr {$fault eq "corners" ? [list -scene $corner] : {}}]
write_timing_model {*}$scene_option -library_name ${design}_$corner -cell_name $design $output_dir/${design}_$corner.lib
puts "views_faults: wrote $output_dir/${design}_$corner.lib"
