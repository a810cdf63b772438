# Scan flop swap

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
file mkdir $build_dir/reports
read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan: port scan_en has no net"
}

# Replace every DFFHQN flop with the scan flop of the same drive and Vt
# SDFH has QN only, like DFFHQN, so the functional polarity is unchanged. SI stays open until stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Connect the new flops to the supplies
global_connect

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] is a [[$inst getMaster] getName] without a scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

# Remove a net that nothing reads, with the cells that only drove it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan: removing [$inst getName], which only tied a scan output"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
  odb::dbNet_destroy $net
}

# Free the scan outputs from their ties
# The RTL ties scan_out low. Each port moves to an open net of its own until stitching, and the tie and buffer that served only the port go.
# This is done before placement, so that no repair has worked on those nets.
for {set chain 0} {$chain < 9} {incr chain} {
  set name "scan_out\[$chain\]"
  set port [$block findBTerm $name]
  set net [$port getNet]
  $port disconnect
  if {$net ne "NULL"} {
    remove_unread $net
  }
  $port connect [odb::dbNet_create $block ${name}_open]
}

set report [open $build_dir/reports/scan_swap.txt w]
puts $report "scan_flops $swapped"
close $report

write_db $build_dir/4_scan.odb
puts "scan: wrote $build_dir/4_scan.odb"
