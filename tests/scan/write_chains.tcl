# Scan netlist and chain description

source [file join [file dirname [info script]] .. .. flow platform.tcl]
set database $::env(SCAN_DATABASE)
set work_dir $::env(SCAN_WORK)

# Read the database
puts "scan_chains: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the typical Liberty
# It serves here to tell buffers and inverters apart on the scan paths, and its list goes to the cell models.
suppress_message STA 1212
set handle [open $work_dir/liberty.txt w]
foreach lib [corner_lib_files TT] {
  read_liberty $lib
  puts $handle $lib
}
close $handle

# Write the netlist
# Taps and fillers have no model, so cells without signal pins are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work_dir/netlist.v
puts "scan_chains: wrote the netlist without [llength $physical] physical-only cells"

# Escape names as Verilog does
proc verilog_name {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $plain]} {
    return $plain
  }
  return "\\$plain"
}

# Classify scan path cells
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::cell_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::cell_kinds($name) other
    if {$cell ne "" && [$cell is_buffer]} {
      set ::cell_kinds($name) buffer
    } elseif {$cell ne "" && [$cell is_inverter]} {
      set ::cell_kinds($name) inverter
    }
  }
  return $::cell_kinds($name)
}

# Find the next scan stage
# The walk passes buffers and inverters, which repair may have put on the path, and counts them.
# It returns a list of {kind name buffers inverters}, with kind flop or port.
proc shift_loads {net} {
  set found {}
  set queue [list $net 0 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net buffers inverters]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $buffers $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop [$inst getName] $buffers $inverters]
        }
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      switch [cell_kind $inst] {
        buffer {
          lappend queue [$output getNet] [expr {$buffers + 1}] $inverters
        }
        inverter {
          lappend queue [$output getNet] $buffers [expr {$inverters + 1}]
        }
      }
    }
  }
  return $found
}

# Find the scan inputs
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index $bterm]
  }
}
set ports [lsort -integer -index 0 $ports]
if {[llength $ports] == 0} {
  error "scan_chains: the database has no scan_in ports"
}

# Follow each chain
# A flop whose scan output is QN inverts the data that it shifts, as does each inverter between flops.
set summary [open $work_dir/chains.txt w]
set order [open $work_dir/chain_flops.txt w]
set on_chains {}
set faults 0
foreach port $ports {
  lassign $port index bterm
  set loads [shift_loads [$bterm getNet]]
  set length 0
  set buffers 0
  set inversions 0
  set end ""
  while {1} {
    if {[llength $loads] != 1} {
      puts "scan_chains: chain $index has [llength $loads] next stages after $length flops: $loads"
      incr faults
      break
    }
    lassign [lindex $loads 0] kind name path_buffers path_inverters
    incr buffers $path_buffers
    incr inversions $path_inverters
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[dict exists $on_chains $name]} {
      puts "scan_chains: chain $index reaches $name a second time"
      incr faults
      break
    }
    dict set on_chains $name $index
    puts $order "$index $length [verilog_name $name]"
    incr length
    set output [[$block findInst $name] getFirstOutput]
    if {[[$output getMTerm] getName] eq "QN"} {
      incr inversions
    }
    set loads [shift_loads [$output getNet]]
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "scan_chains: chain $index from scan_in\[$index\] ends at '$end', not at scan_out\[$index\]"
    incr faults
  }
  set inverts [expr {$inversions % 2}]
  set buffer_word [expr {$buffers == 1 ? "buffer" : "buffers"}]
  puts "scan_chains: chain $index has $length flops and $buffers $buffer_word, and [expr {$inverts ? "inverts" : "does not invert"}]"
  puts $summary "$index $length $inverts"
}
close $summary
close $order

# Count flops off the chains
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  if {![dict exists $on_chains [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  puts "scan_chains: [llength $missing] scan flops on no chain, among them [lrange $missing 0 4]"
  incr faults
}
puts "scan_chains: [dict size $on_chains] of $scan_flops scan flops on [llength $ports] chains"
if {$scan_flops == 0} {
  error "scan_chains: the database has no scan flops"
}
if {$faults > 0} {
  error "scan_chains: $faults faults in the chains"
}
