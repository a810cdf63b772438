# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set control_chain 8

# Find the clock port behind a flop's clock pin
# The walk passes clock gates and any buffer or inverter on the way to the port.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  error "scan: no clock port behind [$inst getName]"
}

# Find the flop that a synchronizer's first stage feeds
# Its output reaches the second stage through at most a few gates, such as the synchronous clear.
proc second_stage_of {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} continue
        set master [$load getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} {
            lappend found $load
          }
        } elseif {![$master isBlock] && [$load getFirstOutput] ne "NULL"} {
          lappend next_nets [[$load getFirstOutput] getNet]
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] != 1} {
    error "scan: [$inst getName] feeds [llength $found] flops, not one second stage"
  }
  return [lindex $found 0]
}

# Collect scan flops by clock
# A synchronizer's two stages stay together, so that no chain ends on a first stage and the first stage feeds only the second.
set second_stages {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *first_q* [$inst getName]]} {
    dict set second_stages [second_stage_of $inst] $inst
  }
}
set units(clk) {}
set units(ctl_clk) {}
set scan_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_count
  if {[dict exists $second_stages $inst]} continue
  set members [list $inst]
  if {[string match *first_q* [$inst getName]]} {
    lappend members [second_stage_of $inst]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend units([clock_port_of $inst]) [list $x $y $members]
}
puts "scan: $scan_count scan flops, [llength $units(clk)] units on clk, [llength $units(ctl_clk)] on ctl_clk"

# Count the flops in a list of units
proc unit_flops {list} {
  set count 0
  foreach unit $list {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Order units in a loop
# The west half runs north in rows, the east half comes back south, and each row alternates its direction.
proc loop_order {list} {
  set row_height 2.16
  set by_x [lsort -real -index 0 $list]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {int(floor([lindex $unit 1] / $row_height))}] $unit
    }
    set numbers [lsort -integer [dict keys $rows]]
    if {$direction < 0} {
      set numbers [lreverse $numbers]
    }
    set eastward 1
    foreach number $numbers {
      set row [lsort -real -index 0 [dict get $rows $number]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Split the core clock's units into strips of equal flop count, west to east
set by_x [lsort -real -index 0 $units(clk)]
set total [unit_flops $by_x]
set chain 0
set chains(0) {}
set taken 0
foreach unit $by_x {
  if {$chain < $core_chains - 1 && $taken >= ($chain + 1) * $total / double($core_chains)} {
    incr chain
    set chains($chain) {}
  }
  lappend chains($chain) $unit
  incr taken [llength [lindex $unit 2]]
}
set chains($control_chain) $units(ctl_clk)

# Connect a port to a pin, making the port's net if it has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# End a chain on a flop whose output drives no port
proc port_free_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set net [[[lindex $order $i 2 end] findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }
  }
  error "scan: every flop of a chain drives a port"
}

# Stitch each chain from scan_in through its flops to scan_out
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain <= $control_chain} {incr chain} {
  set order [port_free_end [loop_order $chains($chain)]]
  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  foreach unit $order {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $previous
      }
      incr length
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set open_net [$port getNet]
  $port disconnect
  if {$open_net ne "NULL"} {
    odb::dbNet_destroy $open_net
  }
  $port connect $previous
  set clock [expr {$chain == $control_chain ? "ctl_clk" : "clk"}]
  set first [[lindex $order 0 2 0] getName]
  set last [[lindex $order end 2 end] getName]
  puts "scan: chain $chain on $clock, $length flops, $first to $last"
  puts $report "chain $chain clock $clock flops $length first $first last $last"
}
close $report
