# Parasitic extraction

source [file join [file dirname [info script]] platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

set database $::env(DATABASE)
set spef $::env(SPEF)

# Read the routed database
puts "extract: reading $database"
read_db $database

# Extract with the kit's rules
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Write the parasitics
write_spef $spef
puts "extract: wrote $spef"
