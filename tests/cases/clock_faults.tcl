# Clock tree fault for the clock tree check

source flow/platform.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
set output $build_dir/tests/clock_faults.odb
puts "clock_faults: reading $build_dir/6_cts.odb"
read_db $build_dir/6_cts.odb
read_corner_libs SS

# Delay one register's clock by a chain of twelve buffers
# The check must find that register's arrival over the insertion and spread limits.
set register [lindex [get_cells -filter "ref_name =~ SDF*"] 0]
set pin [get_pins -of_objects $register -filter "is_clock"]
for {set index 0} {$index < 12} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name clock_fault_$index -net_name clock_fault_net_$index
}
global_connect
puts "clock_faults: twelve buffers ahead of [get_full_name $pin]"

file mkdir [file dirname $output]
write_db $output
puts "clock_faults: wrote $output"
