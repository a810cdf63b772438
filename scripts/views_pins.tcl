# Abstract pins against the final layout

set database $::env(DATABASE)
set lef_file $::env(LEF_FILE)
set failed 0

# Read the layout and the abstract
puts "views_pins: reading $database and $lef_file"
read_db $database
set block [ord::get_db_block]
read_lef -library $lef_file
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "views_pins: FAIL, $lef_file has no macro [$block getName]"
  exit 1
}

# Name the edge that a box touches
proc box_side {box x0 y0 x1 y1} {
  set sides {}
  if {[$box xMin] == $x0} { lappend sides west }
  if {[$box xMax] == $x1} { lappend sides east }
  if {[$box yMax] == $y1} { lappend sides north }
  if {[$box yMin] == $y0} { lappend sides south }
  if {[llength $sides] == 0} {
    return inside
  }
  return [join $sides ,]
}

# Describe each layout port by edge, layer and shape
# The abstract's origin is the die's lower left corner, so layout shapes are moved by that corner.
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [box_side $box $x0 $y0 [$die xMax] [$die yMax]]
      lappend shapes [list $side [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
        [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  set layout([$bterm getName]) [list [$bterm getIoType] [lsort $shapes]]
}

# Describe each abstract pin alike
# write_abstract_lef can bloat a pin shape, so a shape counts as the same when its edge and layer agree and it
# covers the layout's shape.
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  puts "views_pins: FAIL, abstract size [$master getWidth] x [$master getHeight] differs from the die [$die dx] x [$die dy]"
  incr failed
}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set side [box_side $box 0 0 [$master getWidth] [$master getHeight]]
      lappend shapes [list $side [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set abstract([$mterm getName]) [list [$mterm getIoType] [lsort $shapes]]
}

# Compare names, directions, edges and layers
set layout_names [lsort [array names layout]]
set abstract_names [lsort [array names abstract]]
foreach name $layout_names {
  if {![info exists abstract($name)]} {
    puts "views_pins: FAIL, layout port $name is missing from the abstract"
    incr failed
  }
}
foreach name $abstract_names {
  if {![info exists layout($name)]} {
    puts "views_pins: FAIL, abstract pin $name is not a port of the layout"
    incr failed
  }
}
set matched 0
set edges {}
foreach name $layout_names {
  if {![info exists abstract($name)]} continue
  lassign $layout($name) layout_direction layout_shapes
  lassign $abstract($name) abstract_direction abstract_shapes
  if {$layout_direction ne $abstract_direction} {
    puts "views_pins: FAIL, $name is $layout_direction in the layout and $abstract_direction in the abstract"
    incr failed
    continue
  }
  set missing 0
  foreach shape $layout_shapes {
    lassign $shape side layer xl yl xh yh
    set covered 0
    foreach other $abstract_shapes {
      lassign $other other_side other_layer ol ob oh ot
      if {$other_side eq $side && $other_layer eq $layer && $ol <= $xl && $ob <= $yl && $oh >= $xh && $ot >= $yh} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      puts "views_pins: FAIL, $name on $layer at the $side edge ($xl $yl $xh $yh) has no such shape in the abstract"
      incr missing
    }
  }
  foreach other $abstract_shapes {
    lassign $other other_side other_layer
    if {[lsearch -index 1 $layout_shapes $other_layer] < 0} {
      puts "views_pins: FAIL, $name has a shape on $other_layer in the abstract that the layout lacks"
      incr missing
    }
  }
  if {$missing} {
    incr failed
    continue
  }
  incr matched
  foreach shape $layout_shapes {
    dict incr edges "[lindex $shape 0] [lindex $shape 1]"
  }
}
dict for {edge count} $edges {
  puts "views_pins: $count shapes on the $edge"
}

# Judge the abstract
if {$failed} {
  puts "views_pins: FAIL, $failed pins differ between $lef_file and $database"
  exit 1
}
puts "views_pins: PASS, $matched pins match the layout by name, direction, edge and layer"
