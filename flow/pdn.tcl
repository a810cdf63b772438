# Taps and power grid of bcid

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Read the floorplan
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Insert taps and end caps
# The floorplan already cut the rows around the macros, so tapcell cuts nothing more.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr tap_count
  }
}
puts "pdn: $tap_count taps and end caps"

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Define the core grid
# The chip feeds the block only at the north and south ends of its M9 straps, so M9 takes as much width as its
# 2 um limit and 1 um spacing allow, and M8 spreads the current east and west. Signals hardly use M7, so it carries
# a second north-south path in straps of 0.544 um, the widest its width table allows, on a 2.7 um pitch (40% of its
# tracks). M7 and M9 have the same sheet resistance, so this adds about 60% to the conductance of M9 alone.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.6 -extend_to_boundary

# Connect the core layers
# Cut pitches keep the upper vias apart as the kit's rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define the macro grid
# M5 straps cross the macros' M4 supply stripes and reach the core's M6.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build and check the grid
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "pdn: $net grid checked"
}

write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
