# Room for the parity change at the lanes' S1 registers
#
# The parity change of release 1.2 (eco/parity_rtl.patch) puts a multiplexer in front of each lane's s1_raw
# register, which selects the pedestal read in place of the sample. It is made later on spare cells alone, so the base
# layout must leave that path its place and its time. On r12's placement lane 2's s1_raw stood 50 to 100 um west of its
# s1_pedestal register and of the pedestal read, and the trial mapping missed setup there by 96.7 ps at global route
# (runs/r12_trial_mapping.rst). Placing each s1_raw one row above its s1_pedestal brought every lane to within 10 to
# 15 um of a spare AND-OR gate and lanes 0, 1 and 3 to +53 ps or more, but left lane 2 at -5.1 ps, since its pedestal
# read had only 62.6 ps before the patch (run exp, same record).

# Place each S1 sample register beside its pedestal register
# Called after global placement and before the spares, so that detailed placement legalizes both and the spare
# clusters see the final density. Stops when a lane lacks either register of a bit.
proc pair_s1_registers {} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[\d+\]\.u_lane\.s1_(raw|pedestal)\[\d+\]_reg$} $name]} {
      dict set by_name $name $inst
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set moved 0
  dict for {name inst} $by_name {
    if {![regexp {^(g_lane\[\d+\]\.u_lane\.)s1_raw(\[\d+\])_reg$} $name -> prefix bit]} {
      continue
    }
    set pedestal_name "${prefix}s1_pedestal${bit}_reg"
    if {![dict exists $by_name $pedestal_name]} {
      error "parity room: no $pedestal_name beside $name"
    }
    lassign [[dict get $by_name $pedestal_name] getLocation] x y
    set y_above [expr {$y + $row_height}]
    if {$y_above + $row_height > [$core yMax]} {
      set y_above [expr {$y - $row_height}]
    }
    $inst setLocation $x $y_above
    $inst setPlacementStatus PLACED
    incr moved
  }
  set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
  if {$moved != 10 * $lanes} {
    error "parity room: $moved S1 sample registers found, expected [expr {10 * $lanes}]"
  }
  puts "parity room: $moved S1 sample registers placed one row from their pedestal registers"
}

# Keep setup margin at the S1 registers
# A flow-only tightening, not a timing exception: the placement, tree and global-route stages see 30 ps more setup
# uncertainty at the clock pins of s1_raw and s1_pedestal, so that repair leaves the pedestal read the time that the
# multiplexer and its wire take. The ECO and final stages and sign-off read the SDC alone and see the real slack.
# A pin's uncertainty replaces its clock's 28 ps in OpenSTA, so the value is the sum.
set ::s1_setup_uncertainty 58
proc set_s1_setup_margin {} {
  set pins {}
  foreach cell [all_registers] {
    set name [get_full_name $cell]
    if {[regexp {^g_lane\[\d+\]\.u_lane\.s1_(raw|pedestal)\[\d+\]_reg$} $name]} {
      lappend pins [get_pins $name/CLK]
    }
  }
  set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
  if {[llength $pins] != 20 * $lanes} {
    error "parity room: [llength $pins] S1 register clock pins found, expected [expr {20 * $lanes}]"
  }
  set_clock_uncertainty -setup $::s1_setup_uncertainty $pins
  puts "parity room: setup uncertainty $::s1_setup_uncertainty ps at [llength $pins] S1 register clock pins"
}
