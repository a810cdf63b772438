# Timing report of the routed block at SS, on extracted parasitics
# The read-port table and the worst paths by group come from report_timing.tcl, here with the final SPEF in place of
# the placement estimate.

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set database $build_dir/9_final.odb
set spef $build_dir/9_final_SS.spef
foreach file [list $database $spef] {
  if {![file exists $file]} {
    error "timing: $file is missing, run make final first"
  }
}

# Read the routed block and its parasitics
puts "timing: reading $database and $spef"
read_db $database
read_corner_libs SS
set_platform_rc
read_spef $spef

# Read the functional constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/bcid_func.sdc

source [file join [file dirname [info script]] report_timing.tcl]
