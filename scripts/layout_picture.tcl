# Layout picture of bcid

set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "build/bcid/5_place.odb"}]
set picture [expr {[info exists ::env(LAYOUT_PNG)] ? $::env(LAYOUT_PNG) : "build/bcid/reports/layout.png"}]
set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1200}]

# Require the GUI
# Highlighting needs it, and it runs without a display as QT_QPA_PLATFORM=offscreen openroad -gui.
if {![gui::enabled]} {
  error "layout_picture: run with openroad -gui"
}
puts "layout_picture: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Hide the wiring
# The supply straps and wires would cover the cells, which are what the picture shows.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}
gui::set_display_controls "Misc/Instances/Names" visible false

# Colour the cells by unit
# Synthesis keeps hierarchical names on registers only, so the colours show where each unit's flops are placed.
# Groups 0 to 4 are the lanes, 5 the register file, 6 the selection unit and 7 the register port.
set coloured 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^g_lane\\\[(\d+)\\\]\.} $name -> lane]} {
    set group $lane
  } elseif {[string match u_regfile.* $name]} {
    set group 5
  } elseif {[string match u_select.* $name]} {
    set group 6
  } elseif {[regexp {^(u_regport|u_core_regs)\.} $name]} {
    set group 7
  } else {
    continue
  }
  gui::highlight_inst $name $group
  incr coloured
}
puts "layout_picture: $coloured registers coloured by unit"

# Save the die
# The area is given, because the GUI writes no image of its whole view on a design of this size.
save_image -area $area -width $width $picture
puts "layout_picture: wrote $picture"

# Draw the placement density and the estimated routing demand
gui::clear_highlights -1
foreach {map suffix} {"Placement Density" density "Estimated Congestion (RUDY)" rudy} {
  gui::set_display_controls "Heat Maps/$map" visible true
  save_image -area $area -width $width [file rootname $picture]_$suffix.png
  gui::set_display_controls "Heat Maps/$map" visible false
  puts "layout_picture: wrote [file rootname $picture]_$suffix.png"
}

exit
