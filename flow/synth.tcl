# Synthesis of bcid

yosys -import
source flow/platform.tcl

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bcid"}]
file mkdir $build_dir/lib $build_dir/reports

# Unpack the SS Liberty for ABC
puts "synth: unpacking SS Liberty"
set abc_libs {}
foreach lib [corner_lib_files SS] {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set name [file tail $lib]
  }
  set unpacked $build_dir/lib/$name
  if {![file exists $unpacked]} {
    exec zcat -f $lib > $unpacked.part
    file rename -force $unpacked.part $unpacked
  }
  lappend abc_libs $unpacked
}
set flop_lib $build_dir/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read cells and macros as black boxes
foreach lib [concat $abc_libs [macro_lib_files]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
puts "synth: reading rtl/files.f"
set files {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend files $line
}
close $list
foreach file $files {
  read_verilog -defer -sv $file
}
if {[info exists ::env(LANES)]} {
  puts "synth: LANES=$::env(LANES)"
  chparam -set LANES $::env(LANES) bcid
}
hierarchy -check -top bcid

# Keep the read-port endpoints
# Step 1 of every lane reads the same boundary, so these flops are marked before anything can merge them across lanes.
yosys proc
setattr -set keep 1 w:coef_q w:bound_q %ci1 t:\$dff %i
select -assert-min 2 w:coef_q w:bound_q %ci1 t:\$dff %i a:keep %i

# Flatten and optimize
puts "synth: coarse synthesis"
synth -top bcid -flatten -run coarse:fine

# Map to gates without the kit's adders
puts "synth: fine synthesis"
synth -top bcid -run fine: -noabc
opt -purge

# Name flops after their register bits
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops to DFFHQNx1
puts "synth: mapping flops"
set flop_dont_use {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQNx1* SDF* ICG* DHL* DLL*}
set dont_use_args {}
foreach cell $flop_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay
# ABC maps every cone for its shortest delay and then sizes and buffers it, with RVT, LVT and SLVT offered together.
# Area recovery against the 941 ps period (yosys's own script with -D) left the worst path 280 ps slower at synthesis,
# because that target ignores wires and flop timing.
puts "synth: mapping logic for delay"
setundef -zero
set script_file $build_dir/abc.script
set script [open $script_file w]
puts $script "strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c"
close $script

# Drive ABC's cones like a port and load them with about four gate inputs
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraint "set_load 3.898"
close $constraint

set abc_args {}
foreach lib $abc_libs {
  lappend abc_args -liberty $lib
}
foreach cell [concat $dont_use_cells {SDF* ICG* DFF* DHL* DLL* TAPCELL* FILLER* DECAP* TIE*}] {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args -constr $constraint_file -script $script_file

# Tie constants and buffer feedthroughs
# Each constant bit gets its own tie cell, which placement puts beside its load.
splitnets
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Check and report
puts "synth: writing $build_dir/1_synth.v"
tee -o $build_dir/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat $abc_libs [macro_lib_files]] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/1_synth.stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
