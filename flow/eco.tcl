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

# Repair and reroute, adding the pins that lose access
# The router can report DRT-1231 on a pin whose net was not touched, once the wires around it are in place. It then
# goes on routing for an hour without that pin, so the attempt is stopped at the message, the pin's net is added to
# the nets whose wires are destroyed, and the repair, which is repeatable, runs again from the routed database.
set attempts 4
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set log $build_dir/reports/eco_attempt_$attempt.log
  puts "eco: attempt $attempt, log $log"

  # Run the attempt and watch its messages
  set channel [open "|openroad -no_init -threads $threads -exit flow/eco_repair.tcl 2>@1" r]
  set log_file [open $log w]
  set pins {}
  while {[gets $channel line] >= 0} {
    puts $line
    puts $log_file $line
    if {[regexp {DRT-1231} $line]} {
      foreach token [regexp -all -inline {[^\s()]+/[^\s()]+} $line] {
        lappend pins [string trimright $token ".,:;"]
      }
      puts "eco: stopping attempt $attempt at DRT-1231"
      catch {exec kill {*}[pid $channel]}
      break
    }
  }
  close $log_file
  set failed [catch {close $channel}]
  if {!$failed && ![llength $pins]} {
    puts "eco: done in [expr {[clock seconds] - $start}] s after $attempt attempts"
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
