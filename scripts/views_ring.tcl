# Register ring around bcid

if {$argc < 2} {
  puts "usage: tclsh scripts/views_ring.tcl VIEWS_DIR WORK_DIR \[CORNER ...\]"
  exit 2
}
set views_dir [lindex $argv 0]
set work_dir [lindex $argv 1]
set corners [lrange $argv 2 end]
file mkdir $work_dir

# Read the port declarations
# Only the lines ahead of the first wire or cell are read, which hold the module header of a written netlist.
set netlist $views_dir/bcid.v
if {![file exists $netlist]} {
  puts "views_ring: FAIL, no netlist $netlist"
  exit 1
}
set handle [open $netlist]
set ports {}
set inside 0
while {[gets $handle line] >= 0} {
  if {[regexp {^module bcid\M} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
    lappend ports [list $name $direction $msb $lsb]
  } elseif {$inside && [regexp {^\s*(wire|inout|endmodule)\M|\(\.} $line]} {
    break
  }
}
close $handle
if {[llength $ports] == 0} {
  puts "views_ring: FAIL, no ports of module bcid in $netlist"
  exit 1
}

# Give each port bit its clock
# The register port, the control reset and the control scan chain (bit 8) belong to ctl_clk, every other port to clk.
proc port_clock {name bit} {
  if {[string match reg_* $name] || $name eq "ctl_rst_n" || ([string match scan_* $name] && $bit eq "8")} {
    return ctl_clk
  }
  return clk
}

# List the ring's cells by port bit
# Each input is driven by a BUFx2 from its launch register, as the block's constraints assume, and each output is
# captured directly.
set flop DFFHQNx1_ASAP7_75t_R
set driver BUFx2_ASAP7_75t_R
set wires {}
set connections {}
set cells {}
set bits 0
foreach port $ports {
  lassign $port name direction msb lsb
  lappend connections "    .$name\($name\)"
  if {$name in {clk ctl_clk}} {
    continue
  }
  if {$msb eq ""} {
    lappend wires "  wire $name;"
    set indices {{}}
  } else {
    lappend wires "  wire \[$msb:$lsb\] $name;"
    set indices {}
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend indices $bit
    }
  }
  foreach bit $indices {
    set net [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
    set suffix [expr {$bit eq "" ? "" : "_$bit"}]
    set clock ring_[port_clock $name $bit]
    if {$direction eq "input"} {
      lappend wires "  wire launch_$name${suffix}_q;"
      lappend cells "  $flop launch_$name$suffix (.CLK($clock), .QN(launch_$name${suffix}_q));"
      lappend cells "  $driver drive_$name$suffix (.A(launch_$name${suffix}_q), .Y($net));"
      set ring_pin($net) [list launch_$name$suffix:QN drive_$name$suffix:Y O]
    } else {
      lappend cells "  $flop capture_$name$suffix (.CLK($clock), .D($net));"
      set ring_pin($net) [list capture_$name$suffix:D capture_$name$suffix:D I]
    }
    incr bits
  }
}

# Write the top
# The ring's registers take their clocks from ports of their own, so that the block's clock nets carry exactly the
# block's parasitics.
set top_file $work_dir/bcid_top.v
set handle [open $top_file w]
puts $handle "module bcid_top (clk, ctl_clk, ring_clk, ring_ctl_clk);"
puts $handle "  input clk;"
puts $handle "  input ctl_clk;"
puts $handle "  input ring_clk;"
puts $handle "  input ring_ctl_clk;"
puts $handle [join $wires \n]
puts $handle ""
puts $handle "  bcid u_bcid ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle ""
puts $handle [join $cells \n]
puts $handle "endmodule"
close $handle
puts "views_ring: wrote $top_file, [llength $ports] ports and $bits port registers"

# Resolve a SPEF name through the name map
proc spef_name {token} {
  if {[regexp {^\*(\d+)(.*)$} $token -> index rest] && [info exists ::name_map($index)]} {
    return $::name_map($index)$rest
  }
  return $token
}

# Rename a node of a port net for the top
# The port itself becomes the ring's pin, a pin of a block cell gets the instance path, and inner nodes keep the
# net's name, which is the same at the top.
proc ring_node {node net} {
  set node [spef_name $node]
  if {$node eq $net} {
    return $::ring_node
  }
  if {[string first "$net:" $node] == 0 && ![info exists ::block_pins($node)]} {
    return $node
  }
  return "u_bcid/$node"
}

# Carry each port net's parasitics to the top
# The block's parasitics are read on the instance, where a port net ends at the block's pin. The same net at the top
# is driven or loaded by the ring, so it gets its own copy in which the port node is the ring's pin. Coupling
# capacitance is grounded, as read_spef does by default.
foreach corner $corners {
  set block_spef $views_dir/bcid_$corner.spef
  set ring_spef $work_dir/ring_$corner.spef
  if {![file exists $block_spef]} {
    puts "views_ring: FAIL, no parasitics $block_spef"
    exit 1
  }
  array unset ::name_map
  array unset copied_nets
  set input [open $block_spef]
  set output [open $ring_spef w]
  set header 1
  set section ""
  set copied 0
  set net ""
  while {[gets $input line] >= 0} {
    if {$header} {
      if {[regexp {^\*DESIGN\M} $line]} {
        puts $output "*DESIGN \"bcid_top\""
      } elseif {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET)\M} $line -> section]} {
        puts $output "\n*PORTS\nclk I\nctl_clk I\n"
        set header 0
      } else {
        puts $output $line
        continue
      }
    }
    if {[regexp {^\*(PORTS|POWER_NETS|GROUND_NETS)\M} $line -> section]} {
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      set ::name_map($index) $name
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> token total]} {
      set net [spef_name $token]
      set plain [string map {\\ {}} $net]
      if {![info exists ring_pin($plain)] && $plain ni {clk ctl_clk}} {
        set net ""
        continue
      }
      if {$plain in {clk ctl_clk}} {
        set ::ring_node $net
        set ring_direction I
      } else {
        lassign $ring_pin($plain) load_pin driver_pin ring_direction
        set ::ring_node [expr {$ring_direction eq "O" ? $driver_pin : $load_pin}]
      }
      array unset ::block_pins
      set copied_nets($plain) 1
      puts $output "*D_NET $net $total"
      set section ""
      incr copied
      continue
    }
    if {$net eq ""} continue
    if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
      puts $output $line
      continue
    }
    if {[regexp {^\*END} $line]} {
      puts $output "*END\n"
      set net ""
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} continue
    switch $section {
      CONN {
        lassign $fields kind pin pin_direction
        if {$kind eq "*P"} {
          if {$::ring_node eq $net} {
            puts $output "*P $net I"
          } else {
            puts $output "*I $::ring_node $ring_direction"
          }
        } else {
          set pin [spef_name $pin]
          set ::block_pins($pin) 1
          puts $output "*I u_bcid/$pin [lrange $fields 2 end]"
        }
      }
      CAP {
        if {[llength $fields] == 3} {
          puts $output "[lindex $fields 0] [ring_node [lindex $fields 1] $net] [lindex $fields 2]"
        } else {
          set node [spef_name [lindex $fields 1]]
          if {[string first "$net:" $node] != 0 && $node ne $net && ![info exists ::block_pins($node)]} {
            set node [spef_name [lindex $fields 2]]
          }
          puts $output "[lindex $fields 0] [ring_node $node $net] [lindex $fields 3]"
        }
      }
      RES {
        puts $output "[lindex $fields 0] [ring_node [lindex $fields 1] $net] [ring_node [lindex $fields 2] $net] [lindex $fields 3]"
      }
    }
  }
  close $input
  close $output
  foreach clock {clk ctl_clk} {
    if {![info exists copied_nets($clock)]} {
      puts "views_ring: FAIL, no clock net $clock in $block_spef"
      exit 1
    }
  }
  foreach bit [lsort -dictionary [array names ring_pin]] {
    if {![info exists copied_nets($bit)]} {
      puts "views_ring: $bit has no net in $block_spef, so it must be unconnected in the block"
    }
  }
  puts "views_ring: wrote $ring_spef, $copied port nets"
}
