# Port timing windows of the final layout

source [file join [file dirname [info script]] .. flow platform.tcl]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set database $build_dir/9_final.odb
foreach file [list $database $build_dir/9_final_SS.spef $build_dir/9_final_FF.spef] {
  if {![file exists $file]} {
    error "ports: $file is missing, run make final first"
  }
}

# Read the final layout at SS and FF
# Both corners share one session here because the clocks are plain port clocks and no model is written.
puts "ports: reading $database"
read_db $database
read_corner_libs {SS FF}
set_platform_rc
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/9_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/bcid_func.sdc

# Report the worst slack of each interface
set interfaces [list \
  "in_* inputs" [get_ports in_*] {} \
  "out_* outputs" {} [get_ports out_*] \
  "reg_* inputs" [get_ports {reg_req reg_write reg_addr* reg_wdata*}] {} \
  "reg_* outputs" {} [get_ports {reg_ack reg_rdata*}] \
  "scan_in 0 to 7" [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}] {} \
  "scan_out 0 to 7" {} [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
  "scan_in 8" [get_ports {scan_in[8]}] {} \
  "scan_out 8" {} [get_ports {scan_out[8]}]]
puts [format "ports: %-16s %6s %12s %12s" interface ports "setup SS ps" "hold FF ps"]
foreach {title from to} $interfaces {
  set ports [llength [concat $from $to]]
  set selection [expr {[llength $from] ? [list -from $from] : [list -to $to]}]
  set slacks {}
  foreach {delay corner} {max SS min FF} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      error "ports: no $delay path for $title at $corner"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  puts [format "ports: %-16s %6d %12.1f %12.1f" $title $ports {*}$slacks]
}
