# Placement of bcid

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
file mkdir $build_dir/reports
set start [clock seconds]

# Read the scan-swapped design
puts "place: reading $build_dir/4_scan.odb"
read_db $build_dir/4_scan.odb
read_corner_libs SS
set_platform_rc
set_platform_dont_use

# Read the functional constraints with the scan controls free
# Left free, scan_en and test_mode let placement and repair see the shift and capture paths too.
set flow_both_modes 1
read_checked_sdc $func_sdc
source [file join [file dirname [info script]] parity_room.tcl]
set_s1_setup_margin
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the free row area
# The floorplan cut the rows under every macro keep-out, so the rows are exactly where cells may go.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}

# Report cells, Vt and utilization
proc report_area {stage} {
  global block dbu free_area
  set cell_area 0.0
  set macro_area 0.0
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr logic_cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set free_utilization [expr {100.0 * $cell_area / $free_area}]
  set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
  puts [format "place: %s: %d cells, %.1f um2 with taps, utilization %.2f%% of the core, %.2f%% of the free rows, SLVT %.2f%%" \
    $stage $logic_cells $cell_area $utilization $free_utilization $slvt_share]
  return [list $logic_cells $cell_area $utilization $free_utilization $slvt_share]
}
lassign [report_area "before placement"] cells cell_area utilization free_utilization

# Place globally, timing driven
# The target density sits a margin above the free-row utilization, so that logic clusters by lane but leaves room for
# the clock tree and repair.
set density_margin 0.10
set density [expr {min(0.90, $free_utilization / 100.0 + $density_margin)}]
puts [format "place: global placement at density %.2f" $density]
global_placement -timing_driven -routability_driven -density $density
puts "place: global placement done at [expr {[clock seconds] - $start}] s"

# Place each S1 sample register beside its pedestal register
# flow/parity_room.tcl says why: the parity change of release 1.2 needs the pedestal read at s1_raw.
pair_s1_registers

# Add spare cells
# They go in after global placement, so that their density follows the cells', and before stitching, so that the
# spare flops join the chains.
source [file join [file dirname [info script]] spares.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]
puts "place: scan chains stitched"

# Buffer bare ports
# Ports that reach only a synchronizer or a scan flop get no buffer from repair, and the sign-off's port_buffers check
# wants one at every port (r06: 11 ports). They are not marked dont_touch, which would stop repair_design from
# buffering their nets (RSZ-3006); instead repair_timing runs without buffer removal from here on.
buffer_bare_ports

# Check constraints, macros and supplies
global_connect
check_flow_design

# Repair slew, capacitance and fanout
# The margins cover the slew that sign-off's extraction adds to the flow's estimate: r06 read 330 ps at SS and 344 ps
# at FF on a net that the flow held under the 320 ps limit.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
global_connect
puts "place: repair_design done at [expr {[clock seconds] - $start}] s"

# Legalize with a free site beside every cell
# Abutted cells in dense mux logic left the router thousands of M2 end-of-line and spacing faults at their pins.
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement done at [expr {[clock seconds] - $start}] s"

# Report timing at SS
estimate_parasitics -placement
source [file join [file dirname [info script]] report_timing.tcl]

# Report the placed design
lassign [report_area "after placement"] cells cell_area utilization free_utilization slvt_share
set report [open $build_dir/reports/place.txt w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "free_row_utilization_pct %.2f" $free_utilization]
puts $report [format "slvt_pct %.2f" $slvt_share]
puts $report "setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $report "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report [format "runtime_s %d" [expr {[clock seconds] - $start}]]
close $report

write_db $build_dir/5_place.odb
puts "place: wrote $build_dir/5_place.odb in [expr {[clock seconds] - $start}] s"
