# Port timing of bcid in its register ring

source [file join [file dirname [info script]] .. flow platform.tcl]
set views_dir $::env(VIEWS_DIR)
set model_dir [expr {[info exists ::env(MODEL_DIR)] ? $::env(MODEL_DIR) : $views_dir}]
set corner $::env(CORNER)
set view $::env(VIEW)
set ring_dir $::env(RING_DIR)
set result_file $::env(RESULT_FILE)

# Read the cells of the corner
# The kit's Liberty warns of timing groups on output pins (1212), which are left out.
sta::set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 3}]
puts "views_timing: reading the $corner Liberty"
sta::redirect_string_begin
foreach lib [concat [corner_lib_files $corner] [macro_lib_files]] {
  read_liberty $lib
}
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
set warnings [lsearch -all -inline -not -regexp $warnings {^Warning 1212:}]
if {[llength $warnings]} {
  puts [join $warnings \n]
  error "views_timing: [llength $warnings] warnings while reading the $corner Liberty"
}

# Read the block as its timing model or as its final netlist
# Every warning while linking counts as a fault, since a pin that the model lacks only warns.
sta::redirect_string_begin
if {$view eq "model"} {
  puts "views_timing: reading $model_dir/bcid_$corner.lib"
  read_liberty $model_dir/bcid_$corner.lib
} elseif {$view eq "flat"} {
  puts "views_timing: reading $views_dir/bcid.v"
  read_verilog $views_dir/bcid.v
} else {
  error "views_timing: VIEW must be model or flat, not $view"
}
read_verilog $ring_dir/bcid_top.v
link_design bcid_top
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $warnings]} {
  error "views_timing: [llength $warnings] warnings while linking the $view view"
}

# Read the block's parasitics
# The block's file is read on the instance and the ring's copy of its port nets at the top, so that the ring's
# registers and drivers load the port nets as the block's pins would.
if {$view eq "flat"} {
  sta::redirect_string_begin
  read_spef -path u_bcid $views_dir/bcid_$corner.spef
  read_spef $ring_dir/ring_$corner.spef
  report_parasitic_annotation
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $warnings]} {
    error "views_timing: [llength $warnings] warnings while reading parasitics"
  }
}

# Clock the ring like the block
# A constraint that matches nothing only warns, so every warning here stops the session.
sta::redirect_string_begin
create_clock -name clk -period 941 [get_ports {clk ring_clk}]
create_clock -name ctl_clk -period 10000 [get_ports {ctl_clk ring_ctl_clk}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Hold the scan controls as in func
set_case_analysis 0 [get_pins {launch_test_mode/QN launch_scan_en/QN}]

# Bound the crossings as the block does
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp -line {^(?:Warning|Error).*$} $messages]} {
  error "views_timing: warnings while reading the ring's constraints"
}

# Time a port register by the slack of its pin
# Each launch register reaches only its block input and each capture register only its block output, so the slack
# of its pin is the slack of that port.
proc port_slacks {} {
  set slacks {}
  foreach {pattern pin} {launch_* QN capture_* D} {
    foreach cell [get_cells $pattern] {
      set name [get_full_name $cell]
      set port_pin [get_pins $name/$pin]
      dict set slacks $name [list [get_property $port_pin slack_max] [get_property $port_pin slack_min]]
    }
  }
  return $slacks
}

# Time the ports without derates
# write_timing_model writes nominal delays, so this is where the two views must agree.
set nominal [port_slacks]

# Time the ports with the block's derates
# The model's arcs take the top's derate like any cell, but its setup and hold values at the inputs cannot.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
set derated [port_slacks]

# Write the slacks
set handle [open $result_file w]
dict for {name slacks} $nominal {
  puts $handle "$name [join $slacks] [join [dict get $derated $name]]"
}
close $handle
puts "views_timing: [dict size $nominal] port registers timed in the $view view at $corner, slacks in $result_file"

# Report the worst hold paths
report_checks -path_delay min -from [get_pins launch_*/CLK] -format full_clock_expanded -fields {slew cap input_pin}
report_checks -path_delay min -to [get_pins capture_*/D] -format full_clock_expanded -fields {slew cap input_pin}
