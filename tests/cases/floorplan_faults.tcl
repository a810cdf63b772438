# Floorplan faults for the floorplan check

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set output $build_dir/tests/floorplan_faults.odb
puts "floorplan_faults: reading $build_dir/5_place.odb"
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mirror the first histogram RAM in the south row
# The check must find it in the wrong orientation, with its pins no longer on M4 tracks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  if {[$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "floorplan_faults: mirrored [$inst getName]"
    break
  }
}

# Move a lane 0 input to the east edge
set die [$block getDieArea]
set pin [$block findBTerm {in_valid[0]}]
set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
place_pin -pin_name {in_valid[0]} -layer M4 -location [list [expr {[$die xMax] / double($dbu) - 0.12}] $y] \
  -pin_size {0.24 0.024}
puts "floorplan_faults: moved in_valid\[0\] to the east edge"

# Swap two cells in five to SLVT
# The check must find the SLVT share above its 32% cap.
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] || [string match TAPCELL* $name] || [$inst isDoNotTouch]} continue
  incr index
  if {$index % 5 >= 2} continue
  set slvt [$db findMaster [string range $name 0 end-1]SL]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "floorplan_faults: swapped $swapped cells to SLVT"

file mkdir [file dirname $output]
write_db $output
puts "floorplan_faults: wrote $output"
