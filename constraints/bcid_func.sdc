# bcid functional mode

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control clock
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 28 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan controls
# test_mode and scan_en are static 0 in this mode. The flow sets flow_both_modes to leave them free, so that placement and repair also see the shift and capture paths.
if {![info exists ::flow_both_modes] || !$::flow_both_modes} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Set port loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros twice as much
# Their Liberty is a typical view only, so 10% stands in for the missing slow and fast corners.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# Sample inputs
set_input_delay {*}$core_outside -max 380 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]

# Result outputs
set_output_delay {*}$core_outside -max 420 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$control_outside -max 5000 $register_inputs
set_input_delay {*}$control_outside -min 0 $register_inputs
set_output_delay {*}$control_outside -max 5000 $register_outputs
set_output_delay {*}$control_outside -min 0 $register_outputs

# Scan ports on the core chains
# Each chain's ports take the budget of the other ports of its clock, because its last flop is a functional one.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 380 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 420 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan ports on the control chain
set_input_delay {*}$control_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$control_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$control_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$control_outside -min 0 [get_ports {scan_out[8]}]

# Bound the asynchronous resets
# rst_n and ctl_rst_n enter two-flop synchronizers, so only their delay to the first stage is bounded, to one core period.
set resets [get_ports {rst_n ctl_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $resets
if {![info exists ::flow_both_modes] || !$::flow_both_modes} {
  set_false_path -hold -from $resets
}

# Time the scan controls and resets in the flow
# In shift they are inputs on the shift clock, and the resets bypass their synchronizers. The flow launches them on the core clock, so that hold is repaired at every register they reach, and bounds the scan controls to the 5 ns that shift leaves them, less margin.
if {[info exists ::flow_both_modes] && $::flow_both_modes} {
  set shift_inputs [get_ports {test_mode scan_en rst_n ctl_rst_n}]
  set_input_delay {*}$core_outside -max 0 $shift_inputs
  set_input_delay {*}$core_outside -min 0 $shift_inputs
  set_max_delay 4900 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
}

# Bound the crossings between the clocks
# The request and acknowledge cross through two-flop synchronizers and the address and data are held while they cross, so every path between the clocks runs flop to flop and is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
