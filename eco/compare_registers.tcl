# Register comparison of two netlists

yosys -import
source flow/platform.tcl

set base_netlist $::env(BASE_NETLIST)
set eco_netlist $::env(ECO_NETLIST)
set changed_pattern $::env(ECO_CHANGED)
set changed_bits $::env(ECO_CHANGED_BITS)
set work $::env(ECO_WORK)
file mkdir $work
set report [open $work/registers.txt w]

proc finish {verdict message} {
  puts $::report "$verdict: $message"
  close $::report
  puts "compare_registers: $verdict, $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc read_list {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
      lappend names $name
    }
  }
  close $file
  return [lsort $names]
}

foreach netlist [list $base_netlist $eco_netlist] {
  if {![file exists $netlist]} {
    finish FAIL "no netlist $netlist"
  }
}

# Read flops, clock gates and macros as black boxes, and the logic cells with their functions
puts "compare_registers: reading the SS Liberty"
foreach lib [corner_lib_files SS] {
  if {[string match *_SEQ_* $lib]} {
    read_liberty -lib $lib
  } else {
    read_liberty -ignore_miss_func $lib
  }
}
foreach lib [macro_lib_files] {
  read_liberty -lib $lib
}

# Cut each netlist at its registers and macros
# Written names such as _012345_ come from the mapper and mean nothing across netlists, so they are hidden before
# the netlists are matched by name. Each pin of a register, clock gate or macro becomes a port named INSTANCE.PIN.
foreach {name netlist} [list base $base_netlist eco $eco_netlist] {
  puts "compare_registers: reading $netlist as $name"
  read_verilog $netlist
  yosys rename bcid $name

  # Name the few registers that synthesis left unnamed, in the order of their written names
  # Both netlists write them in the same order, and a wrong pairing can only make the proof fail.
  tee -q -o $work/$name.unnamed.txt select -list $name/c:_* \
    $name/t:DFF* $name/t:SDF* %u $name/t:ICG* %u $name/t:DHL* %u $name/t:DLL* %u $name/t:ASYNC* %u $name/t:fake* %u %i
  set unnamed [lsort -dictionary [read_list $work/$name.unnamed.txt]]
  yosys cd $name
  for {set index 0} {$index < [llength $unnamed]} {incr index} {
    yosys rename [lindex $unnamed $index] unnamed_register_$index
  }
  yosys cd ..
  set unnamed_count($name) [llength $unnamed]

  yosys rename -hide $name/w:_* $name/c:_*
  flatten $name
  expose -evert $name/t:*_ASAP7_75t_* $name/t:fake*
  splitnets -ports $name
  opt_clean $name
  tee -q -o $work/$name.inputs.txt select -list $name/i:*
  tee -q -o $work/$name.outputs.txt select -list $name/o:*
}

# Match the cut points
if {$unnamed_count(base) != $unnamed_count(eco)} {
  finish FAIL "the netlists have $unnamed_count(base) and $unnamed_count(eco) unnamed registers"
}
set outputs [read_list $work/base.outputs.txt]
foreach kind {inputs outputs} {
  if {[read_list $work/base.$kind.txt] ne [read_list $work/eco.$kind.txt]} {
    finish FAIL "the netlists have other $kind at their registers, macros and ports (see $work/*.$kind.txt)"
  }
}
set registers [llength [lsearch -all -regexp $outputs {(_reg|unnamed_register_\d+)\.D$}]]
puts $report "cut points: [llength $outputs] inputs of registers, clock gates, macros and output ports"
puts $report "registers: $registers, of which $unnamed_count(base) had no name and were paired in order"
if {$registers == 0} {
  finish FAIL "no register input was found"
}

# Set the expected changes apart
# Only * is a wildcard in the pattern, since register names hold brackets.
set expression "^[string map {* .*} [regsub -all {[][()+?^$|\\{}.]} $changed_pattern {\\&}]]_reg\\.D\$"
set changed [lsearch -all -inline -regexp $outputs $expression]
puts $report "expected to change ($changed_pattern): [llength $changed] register inputs"
if {[llength $changed] != $changed_bits} {
  finish FAIL "$changed_pattern names [llength $changed] register inputs, not $changed_bits"
}
set index 0
foreach pin $changed {
  foreach name {base eco} {
    yosys cd $name
    yosys rename $pin changed_$index
    yosys cd ..
  }
  incr index
}
foreach name {base eco} {
  copy $name ${name}_changed
  delete -port ${name}_changed/o:* ${name}_changed/w:changed_* %d
  opt_clean ${name}_changed
  delete -port $name/w:changed_*
}

# Show that each expected change is real
puts "compare_registers: checking each expected change"
miter -equiv -flatten -make_outcmp base_changed eco_changed changed
set index 0
foreach pin $changed {
  tee -q -o $work/sat.txt sat -prove cmp_changed_$index 1 changed
  set file [open $work/sat.txt]
  set text [read $file]
  close $file
  if {![regexp {model found: FAIL} $text]} {
    finish FAIL "[string range $pin 0 end-6] is equal in both netlists"
  }
  puts $report "differs: [string range $pin 0 end-6]"
  incr index
}
delete changed base_changed eco_changed

# Prove every other register, clock and macro input equal
# Outputs 2k and 2k+1 of the miter must be the base and patched values of one point, as ABC's dual-output mode
# wants, so every port is split into bits first.
puts "compare_registers: proving the unchanged points with ABC"
miter -equiv -make_outputs -flatten base eco unchanged
delete -port unchanged/w:trigger
hierarchy -top unchanged
techmap
opt -fast
aigmap
logger -nowarn {Treating .*undriven bit}
write_aiger -map $work/unchanged.map $work/unchanged.aig

# Pair the outputs by index
# The map leaves out constant outputs, so such a pair is named by neither of its outputs. ABC still compares it.
set aiger [open $work/unchanged.aig rb]
set header [gets $aiger]
close $aiger
set output_count [lindex $header 4]
if {$output_count != 2 * ([llength $outputs] - [llength $changed])} {
  finish FAIL "the miter has $output_count outputs for [expr {[llength $outputs] - [llength $changed]}] points"
}
set map [open $work/unchanged.map]
foreach line [split [read $map] "\n"] {
  if {[lindex $line 0] eq "output"} {
    set output_name([lindex $line 1]) [lindex $line 3]
  }
}
close $map
set tied 0
for {set pair 0} {$pair < $output_count / 2} {incr pair} {
  set first [expr {2 * $pair}]
  set second [expr {$first + 1}]
  set known [expr {[info exists output_name($first)] + [info exists output_name($second)]}]
  if {$known == 0} {
    incr tied
    continue
  }
  if {$known == 1} {
    finish FAIL "output $first or $second of the miter has no name"
  }
  set point [string range $output_name($first) 5 end]
  if {[lsort [list $output_name($first) $output_name($second)]] ne [list gate_$point gold_$point]} {
    finish FAIL "the miter's outputs $output_name($first) and $output_name($second) are no pair"
  }
}
puts $report "constant: $tied points have no name in the AIGER map"
set result [exec yosys-abc -c "&r $work/unchanged.aig; &ps; &cec -m -d" 2>&1]
puts [regsub -all -line {^INPUT: .*$} $result {}]
set file [open $work/abc.log w]
puts $file $result
close $file
if {[regexp {zero-based number (\d+)} $result -> pair]} {
  set name [expr {[info exists output_name([expr {2 * $pair}])] ? [string range $output_name([expr {2 * $pair}]) 5 end] : "output pair $pair"}]
  finish FAIL "an unexpected change at $name (see $work/abc.log)"
}
if {![regexp {Networks are equivalent} $result]} {
  finish FAIL "ABC proved no equivalence (see $work/abc.log)"
}
puts $report "unchanged: [expr {[llength $outputs] - [llength $changed]}] points proved equal"

finish PASS "[llength $changed] register inputs differ as expected, and the other [expr {[llength $outputs] - [llength $changed]}] points are equal"
