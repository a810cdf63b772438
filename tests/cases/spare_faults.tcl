# Spare-cell fault for the floorplan check

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set output $build_dir/tests/spare_faults.odb
puts "spare_faults: reading $build_dir/5_place.odb"
read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# Remove one whole spare cluster with its tie net
# The check must find the cluster missing against the count that placement recorded.
set cluster spare_7
set removed 0
set tie_net [$block findNet ${cluster}_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match ${cluster}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${cluster}_low"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}
if {$removed == 0} {
  error "spare_faults: no cells of $cluster"
}
puts "spare_faults: removed $removed cells of $cluster"

file mkdir [file dirname $output]
write_db $output
puts "spare_faults: wrote $output"
