# ASAP7 platform

# Locate the kit
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Name cells and sites
set site_name asap7sc7p5t
set vt_tags {R L SL}
set macro_names {fakeram_256x64 fakeregfile_64x64}
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set fill_cells {}
foreach vt $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Keep out weak cells and flops without a scan twin
# DFFHQx4 and the falling-edge flops have no scan flop of the same function.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_*}

# List the physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
}

# List the cells' Liberty of one corner (SS, TT or FF)
proc corner_lib_files {corner} {
  set files {}
  foreach vt $::vt_tags {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $::lib_dir/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_$date
    }
  }
  return $files
}

# List the macros' Liberty
# The macros have only a typical view, which every corner reads.
proc macro_lib_files {} {
  set files {}
  foreach macro $::macro_names {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}

# Read technology, cell and macro LEFs
proc read_platform_lefs {} {
  puts "platform: reading LEFs"
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# Read Liberty for one corner, or for several as named STA corners
# Cells come before the macros, because the first library sets the units (ps, fF) that the SDC uses.
proc read_corner_libs {{corners SS}} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    puts "platform: reading $corner Liberty"
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    foreach lib [concat [corner_lib_files $corner] [macro_lib_files]] {
      read_liberty {*}$option $lib
    }
  }
}

# Set layer parasitics
# The kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction rules' values.
proc set_platform_rc {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Mark cells that the tools must not choose
proc set_platform_dont_use {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Make routing tracks
proc make_platform_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
}
