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

# Read constraints and stop on a name that matches nothing
# OpenSTA only warns when an SDC command matches no object, so every warning printed while the file is read stops the
# stage.
proc read_checked_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading $file"
  }
}

# Stop on unconstrained endpoints, illegal macros and open supplies
proc check_flow_design {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_report [string trim [sta::redirect_string_end]]
  if {$setup_report ne ""} {
    puts $setup_report
    error "check: timing setup is incomplete"
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "check: [$inst getName] [[$iterm getMTerm] getName] has no supply net"
        incr open_supplies
      }
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {$open_supplies} {
    error "check: $open_supplies supply pins are not connected"
  }

  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" \
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check: macro [$inst getName] is not fixed inside the core"
      incr illegal
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check: macro [$inst getName] overlaps [$other getName]"
        incr illegal
      }
    }
  }
  if {$illegal} {
    error "check: $illegal macro placement faults"
  }
  puts "check: constraints complete, [llength $macros] macros legal, every supply pin connected"
}

# Put a buffer between every signal port and its logic
# A port whose net reaches any cell but a buffer or an inverter gets a BUFx2 just inside the core. The port moves to a
# new net, so the buffer's other pin keeps every load or driver that the port had.
proc buffer_bare_ports {{buffer_master BUFx2_ASAP7_75t_R}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set core [$block getCoreArea]
  set margin [expr {2 * [$master getWidth]}]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ctl_clk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $cell] && ![string match INV* $cell]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set index 0
    while {[$block findInst "port_buffer_$index"] ne "NULL" || [$block findNet "port_net_$index"] ne "NULL"} {
      incr index
    }
    # Give the new net to the side away from the port
    # An input keeps its port on the net of the port's name and hands the loads to the new net. Moving the input port
    # instead left a net of the port's name driven by the buffer, and the netlist written from the database then
    # drove the input port from the buffer and left the buffer's input open.
    set port_net [odb::dbNet_create $block "port_net_$index"]
    set buffer [odb::dbInst_create $block $master "port_buffer_$index"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $port_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    } else {
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "ports: $added buffers added at ports"
  global_connect
  return $added
}
