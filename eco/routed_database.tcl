# Routed ECO database

source [file join [file dirname [info script]] .. flow platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 3}]

set build_dir $::env(BUILD_DIR)
set routed_def $::env(ECO_ROUTED_DEF)
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]
set start [clock seconds]

# Read the spliced DEF
# A DEF carries neither the supply connection rules nor dont_touch, so both are set again as flow/eco.tcl does.
read_platform_lefs
read_def $routed_def
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set block [ord::get_db_block]

# Remove the blockages that closed the layers above the top
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] \
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Mark the dont_touch cells and nets again
set file [open $::env(ECO_DONT_TOUCH)]
set marked 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco route: dont_touch $kind $name is not in $routed_def"
  }
  $object setDoNotTouch 1
  incr marked
}
close $file
puts "eco route: $marked cells and nets marked dont_touch again"

# Stop on an open net
if {![design_is_routed -verbose]} {
  error "eco route: open nets in $routed_def"
}

# Stop on a changed net with a wire above the top layer
set top $::env(ECO_TOP_LAYER)
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top] getRoutingLevel]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set file [open $::env(ECO_CHANGED_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set highest 0
set above {}
foreach name $names {
  $path_iterator begin [[$block findNet $name] getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      set highest [expr {max($highest, $level)}]
      if {$level > $top_number} {
        dict set above $name 1
      }
    }
  }
}
puts "eco route: the [llength $names] changed nets are routed up to M$highest"
if {[dict size $above]} {
  error "eco route: [dict size $above] changed nets have wires above $top, first [lindex [dict keys $above] 0]"
}
write_db $build_dir/8_eco.odb
puts "eco route: wrote $build_dir/8_eco.odb"

# Extract after the database is written
# Extraction drops the router's patches from the database in memory.
read_corner_libs {SS FF}
set_platform_rc
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/8_eco.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc

# Time the patched registers and the whole block
set endpoints [get_pins -quiet {g_lane*.u_lane.s1_raw*_reg/D}]
if {![llength $endpoints]} {
  error "eco route: no S1 sample register found"
}
set faults 0
foreach scene [get_scenes] {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  foreach kind {max min} {
    set worst($kind) ""
    foreach path [find_timing_paths -to $endpoints -path_delay $kind -scenes $scene -group_path_count 1000 \
        -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst($kind) eq "" || $slack < $worst($kind)} {
        set worst($kind) $slack
      }
    }
  }
  puts [format "eco route: %s worst setup %.1f ps, hold %.1f ps; S1 sample registers setup %.1f ps, hold %.1f ps" \
    $scene $setup $hold $worst(max) $worst(min)]
  if {$setup < 0 || $hold < 0} {
    incr faults
  }
}

# Check slew and capacitance
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "eco route: $slew slew and $capacitance capacitance faults"
if {$slew || $capacitance} {
  report_check_types -max_slew -max_capacitance -violators
  incr faults
}
report_checks -to $endpoints -path_delay max -scenes SS -format full -fields {slew cap fanout} -digits 1
report_checks -to $endpoints -path_delay min -scenes FF -format full -fields {slew cap fanout} -digits 1
if {$faults} {
  error "eco route: timing or slew missed on the routed change"
}
puts "eco route: timed in [expr {[clock seconds] - $start}] s"
