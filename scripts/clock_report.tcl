# Clock skew and insertion delay

# Load a stage database when run alone
# The final database comes with its extracted parasitics, and earlier ones are estimated.
if {[ord::get_db_block] eq "NULL"} {
  source flow/platform.tcl
  set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
  set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/bcid/6_cts.odb"}]
  set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
  puts "clock report: reading $database"
  read_db $database
  read_corner_libs {SS FF}
  set_platform_rc
  set_wire_rc -clock -layer M5
  set spef_stem [file rootname $database]
  if {[file exists ${spef_stem}_SS.spef]} {
    foreach corner {SS FF} {
      read_spef -corner $corner ${spef_stem}_$corner.spef
    }
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $func_sdc
}

# Report latency and skew by corner
foreach scene [get_scenes] {
  puts "clock report: $scene latency and skew"
  report_clock_latency -scenes $scene -include_internal_latency -digits 1
  report_clock_skew -setup -scenes $scene -digits 1
  report_clock_skew -hold -scenes $scene -digits 1
}

# Report the mean register arrival
set means {}
foreach scene [get_scenes] {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set means "$scene $name" [mean_clock_arrival $name $scene]
    puts [format "clock report: %s %s mean register arrival %.1f ps" $scene $name [dict get $means "$scene $name"]]
  }
}

# Measure pins against the mean
# A pin's arrival is taken as signoff's sdc.tcl takes a register's, midway between early and late.
proc arrival_offsets {pins} {
  set offsets {}
  foreach pin $pins {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {scene time} $corners {
        set offset [expr {[sta::time_sta_ui $time] - [dict get $::means "$scene $clock"]}]
        dict lappend offsets "$scene $clock" [list $offset [get_full_name $pin]]
      }
    }
  }
  return $offsets
}

# List SRAM clock pins
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"]] {
  if {[get_property $pin is_clock]} {
    lappend sram_pins $pin
  }
}

# Report SRAM offsets
dict for {key entries} [arrival_offsets $sram_pins] {
  foreach entry $entries {
    lassign $entry offset name
    puts [format "clock report: %s %s %+.1f ps from the mean" $key $name $offset]
  }
}

# List clock pins of port registers
# Resets and scan controls have no port budget and are left out.
set port_pins {}
foreach data_pin [get_fanout -from [get_ports -quiet {in_* reg_* scan_in*}] -endpoints_only -flat] {
  lappend port_pins {*}[get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_clock"]
}
foreach startpoint [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $startpoint is_clock]} {
    lappend port_pins $startpoint
  }
}

# Report the spread of port registers
dict for {key entries} [arrival_offsets [lsort -unique $port_pins]] {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] low low_name
  lassign [lindex $sorted end] high high_name
  puts [format "clock report: %s port registers %+.1f (%s) to %+.1f ps (%s) from the mean, %d pins" \
    $key $low $low_name $high $high_name [llength $entries]]
}
