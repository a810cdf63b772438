# Clock tree insertion delay and spread

source flow/platform.tcl
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/bcid/9_final.odb"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/bcid_func.sdc"}]

# Read the database at both corners
# A final database comes with its extracted parasitics, and an earlier one is estimated.
puts "clock tree: reading $database"
read_db $database
read_corner_libs {SS FF}
set_platform_rc
set_wire_rc -clock -layer M5
set spef_stem [file rootname $database]
if {[file exists ${spef_stem}_SS.spef]} {
  foreach corner {SS FF} {
    read_spef -corner $corner ${spef_stem}_$corner.spef
  }
  puts "clock tree: extracted parasitics from ${spef_stem}_SS.spef and _FF.spef"
} else {
  estimate_parasitics -placement
  puts "clock tree: parasitics estimated from placement"
}
set ::clock_tree_built 1
read_sdc $func_sdc

# Measure every register clock pin
# Arrivals are taken as the sign-off command takes them for port budgets, midway between early and late, at each
# register's active edge. Insertion is limited to half the period, which holds the 5% OCV on the tree to 2.5% of the
# period, and the spread from the earliest to the latest register to 15% of the period.
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set insertion_limit [expr {0.5 * $period}]
  set spread_limit [expr {0.15 * $period}]
  lassign [::clock_arrival::measure $name] name pins means
  if {![dict size $pins]} {
    puts "clock tree: FAIL $name reaches no register with a propagated arrival"
    incr failures
    continue
  }
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [list [sta::time_sta_ui $time] [get_full_name $pin]]
    }
  }
  dict for {corner entries} $times {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set spread [expr {$late - $early}]
    set verdict ok
    if {$late > $insertion_limit || $spread > $spread_limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "clock tree: %-4s %s %s %d registers, insertion %.1f to %.1f ps (mean %.1f, at most %.1f), spread %.1f ps (at most %.1f)" \
      $verdict $name $corner [llength $entries] $early $late $mean $insertion_limit $spread $spread_limit]
    puts "clock tree:      earliest $early_pin, latest $late_pin"
  }
}

# Stop on any miss
if {$failures} {
  error "clock tree: $failures limits missed"
}
puts "clock tree: every clock within its insertion and spread limits"
