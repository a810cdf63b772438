# Final database and layout

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
file mkdir $build_dir/reports
set start [clock seconds]

# Read the routed design
puts "final: reading $build_dir/8_eco.odb"
read_db $build_dir/8_eco.odb
read_corner_libs {SS FF}
set_platform_rc
set design [[ord::get_db_block] getName]

# Fill every row
# Decap cells are left out, because placed after routing they can break spacing to the wires.
set fillers [lsearch -all -inline $fill_cells FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose

# Name each port's net after its port
# The Verilog writer joins a port to the net of the port's name. A port buffer moved its port to a new net, so the two
# nets trade names, else the netlist drives the port from inside and leaves the buffer's input open.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set old [$net getName]
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "${old}_named"
    $net rename $name
    $other rename $old
  } else {
    $net rename $name
  }
  incr renamed
}
puts "final: $renamed port nets named after their ports"

# Write database, DEF and netlist
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build_dir/9_final.v
puts "final: wrote 9_final.odb, .def and .v"

# Extract parasitics for each corner
# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $build_dir/9_final_$corner.spef
}
puts "final: extracted in [expr {[clock seconds] - $start}] s"

# Read parasitics by corner
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/9_final_$corner.spef
}

# Read and write the constraints
set ::clock_tree_built 1
read_sdc $func_sdc
write_sdc $build_dir/9_final.sdc

# Report clock trees
source scripts/clock_report.tcl

# Report slack by corner
foreach scene [get_scenes] {
  puts [format "final: %s worst setup %.1f ps, worst hold %.1f ps" $scene [worst_slack -max -scene $scene] \
    [worst_slack -min -scene $scene]]
}
report_tns
report_design_area

# Write path reports
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/9_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/reports/9_final_hold.rpt

# List the kit's cell layouts
set gds_files {}
foreach vt $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# Stream the layout
# The kit has no layout for the SRAM macros, which stay empty cells, as black boxes.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python flow/stream_gds.py $design $build_dir/9_final.def \
  $platform_dir/KLayout/asap7.lyt $build_dir/9_final.gds [concat $tech_lef $cell_lefs $macro_lefs] $gds_files \
  $macro_names >@ stdout 2>@ stderr
puts "final: done in [expr {[clock seconds] - $start}] s"
