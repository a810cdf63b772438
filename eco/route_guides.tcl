# Guides for the changed nets

source [file join [file dirname [info script]] .. flow platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 3}]

set route_dir $::env(ECO_ROUTE_DIR)
set tops $::env(ECO_TOP_LAYERS)
file mkdir $route_dir/reports
set start [clock seconds]

# Read the patched block
puts "eco guides: reading $::env(ECO_PATCHED)"
read_db $::env(ECO_PATCHED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Remove the fill
# flow/final.tcl fills every row and places a second set of fill over any that is there, so the ECO's database goes
# to it without fill, and it places the released fill again. The held-wire route's DEFs are far smaller without it.
set count [llength [$block getInsts]]
remove_fillers
puts "eco guides: [expr {$count - [llength [$block getInsts]]}] fill cells removed"

# Read the changed nets
set file [open $::env(ECO_CHANGED_NETS)]
set route_nets {}
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco guides: $name is no signal net of the patched block"
  }
  dict set route_nets $name $net
}
close $file
puts "eco guides: [dict size $route_nets] changed nets"

# List the layers of the wires that the route replaces
# Those wires leave their layers when the nets are routed again, whatever layers the new wires take.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set old_layers {}
dict for {name net} $route_nets {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          dict set old_layers [$layer getName] 1
        }
      } else {
        dict set old_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
}
set old_layers [lsort -dictionary [dict keys $old_layers]]
puts "eco guides: the old wires of the changed nets lie on [expr {[llength $old_layers] ? $old_layers : "no layer"}]"

# Start from the highest layer of the wires that the route replaces
# Those wires leave their layers anyway, so a lower top layer changes no fewer masks and only crowds the new wires
# onto M2 and M3.
set layers {M1 M2 M3 M4 M5 M6 M7}
set highest [tcl::mathfunc::max 2 {*}[lmap layer $old_layers {lsearch -exact $layers $layer}]]
set skipped {}
set tried {}
foreach top $tops {
  if {[lsearch -exact $layers $top] < $highest} {
    lappend skipped M2-$top
  } else {
    lappend tried $top
  }
}
set tops $tried
if {[llength $skipped]} {
  puts "eco guides: the replaced wires already change [lindex $layers $highest], so [join $skipped {, }] are not tried"
}
set file [open $route_dir/reports/eco_tops.txt w]
puts $file $tops
close $file

# Route every net globally as the global route stage does
# The changed nets are routed among the global routes of every other net. A global route of the changed nets alone,
# incremental or not, sees no usage of the others, because a guide read from the database adds none.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $route_dir/reports/eco_congestion.rpt
puts "eco guides: global route done in [expr {[clock seconds] - $start}] s"
write_guides $route_dir/reports/eco_global.guide

# Move the changed nets' guides down to each top layer
# The router's layer range holds for every net, and the macros' pins are on M4, so it cannot be lowered for some
# nets alone. Each guide box of a changed net above the top layer goes to the highest layer at or below it with the
# same preferred direction. The two highest layers carry both directions, so boxes that met on neighbouring layers
# still meet on neighbouring layers, and the path found among the other nets' routes is kept.
set file [open $route_dir/reports/eco_global.guide]
set guide_lines [split [read $file] "\n"]
close $file
foreach top $tops {
  set allowed [lrange $layers 0 [lsearch -exact $layers $top]]
  set lowered {}
  foreach layer [lrange $layers [llength $allowed] end] {
    set direction [[$tech findLayer $layer] getDirection]
    foreach lower [lreverse $allowed] {
      if {[[$tech findLayer $lower] getDirection] eq $direction} {
        dict set lowered $layer $lower
        break
      }
    }
  }
  file mkdir $route_dir/M2-$top/reports
  set output [open $route_dir/M2-$top/8_eco_patched.guide w]
  set name ""
  set guided {}
  set moved 0
  foreach line $guide_lines {
    if {$line ni {( )} && [llength $line] == 1} {
      set name [expr {[dict exists $route_nets $line] ? $line : ""}]
      if {$name ne ""} {
        dict set guided $name 1
      }
    } elseif {$name ne "" && [llength $line] == 5 && [lindex $line 4] ni $allowed} {
      set line [lreplace $line 4 4 [dict get $lowered [lindex $line 4]]]
      incr moved
    }
    puts $output $line
  }
  close $output
  if {[dict size $guided] != [dict size $route_nets]} {
    error "eco guides: [expr {[dict size $route_nets] - [dict size $guided]}] changed nets have no guide"
  }
  puts "eco guides: M2-$top, $moved guide boxes of the changed nets moved down, wrote $route_dir/M2-$top/8_eco_patched.guide"
}

# List the nets to route with the centre of their pins, and the dont_touch cells and nets, which a DEF does not carry
set file [open $route_dir/reports/eco_route_nets.txt w]
puts $file [join [dict keys $route_nets] "\n"]
close $file
set file [open $route_dir/reports/eco_route_places.txt w]
dict for {name net} $route_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  puts $file [format "%s %.2f %.2f" $name [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$xs]) / 2}]] [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + \
    [tcl::mathfunc::max {*}$ys]) / 2}]]]
}
close $file
set file [open $route_dir/reports/eco_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file

# Write the patched DEF of each range for the held-wire route
# The detailed router leaves its guides for higher layers where it finds no room, and flow/eco_route_held.tcl sets
# its range to M7, so each layer above the top is closed by a routing blockage over the whole die. The blockages are
# removed again when the routed DEF is read back.
set die [$block getDieArea]
foreach top $tops {
  set blockages {}
  foreach layer [lrange $layers [expr {[lsearch -exact $layers $top] + 1}] end] {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] \
      [$die yMax]]
  }
  write_def $route_dir/M2-$top/8_eco_patched.def
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "eco guides: M2-$top, [llength $blockages] layers closed, wrote $route_dir/M2-$top/8_eco_patched.def"
}
puts "eco guides: [dict size $route_nets] nets to route with every other wire held in [expr {[clock seconds] - $start}] s"
