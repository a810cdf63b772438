# Timing report at SS

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Read a database, unless a stage sources this script with its own design and constraints loaded
if {[info exists ::env(TIMING_DB)]} {
  set design $::env(TIMING_DB)
  set stage [file rootname [file tail $design]]
  puts "timing: reading $design"
  if {[file extension $design] eq ".v"} {
    read_platform_lefs
    read_corner_libs SS
    read_verilog $design
    link_design bcid
  } else {
    read_db $design
    read_corner_libs SS
  }

  # Estimate parasitics of placed designs
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      set placed 1
      break
    }
  }
  if {$placed} {
    set_platform_rc
    estimate_parasitics -placement
  }

  # Read the functional constraints
  # A database from the clock tree onward has a built tree, which the SDC measures port budgets against, so parasitics come first.
  if {[regexp {^[6-9]_} $stage]} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/bcid_func.sdc
}
set block [ord::get_db_block]

# Report the worst path of a group
proc report_group {title args} {
  puts "\n=== $title"
  report_checks -path_delay max -group_path_count 1 -format full -fields {slew cap fanout} -digits 1 {*}$args
}

# Split the worst path to some pins into cell and wire delay
# A step between pins of one instance is cell delay, and a step between instances is wire delay.
proc delay_split {pins} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 1 -to $pins -format full -fields {input_pins} -digits 1
  set text [sta::redirect_string_end]
  set cell 0.0
  set wire 0.0
  set slack ""
  set previous ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
      set inst [file dirname $pin]
      if {$inst eq $previous} {
        set cell [expr {$cell + $delay}]
      } elseif {$previous ne ""} {
        set wire [expr {$wire + $delay}]
      }
      set previous $inst
    } elseif {[string match "*data arrival time*" $line]} {
      set previous ""
    }
    regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
  }
  return [list $slack $cell $wire]
}

# Worst paths by group
set macros [get_cells -filter "ref_name =~ fake*"]
report_group "inputs" -from [all_inputs -no_clocks]
report_group "outputs" -to [all_outputs]
report_group "register to register" -from [all_registers] -to [all_registers]
report_group "into the SRAMs" -to $macros
report_group "out of the SRAMs" -from $macros

# Group the read-port endpoints
# coef_q holds one coefficient set per lane, and bound_q holds eight bits per search step.
set groups {}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  if {![regexp {lane\[(\d+)\]} $name -> lane]} continue
  if {[regexp {\.coef_q\[\d+\]} $name]} {
    dict lappend groups "lane $lane coef" [get_pins $name/D]
  } elseif {[regexp {\.bound_q\[(\d+)\]} $name -> bit]} {
    dict lappend groups "lane $lane bound step [expr {$bit / 8 + 1}]" [get_pins $name/D]
  }
}
if {![dict size $groups]} {
  error "timing: no coef_q or bound_q registers found"
}

# Report the read ports
set lines [list [format "%-24s %5s %10s %10s %10s" "read port" flops "slack ps" "cell ps" "wire ps"]]
foreach key [lsort -dictionary [dict keys $groups]] {
  set pins [dict get $groups $key]
  lassign [delay_split $pins] slack cell wire
  lappend lines [format "%-24s %5d %10s %10.1f %10.1f" $key [llength $pins] $slack $cell $wire]
}
puts "\n=== read ports"
puts [join $lines "\n"]

# Count cells and the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# Summarize
puts "\n=== summary"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
puts [format "cells %d" $cells]
puts [format "slvt_cells %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
