# bcid scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Hold the test mode
# test_mode is static 1 in this mode, while scan_en is timed, so both shift and capture paths are checked.
set_case_analysis 1 [get_ports test_mode]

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

# Core ports
set core_inputs [get_ports {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Control ports
set control_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set control_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$control_outside -max 5000 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 5000 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs

# Scan enable and resets
# In test_mode the resets bypass their synchronizers, so the tester drives them on the shift clock like any other input.
set shift_inputs [get_ports {scan_en rst_n ctl_rst_n}]
set_input_delay {*}$core_outside -max 5000 $shift_inputs
set_input_delay {*}$core_outside -min 0 $shift_inputs

# Bound the crossings between the clocks
# The clocks stay asynchronous in this mode. The bounds run from flop to flop, so that scan_en and ctl_rst_n, which the core clock launches, are timed against the control clock's full period too.
set core_registers [all_registers -clock clk]
set control_registers [all_registers -clock ctl_clk]
set_max_delay 941 -ignore_clock_latency -from $core_registers -to $control_registers
set_max_delay 941 -ignore_clock_latency -from $control_registers -to $core_registers
set_false_path -hold -from $core_registers -to $control_registers
set_false_path -hold -from $control_registers -to $core_registers
