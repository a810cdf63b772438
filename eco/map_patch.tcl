# Parity patch onto spare cells

source [file join [file dirname [info script]] .. flow platform.tcl]
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 3}]

set mode $::env(MAP_MODE)
set database $::env(MAP_DATABASE)
set patch_file $::env(MAP_PATCH)
set out_dir $::env(MAP_OUT)
if {$mode ni {trial apply}} {
  error "map_patch: MAP_MODE must be trial or apply, not $mode"
}
file mkdir $out_dir
set start [clock seconds]

# Print a finding and keep it for the report
set report_lines {}
proc note {text} {
  puts "map_patch: $text"
  lappend ::report_lines $text
}

# Read the database at both corners
note "reading $database ($mode)"
read_db $database
read_corner_libs {SS FF}
set_platform_rc
set_platform_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message STA 1010

# Read the patch
set gates {}
set registers {}
set file [open $patch_file]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    gate { lappend gates $fields }
    register { lappend registers $fields }
  }
}
close $file
if {![llength $gates] || ![llength $registers]} {
  error "map_patch: $patch_file has no gates or no registers"
}
puts "map_patch: [llength $gates] gates for [llength $registers] register pins"

# Index nets and instances by their names without escapes
# The patch names nets as Verilog writes them, and the database escapes brackets inside names.
proc plain {name} {
  return [string map {\\ ""} $name]
}
foreach net [$block getNets] {
  set net_by_name([plain [$net getName]]) $net
}
foreach inst [$block getInsts] {
  set inst_by_name([plain [$inst getName]]) $inst
}

# Find a pin's place in um
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Box a net's pins
proc net_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set box [box_add $box [pin_xy $iterm]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set pin_box [$bpin getBBox]
      set box [box_add $box [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]]]
    }
  }
  return $box
}

proc box_add {box point} {
  lassign $point x y
  if {![llength $box]} {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

proc box_length {box} {
  if {![llength $box]} {
    return 0.0
  }
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Find the buffered copies of a net
# A buffer keeps the function, so each copy downstream of buffers is a candidate for a patch input.
proc net_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $copies} {
          lappend copies [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $copies
}

# Find the layout nets of the patch inputs
set missing 0
foreach gate $gates {
  foreach item [lrange $gate 5 end] {
    lassign [split $item =] pin reference
    if {![string match net:* $reference]} continue
    set name [string range $reference 4 end]
    if {[info exists copies($name)]} continue
    if {![info exists net_by_name($name)]} {
      puts "map_patch: no net $name in the layout"
      incr missing
      continue
    }
    set copies($name) [net_copies $net_by_name($name)]
    foreach net $copies($name) {
      set boxes($net) [net_box $net]
    }
  }
}
if {$missing} {
  error "map_patch: $missing patch inputs are not in the layout"
}
set copy_count 0
foreach name [array names copies] {
  incr copy_count [llength $copies($name)]
}
puts "map_patch: [array size copies] patch inputs found in the layout, $copy_count nets with their buffered copies"

# Find the register pins
foreach register $registers {
  lassign $register - name pin reference
  if {![info exists inst_by_name($name)]} {
    error "map_patch: no register $name in the layout"
  }
  set iterm [$inst_by_name($name) findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "map_patch: $name/$pin is missing or not connected"
  }
  set register_pin($name) $iterm
  lappend loads([string range $reference 4 end]) [list register $name]
}

# Find the free spares
# A spare is free while every input sits on its cluster's tie net and its output is open.
set spare_kinds {inverter inverter buffer buffer nand nand nor nor mux_a mux mux_b mux xor xor hold hold}
array set kind_of $spare_kinds
set free_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster spare_kind]} continue
  if {![info exists kind_of($spare_kind)]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${cluster}_low")} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  set box [$inst getBBox]
  set spare_xy($inst) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set spare_cluster($inst) $cluster
  lappend all_spares($kind_of($spare_kind)) $inst
  if {$free} {
    lappend free_spares($kind_of($spare_kind)) $inst
    incr free_count
  }
}
if {!$free_count} {
  error "map_patch: no free spare cells in $database"
}
foreach kind [lsort [array names all_spares]] {
  note [format "%-8s spares %3d, free %3d" $kind [llength $all_spares($kind)] \
    [llength [expr {[info exists free_spares($kind)] ? $free_spares($kind) : {}}]]]
}

# Order gates from the registers back
# A gate that drives a register goes first, then the gates that drive those, so that every gate is placed knowing
# where its loads went.
foreach gate $gates {
  lassign $gate - name kind master lane
  set gate_kind($name) $kind
  set gate_master($name) $master
  set gate_lane($name) [string range $lane 5 end]
  foreach item [lrange $gate 5 end] {
    lassign [split $item =] pin reference
    if {$pin eq "Y"} {
      set gate_output($name) [string range $reference 4 end]
      set driver([string range $reference 4 end]) $name
    } else {
      lappend gate_inputs($name) [list $pin $reference]
      if {[string match new:* $reference]} {
        lappend loads([string range $reference 4 end]) [list gate $name]
      }
    }
  }
}
set levels {}
set level_gates {}
foreach register $registers {
  set net [string range [lindex $register 3] 4 end]
  if {[info exists driver($net)] && [lsearch -exact $level_gates $driver($net)] < 0} {
    lappend level_gates $driver($net)
  }
}
while {[llength $level_gates]} {
  lappend levels $level_gates
  set next {}
  foreach name $level_gates {
    set level_of($name) [llength $levels]
    foreach input $gate_inputs($name) {
      lassign $input pin reference
      if {[string match new:* $reference]} {
        set source $driver([string range $reference 4 end])
        if {![info exists level_of($source)] && [lsearch -exact $next $source] < 0} {
          lappend next $source
        }
      }
    }
  }
  set level_gates $next
}
if {[array size level_of] != [llength $gates]} {
  error "map_patch: [expr {[llength $gates] - [array size level_of]}] gates reach no register"
}

# Cost a gate on a spare
# An input from the layout costs the growth of its nearest copy's pin box, and a pin of the patch costs its distance
# to the spare or register at the other end, once that end is placed.
proc gate_cost {name spare} {
  global gate_inputs gate_output loads assigned copies boxes spare_xy register_pin driver
  set xy $spare_xy($spare)
  set cost 0.0
  foreach input $gate_inputs($name) {
    lassign $input pin reference
    set net_name [string range $reference 4 end]
    if {[string match net:* $reference]} {
      set best ""
      foreach net $copies($net_name) {
        set growth [expr {[box_length [box_add $boxes($net) $xy]] - [box_length $boxes($net)]}]
        if {$best eq "" || $growth < $best} {
          set best $growth
        }
      }
      set cost [expr {$cost + $best}]
    } elseif {[info exists assigned($driver($net_name))]} {
      set cost [expr {$cost + [distance $xy $spare_xy($assigned($driver($net_name)))]}]
    }
  }
  foreach load $loads($gate_output($name)) {
    lassign $load type target
    if {$type eq "register"} {
      set cost [expr {$cost + [distance $xy [pin_xy $register_pin($target)]]}]
    } elseif {[info exists assigned($target)]} {
      set cost [expr {$cost + [distance $xy $spare_xy($assigned($target))]}]
    }
  }
  return $cost
}

# Assign each level's gates to free spares, cheapest pair first
foreach level_gates $levels {
  set open $level_gates
  while {[llength $open]} {
    set best ""
    foreach name $open {
      set kind $gate_kind($name)
      if {![info exists free_spares($kind)] || ![llength $free_spares($kind)]} {
        error "map_patch: no free $kind spare left for $name"
      }
      foreach spare $free_spares($kind) {
        set cost [gate_cost $name $spare]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $name $spare]
        }
      }
    }
    lassign $best cost name spare
    set assigned($name) $spare
    set free_spares($gate_kind($name)) [lsearch -all -inline -not -exact $free_spares($gate_kind($name)) $spare]
    set open [lsearch -all -inline -not -exact $open $name]
  }
}
puts "map_patch: assigned [array size assigned] gates in [llength $levels] levels"

# Choose the copy of each layout input nearest its spare
foreach name [array names assigned] {
  set xy $spare_xy($assigned($name))
  foreach input $gate_inputs($name) {
    lassign $input pin reference
    if {![string match net:* $reference]} continue
    set best ""
    foreach net $copies([string range $reference 4 end]) {
      set growth [expr {[box_length [box_add $boxes($net) $xy]] - [box_length $boxes($net)]}]
      if {$best eq "" || $growth < [lindex $best 0]} {
        set best [list $growth $net]
      }
    }
    set input_net($name,$pin) [lindex $best 1]
  }
}

# Buffer long inputs with spare buffers
# A patch input that must travel far from its driver, such as the pedestal read, which is made beside the pedestal
# registers far from the S1 sample registers, takes a spare buffer near its driver, so that the driver sees only a
# short branch and the buffer drives the long one.
set buffer_length [expr {[info exists ::env(MAP_BUFFER_LENGTH)] ? $::env(MAP_BUFFER_LENGTH) : 0}]
if {$buffer_length > 0} {
  foreach key [lsort -dictionary [array names input_net]] {
    lassign [split $key ,] name pin
    set net $input_net($key)
    set growth [expr {[box_length [box_add $boxes($net) $spare_xy($assigned($name))]] - [box_length $boxes($net)]}]
    if {$growth < $buffer_length} continue
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [pin_xy $iterm]
      }
    }
    if {$source eq ""} continue
    set best ""
    foreach spare [expr {[info exists free_spares(buffer)] ? $free_spares(buffer) : {}}] {
      set reach [distance $source $spare_xy($spare)]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $spare]
      }
    }
    if {$best eq ""} {
      error "map_patch: no free buffer spare left for $name/$pin"
    }
    set buffer_of($key) [lindex $best 1]
    set free_spares(buffer) [lsearch -all -inline -not -exact $free_spares(buffer) [lindex $best 1]]
    note [format "%s/%s reads %s through %s, %.1f um from its driver, since the net would grow %.1f um" \
      $name $pin [plain [$net getName]] [[lindex $best 1] getName] [lindex $best 0] $growth]
  }
}

# Time the changed paths
# Each figure is the worst slack over a group of pins at one corner, so the same groups are timed before and after.
proc read_constraints {} {
  global database
  if {[regexp {[6-9]_[a-z]+\.odb$} $database]} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer M5
  }
  set ::flow_both_modes 1
  read_sdc constraints/bcid_func.sdc
}

# Find a pin for the timer
# The database escapes brackets inside names, as the timer expects, so its names are passed unchanged.
proc sta_pin {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {![llength $found]} {
    error "map_patch: the timer has no pin [$inst getName]/$pin"
  }
  return $found
}

proc estimate {} {
  global parasitics
  if {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Find the worst slack through some pins, or none when no constrained path passes
proc worst {pins kind corner} {
  set paths [find_timing_paths -through $pins -path_delay $kind -scenes $corner -group_path_count 1 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format %.1f $worst]
}

set parasitics [expr {[info exists ::env(MAP_PARASITICS)] ? $::env(MAP_PARASITICS) : "placement"}]
set timed [expr {$mode eq "trial"}]
if {$timed} {
  read_constraints
  estimate
  foreach register $registers {
    lassign $register - name pin
    set lane [expr {[regexp {g_lane\[(\d+)\]} $name -> number] ? $number : "-"}]
    lappend group_pins(endpoints,$lane) [sta_pin [$register_pin($name) getInst] $pin]
  }
  foreach name [array names input_net] {
    set lane $gate_lane([lindex [split $name ,] 0])
    set net $input_net($name)
    if {[lsearch -exact [expr {[info exists group_nets($lane)] ? $group_nets($lane) : {}}] $net] < 0} {
      lappend group_nets($lane) $net
    }
  }
  foreach lane [lsort [array names group_nets]] {
    set group_pins(inputs,$lane) {}
    foreach net $group_nets($lane) {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend group_pins(inputs,$lane) [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach key [lsort [array names group_pins]] {
    foreach corner {SS FF} {
      set before($key,$corner,max) [worst $group_pins($key) max $corner]
      set before($key,$corner,min) [worst $group_pins($key) min $corner]
    }
  }
  foreach corner {SS FF} {
    set before(design,$corner,max) [format %.1f [worst_slack -max -scene $corner]]
    set before(design,$corner,min) [format %.1f [worst_slack -min -scene $corner]]
  }

  # Route the changed nets globally once the pins have moved
  # The routes come from the database, and the incremental mode reroutes only the nets that the edits touch.
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
}

# Rewire the spares
# Spares, their tie nets and the new nets are dont_touch, so that no later repair resizes or buffers them. The mark
# is lifted while the pins move, because the database refuses to reconnect a dont_touch cell.
set changed_nets {}
proc note_changed {net} {
  global changed_nets
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}
foreach name [lsort -dictionary [array names assigned]] {
  set spare $assigned($name)
  set new_name $gate_output($name)
  if {[$block findNet $new_name] ne "NULL"} {
    error "map_patch: net $new_name already exists"
  }
  set new_net($new_name) [odb::dbNet_create $block $new_name]
  note_changed $new_net($new_name)
}
foreach name [lsort -dictionary [array names assigned]] {
  set spare $assigned($name)
  if {[[$spare getMaster] getName] ne $gate_master($name)} {
    error "map_patch: $name needs $gate_master($name), and [$spare getName] is [[$spare getMaster] getName]"
  }
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      note_changed $tie
      set pin [[$iterm getMTerm] getName]
      set reference [lindex [lsearch -index 0 -inline $gate_inputs($name) $pin] 1]
      if {[string match net:* $reference]} {
        set net $input_net($name,$pin)
      } else {
        set net $new_net([string range $reference 4 end])
      }
      set tie_nets($tie) 1
      if {[info exists buffer_of($name,$pin)]} {
        set buffer $buffer_of($name,$pin)
        set buffered [odb::dbNet_create $block "eco_parity_buffer_[array size buffered_net]"]
        set buffered_net([$buffered getName]) $buffered
        $buffer setDoNotTouch 0
        set buffer_input [$buffer findITerm A]
        set buffer_tie [$buffer_input getNet]
        $buffer_tie setDoNotTouch 0
        $buffer_input disconnect
        $buffer_input connect $net
        [$buffer findITerm Y] connect $buffered
        $buffer setDoNotTouch 1
        set tie_nets($buffer_tie) 1
        note_changed $buffer_tie
        note_changed $net
        set net $buffered
      }
      $iterm connect $net
      note_changed $net
    }
  }
  [$spare findITerm Y] connect $new_net($gate_output($name))
  $spare setDoNotTouch 1
}
foreach tie [array names tie_nets] {
  $tie setDoNotTouch 1
}
foreach register $registers {
  lassign $register - name pin reference
  set iterm $register_pin($name)
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $new_net([string range $reference 4 end])
  note_changed $old_net
  if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] < 2} {
    error "map_patch: [$old_net getName] lost its last load at $name"
  }
}
foreach net [array names new_net] {
  $new_net($net) setDoNotTouch 1
}
foreach net [array names buffered_net] {
  $buffered_net($net) setDoNotTouch 1
  set new_net($net) $buffered_net($net)
}
note "rewired [expr {[array size assigned] + [array size buffer_of]}] spares, [llength $changed_nets] nets changed their pins"

# Report the spares used
set report_file [open $out_dir/assignment.txt w]
puts $report_file "# Written by eco/map_patch.tcl ($mode) on $database"
set longest {0 ""}
foreach name [lsort -dictionary [array names assigned]] {
  set spare $assigned($name)
  set pins {}
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins "[[$iterm getMTerm] getName]=[plain [[$iterm getNet] getName]]"
    }
  }
  puts $report_file "spare $name [$spare getName] $gate_kind($name) lane=$gate_lane($name) [join $pins]"
  lappend used($spare_cluster($spare)) $gate_kind($name)
  set cluster_lanes($spare_cluster($spare)) $gate_lane($name)
  set cluster_xy($spare_cluster($spare)) $spare_xy($spare)
}
foreach key [lsort -dictionary [array names buffer_of]] {
  lassign [split $key ,] name pin
  set spare $buffer_of($key)
  set pins {}
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend pins "[[$iterm getMTerm] getName]=[plain [[$iterm getNet] getName]]"
    }
  }
  puts $report_file "spare $name/$pin [$spare getName] buffer lane=$gate_lane($name) [join $pins]"
  lappend used($spare_cluster($spare)) buffer
  set cluster_lanes($spare_cluster($spare)) $gate_lane($name)
  set cluster_xy($spare_cluster($spare)) $spare_xy($spare)
}
close $report_file

# Measure the new nets
set net_file [open $out_dir/nets.txt w]
foreach name [lsort -dictionary [array names new_net]] {
  set length [box_length [net_box $new_net($name)]]
  puts $net_file [format "new %s %.2f um %d pins" $name $length [llength [$new_net($name) getITerms]]]
  if {$length > [lindex $longest 0]} {
    set longest [list $length $name]
  }
}
set grown {0 ""}
foreach name [array names copies] {
  foreach net $copies($name) {
    if {[lsearch -exact $changed_nets $net] < 0} continue
    set growth [expr {[box_length [net_box $net]] - [box_length $boxes($net)]}]
    puts $net_file [format "input %s %.2f um, grew %.2f um" [plain [$net getName]] [box_length [net_box $net]] $growth]
    if {$growth > [lindex $grown 0]} {
      set grown [list $growth [plain [$net getName]]]
    }
  }
}
close $net_file
note [format "longest new net %s, %.2f um of pin box (half perimeter)" [lindex $longest 1] [lindex $longest 0]]
note [format "largest growth of an input net %s, %.2f um" [lindex $grown 1] [lindex $grown 0]]

# Report the spares by cluster and their reach from the S1 registers
note "spares used by cluster"
foreach cluster [lsort -integer [array names used]] {
  set counts {}
  foreach kind [lsort -unique $used($cluster)] {
    lappend counts "$kind [llength [lsearch -all -exact $used($cluster) $kind]]"
    incr kind_total($kind) [llength [lsearch -all -exact $used($cluster) $kind]]
  }
  lassign $cluster_xy($cluster) x y
  note [format "  cluster %3d at (%.1f %.1f) lane %s: %s" $cluster $x $y $cluster_lanes($cluster) [join $counts ", "]]
}
note "spares used by kind: [join [lmap kind [lsort [array names kind_total]] {format "%s %d" $kind $kind_total($kind)}] ", "], in [array size used] clusters"
foreach register $registers {
  lassign $register - name pin reference
  regexp {g_lane\[(\d+)\]} $name -> lane
  lappend lane_pins($lane) [pin_xy $register_pin($name)]
  set spare $assigned($driver([string range $reference 4 end]))
  lappend lane_reach($lane) [distance [pin_xy $register_pin($name)] $spare_xy($spare)]
}
foreach lane [lsort [array names lane_pins]] {
  set box {}
  foreach xy $lane_pins($lane) {
    set box [box_add $box $xy]
  }
  set near 0
  set near_clusters {}
  foreach spare $all_spares(mux) {
    set closest ""
    foreach xy $lane_pins($lane) {
      set reach [distance $xy $spare_xy($spare)]
      if {$closest eq "" || $reach < $closest} {
        set closest $reach
      }
    }
    if {$closest <= 10.0} {
      incr near
      lappend near_clusters $spare_cluster($spare)
    }
  }
  lassign $box x0 y0 x1 y1
  note [format "lane %s S1 sample registers in (%.1f %.1f)-(%.1f %.1f): %d AND-OR spares in %d clusters within 10 um, farthest multiplexer %.1f um from its register" \
    $lane $x0 $y0 $x1 $y1 $near [llength [lsort -unique $near_clusters]] [tcl::mathfunc::max {*}$lane_reach($lane)]]
}

# Write the connectivity for the proof
# The database's own connections are written, because write_verilog names a buffered port's inner net after the port
# and leaves the port's own net undriven.
set file [open $out_dir/mapped_netlist.txt w]
puts $file "# Written by eco/map_patch.tcl ($mode) from $database"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $file "port [plain [$bterm getName]] [string tolower [$bterm getIoType]] [plain [$net getName]]"
  }
}
foreach inst [$block getInsts] {
  set line "inst [plain [$inst getName]] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      append line " [[$iterm getMTerm] getName]=[plain [[$iterm getNet] getName]]"
    }
  }
  puts $file $line
}
close $file
note "wrote $out_dir/mapped_netlist.txt"

# Time the changed paths after the patch
if {$timed} {
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
  estimate
  foreach corner {SS FF} {
    set after(design,$corner,max) [format %.1f [worst_slack -max -scene $corner]]
    set after(design,$corner,min) [format %.1f [worst_slack -min -scene $corner]]
  }
  set lines [list [format "%-14s %-6s %10s %10s %10s %10s %8s" group corner "setup" "setup" "hold" "hold" "failing"] \
    [format "%-14s %-6s %10s %10s %10s %10s %8s" "" "" before after before after after]]
  foreach key [concat [lsort [array names group_pins]] design] {
    foreach corner {SS FF} {
      set failing ""
      if {$key ne "design"} {
        set after($key,$corner,max) [worst $group_pins($key) max $corner]
        set after($key,$corner,min) [worst $group_pins($key) min $corner]
      }
      if {[string match endpoints,* $key]} {
        set failing 0
        foreach pin $group_pins($key) {
          set setup [worst $pin max $corner]
          set hold [worst $pin min $corner]
          if {$setup eq "none" || $hold eq "none" || $setup < 0 || $hold < 0} {
            incr failing
            set failing_pins([get_full_name $pin]) 1
          }
        }
        set failing "$failing/[llength $group_pins($key)]"
      }
      lappend lines [format "%-14s %-6s %10s %10s %10s %10s %8s" [string map {, " lane "} $key] $corner \
        $before($key,$corner,max) $after($key,$corner,max) $before($key,$corner,min) $after($key,$corner,min) $failing]
    }
  }
  note "changed paths, worst slack in ps ($parasitics parasitics), failing endpoints after"
  foreach line $lines {
    note "  $line"
  }

  # Show the worst patched paths
  set endpoints [concat {*}[lmap key [array names group_pins endpoints,*] {set group_pins($key)}]]
  report_checks -through $endpoints -path_delay max -scenes SS -format full -fields {slew cap fanout} -digits 1
  report_checks -through $endpoints -path_delay min -scenes FF -format full -fields {slew cap fanout} -digits 1

  # Check slew and capacitance on every changed net
  set faults 0
  set worst_fault {}
  foreach net $changed_nets {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net [get_nets [$net getName]]
    set text [sta::redirect_string_end]
    foreach {- pin limit value slack} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $text] {
      incr faults
      if {![llength $worst_fault] || $slack < [lindex $worst_fault 3]} {
        set worst_fault [list $pin $limit $value $slack]
      }
    }
  }
  note "verdict: [array size failing_pins] changed endpoints miss setup or hold, $faults slew or capacitance faults"
  if {$faults} {
    lassign $worst_fault pin limit value
    note [format "%d slew or capacitance faults on the %d changed nets, worst %s at %.1f against a limit of %.1f" \
      $faults [llength $changed_nets] $pin $value $limit]
  } else {
    note "no slew or capacitance fault on the [llength $changed_nets] changed nets"
  }
}

# Write the patched database and the nets to route
if {$mode eq "apply"} {
  set output $::env(MAP_OUTPUT)
  set list_file [open $out_dir/changed_nets.txt w]
  foreach net [lsort -dictionary [lmap net $changed_nets {$net getName}]] {
    puts $list_file $net
  }
  close $list_file
  write_db $output
  note "wrote $output and $out_dir/changed_nets.txt ([llength $changed_nets] nets)"
}

# Write the report
set file [open $out_dir/report.txt w]
puts $file "# Written by eco/map_patch.tcl ($mode) from $database"
puts $file [join $report_lines "\n"]
close $file
puts "map_patch: done in [expr {[clock seconds] - $start}] s, report in $out_dir/report.txt"
