# Timing ECO on the routed block

source [file join [file dirname [info script]] platform.tcl]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
file mkdir $build_dir/reports
set start [clock seconds]

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database in memory, and a detailed route after it in one session
# met 760,000 markers, so the repair session only reads the result.
set ::env(DATABASE) $build_dir/8_route.odb
set ::env(SPEF) $build_dir/8_route.spef
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr

# Start with the pins that lost access in earlier layouts
# flow/eco_known_pins.txt lists, one a line, the pins on which an ECO reroute of this layout stopped with DRT-1231,
# so that their nets' wires are destroyed and rerouted from the first attempt on. Lines starting with # are notes.
set extra_file $build_dir/reports/eco_extra_pins.txt
set ::env(ECO_EXTRA_PINS) $extra_file
set file [open [file join [file dirname [info script]] eco_known_pins.txt]]
set known_lines [split [read $file] "\n"]
close $file
set file [open $extra_file w]
foreach line $known_lines {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    puts $file $line
  }
}
close $file

# Run a session, echo and log its lines, and stop it at a pin without access
# The router can report DRT-1231 on a pin whose net was not touched, once the wires around it are in place. It then
# goes on routing for an hour without that pin, so the session is stopped at the message. Returns whether the session
# failed and the pins named.
proc run_session {script log} {
  set channel [open "|openroad -no_init -threads $::threads -exit $script 2>@1" r]
  set log_file [open $log w]
  set pins {}
  while {[gets $channel line] >= 0} {
    puts $line
    puts $log_file $line
    if {[regexp {DRT-1231} $line]} {
      foreach token [regexp -all -inline {[^\s()]+/[^\s()]+} $line] {
        lappend pins [string trimright $token ".,:;"]
      }
      puts "eco: stopping $script at DRT-1231"
      catch {exec kill {*}[pid $channel]}
      break
    }
  }
  close $log_file
  set failed [catch {close $channel}]
  return [list [expr {$failed || [llength $pins] > 0}] $pins]
}

set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
set patched_def $build_dir/8_eco_patched.def
set routed_def $build_dir/8_eco_routed.def
set spliced_def $build_dir/8_eco.def
file delete $build_dir/8_eco.odb $patched_def $routed_def $spliced_def {*}[glob -nocomplain $build_dir/8_eco_round_*.def]

# Repair, then route the changed nets with every other wire held
set ::env(ECO_ROUTE) held
set log $build_dir/reports/eco_repair_held.log
puts "eco: repair for the held-wire route, log $log"
lassign [run_session flow/eco_repair.tcl $log] failed pins
if {$failed} {
  error "eco: repair failed, see $log"
}
if {[file exists $build_dir/8_eco.odb]} {
  puts "eco: done in [expr {[clock seconds] - $start}] s without routing"
  exit 0
}
if {![file exists $patched_def]} {
  error "eco: the repair wrote neither $build_dir/8_eco.odb nor $patched_def, see $log"
}
set held_start [clock seconds]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set held_failure ""

# Route in rounds until no marker is left
# Each round routes its nets with every other wire held, is spliced into the DEF that it started from, and is then
# checked with every net regular. The nets of the router's markers and of the check's go to the next round.
set rounds 4
set input_def $patched_def
set nets_file $build_dir/reports/eco_route_nets.txt
for {set round 1} {$round <= $rounds} {incr round} {
  set ::env(ECO_HELD_DEF) $input_def
  set ::env(ECO_HELD_NETS) $nets_file
  set next_nets {}
  foreach step {route check} {
    set ::env(ECO_HELD_CHECK) [expr {$step eq "check"}]
    set log $build_dir/reports/eco_held_${step}_$round.log
    puts "eco: held-wire $step, round $round, log $log"
    lassign [run_session flow/eco_route_held.tcl $log] failed pins
    if {[llength $pins]} {
      set held_failure "DRT-1231 on [join [lsort -unique $pins] {, }]"
      break
    }
    if {$failed} {
      set file [open $log]
      set errors [regexp -all -inline -line {^(?:Error|\[ERROR).*$} [read $file]]
      close $file
      set held_failure "[expr {[llength $errors] ? [lindex $errors end] : {the session failed}}], see $log"
      break
    }

    # Collect the nets named by markers
    set file [open $build_dir/reports/eco_held_markers.txt]
    foreach name [split [string trim [read $file]] "\n"] {
      if {$name ne "" && $name ni $next_nets} {
        lappend next_nets $name
      }
    }
    close $file

    # Splice the routed nets
    if {$step eq "route"} {
      set round_def $build_dir/8_eco_round_$round.def
      set failed [catch {exec $python flow/splice_def.py $input_def $routed_def $nets_file $round_def 2>@1} output]
      puts $output
      if {$failed} {
        set held_failure [lindex [split [string trim $output] "\n"] end]
        break
      }
      set ::env(ECO_HELD_DEF) $round_def
    }
  }
  if {$held_failure ne ""} {
    break
  }
  if {![llength $next_nets]} {
    file rename -force $round_def $spliced_def
    break
  }
  puts "eco: [llength $next_nets] nets in markers after round $round, routed again"
  set nets_file $build_dir/reports/eco_route_nets_[expr {$round + 1}].txt
  set file [open $nets_file w]
  puts $file [join $next_nets "\n"]
  close $file
  set input_def $round_def
  if {$round == $rounds} {
    set held_failure "markers left after $rounds rounds on [join $next_nets {, }]"
  }
}

# Make the database from the spliced DEF
# A DEF carries neither the supply connection rules, dont_touch nor the spare counts, so all are set again as the
# earlier stages set them.
if {$held_failure eq ""} {
  read_platform_lefs
  read_def $spliced_def
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set block [ord::get_db_block]
  set file [open $build_dir/reports/eco_dont_touch.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "eco: dont_touch $kind $name is not in $spliced_def"
    }
    $object setDoNotTouch 1
  }
  close $file
  set file [open $build_dir/reports/eco_properties.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      odb::dbIntProperty_create $block {*}$line
    }
  }
  close $file
  if {[design_is_routed -verbose]} {
    write_db $build_dir/8_eco.odb
    puts "eco: held-wire route passed in round $round, [expr {[clock seconds] - $held_start}] s, design_is_routed\
      passes, every other wire held, wrote $build_dir/8_eco.odb"
    puts "eco: done in [expr {[clock seconds] - $start}] s"
    exit 0
  }
  set held_failure "open nets in $spliced_def"
}
puts "eco: held-wire route failed ($held_failure), falling back to rerouting every signal wire from the kept guides"

# Repair again and reroute every signal wire, adding the pins that lose access
# When the router stops on a pin without access, that pin's net is added to the nets whose wires are destroyed and
# the repair, which is repeatable, runs again from the routed database.
set ::env(ECO_ROUTE) full
set attempts 4
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set log $build_dir/reports/eco_attempt_$attempt.log
  puts "eco: full reroute, attempt $attempt, log $log"
  lassign [run_session flow/eco_repair.tcl $log] failed pins
  if {!$failed} {
    puts "eco: done in [expr {[clock seconds] - $start}] s after $attempt attempts of the full reroute"
    exit 0
  }

  # Add the pins that lost access
  if {![llength $pins]} {
    error "eco: attempt $attempt failed without DRT-1231, see $log"
  }
  set file [open $extra_file]
  set known [split [string trim [read $file]] "\n"]
  close $file
  set file [open $extra_file a]
  foreach pin [lsort -unique $pins] {
    if {$pin in $known} {
      error "eco: pin $pin lost access again with its net rerouted, see $log"
    }
    puts "eco: pin $pin lost access, its net will be rerouted"
    puts $file $pin
  }
  close $file
}
error "eco: no converged reroute after $attempts attempts, see $build_dir/reports"
