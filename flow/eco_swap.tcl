# Vt swaps on the routed database

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set swaps_file $::env(SWAPS)

# Read the routed block
puts "eco swap: reading $build_dir/8_route.odb"
read_db $build_dir/8_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each listed cell
# odb's swapMaster keeps the cell's wires, where a swap made through the resizer in a session with the global router
# open destroyed them.
set file [open $swaps_file]
set lines [split [read $file] "\n"]
close $file
set count 0
foreach line $lines {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "eco swap: unreadable line '$line' in $swaps_file"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco swap: could not make $name a $master_name"
  }
  puts "eco swap: $name is now $master_name"
  incr count
}

# Write the swapped database
write_db $build_dir/8_eco.odb
puts "eco swap: wrote $build_dir/8_eco.odb with $count cells swapped"
