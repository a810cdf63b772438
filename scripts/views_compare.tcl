# Port slacks of the timing model against the final netlist

if {$argc != 3} {
  puts "usage: tclsh scripts/views_compare.tcl CORNER MODEL_SLACKS FLAT_SLACKS"
  exit 2
}
lassign $argv corner model_file flat_file

# Allow for what the model cannot carry
# Its input setup and hold values are taken at an ideal edge and its output tables at one slew into each driver. At SS
# either moves a BUFx2 by up to about 7 ps, and the port wires add under 0.5 ps.
set bound 8.0

# Read the slacks of one view
# Each line holds a ring register, then setup and hold slack without derates, then both with the block's derates.
proc read_slacks {file} {
  if {![file exists $file]} {
    puts "views_compare: FAIL, no slacks in $file"
    exit 1
  }
  set handle [open $file]
  set slacks {}
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5} {
      puts "views_compare: FAIL, cannot read '$line' in $file"
      exit 1
    }
    dict set slacks [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  return $slacks
}
set model [read_slacks $model_file]
set flat [read_slacks $flat_file]
if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]] || [dict size $model] == 0} {
  puts "views_compare: FAIL, the two views do not time the same ring registers"
  exit 1
}

# Name the port of a ring register
proc port_name {register} {
  regexp {^(launch|capture)_(.*)$} $register -> kind name
  if {[regexp {^(.*)_(\d+)$} $name -> base bit]} {
    return "$base\[$bit\]"
  }
  return $name
}

# Tell a finite slack from an unconstrained one
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# Sort the ports into interface groups
# The resets are asynchronous and bounded in the block by set_max_delay, which the model writes as a setup value
# only, and test_mode and scan_en are held at 0 in func, so neither is compared.
set failures 0
set skipped {}
dict for {register slacks} $model {
  set port [port_name $register]
  set direction [expr {[string match launch_* $register] ? "inputs" : "outputs"}]
  if {![regexp {^(in_|out_|reg_|scan_in|scan_out)} $port -> prefix] } {
    lappend skipped $port
    continue
  }
  set group "[string map {scan_in scan_ scan_out scan_} $prefix] $direction"
  lappend groups($group) $register
}
puts "views_compare: $corner, [dict size $model] ring registers, not compared: [join [lsort $skipped] {, }]"

# Compare each group
# A difference is model minus flat slack. The model writes one clock-to-output table for both analyses, from the late
# arrival, so hold at an output takes the early and late spread of the netlist and is reported, not bounded. Its
# setup difference bounds the same table.
foreach group [lsort [array names groups]] {
  foreach {check column} {setup 0 hold 1} {
    set bounded [expr {!($check eq "hold" && [string match "* outputs" $group])}]
    foreach {analysis offset} {nominal 0 derated 2} {
      set index [expr {$column + $offset}]
      set model_worst {}
      set flat_worst {}
      set largest 0.0
      set largest_port ""
      set unconstrained 0
      foreach register $groups($group) {
        set model_slack [lindex [dict get $model $register] $index]
        set flat_slack [lindex [dict get $flat $register] $index]
        if {![timed $model_slack] && ![timed $flat_slack]} {
          incr unconstrained
          continue
        }
        if {![timed $model_slack] || ![timed $flat_slack]} {
          puts "views_compare: FAIL, [port_name $register] $check is timed in one view only (model $model_slack, flat $flat_slack)"
          incr failures
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) >= abs($largest)} {
          set largest $difference
          set largest_port [port_name $register]
        }
        if {$model_worst eq "" || $model_slack < $model_worst} {
          set model_worst $model_slack
        }
        if {$flat_worst eq "" || $flat_slack < $flat_worst} {
          set flat_worst $flat_slack
        }
      }
      if {$model_worst eq ""} {
        puts "views_compare: $corner $group $check $analysis, no port timed"
        continue
      }
      set line [format "%s %-12s %-5s %-7s model %8.1f flat %8.1f difference %+6.1f, largest %+6.1f at %s" $corner $group \
        $check $analysis $model_worst $flat_worst [expr {$model_worst - $flat_worst}] $largest $largest_port]
      if {$unconstrained} {
        append line ", $unconstrained unconstrained in both"
      }
      if {$analysis eq "nominal" && $bounded} {
        if {abs($largest) > $bound} {
          puts "views_compare: FAIL $line, over the bound of $bound ps"
          incr failures
        } else {
          puts "views_compare: ok   $line"
        }
      } else {
        puts "views_compare:      $line"
      }
    }
  }
}

# Sum up hold with derates
# This is what a top reads from the model at the block's pins against what flat timing gives.
foreach direction {inputs outputs} {
  set model_worst {}
  set flat_worst {}
  dict for {register slacks} $model {
    set port [port_name $register]
    if {![regexp {^(in_|out_|reg_|scan_in|scan_out)} $port] || [string match launch_* $register] != ($direction eq "inputs")} {
      continue
    }
    set model_slack [lindex $slacks 3]
    set flat_slack [lindex [dict get $flat $register] 3]
    if {[timed $model_slack] && ($model_worst eq "" || $model_slack < $model_worst)} {
      set model_worst $model_slack
    }
    if {[timed $flat_slack] && ($flat_worst eq "" || $flat_slack < $flat_worst)} {
      set flat_worst $flat_slack
    }
  }
  if {$model_worst eq "" || $flat_worst eq ""} {
    puts "views_compare: FAIL, no hold slack at the $direction"
    incr failures
    continue
  }
  puts [format "views_compare: %s hold at the %s with derates, model %.1f ps, flat %.1f ps, difference %+.1f ps" $corner \
    $direction $model_worst $flat_worst [expr {$model_worst - $flat_worst}]]
}

# Judge the corner
if {$failures} {
  puts "views_compare: FAIL, $failures differences at $corner over the bound or unmatched"
  exit 1
}
puts "views_compare: PASS at $corner, every bounded difference within $bound ps"
