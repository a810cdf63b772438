# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Name the cells of one cluster
# The gates are LVT like the lane datapath, since a metal-only change cannot swap Vt later. The flop keeps the
# design's RVT scan flop, so that the tree sees the same sink as everywhere else.
set spare_kinds {
  inverter INVx2_ASAP7_75t_L
  buffer BUFx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L
  mux_a AO22x1_ASAP7_75t_L
  mux_b AO22x1_ASAP7_75t_L
  xor XOR2x2_ASAP7_75t_L
  hold HB1xp67_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# Spend 1% of the standard-cell area
set spare_share 0.01
set spare_bin 10.8
set spare_tile 1.08
set spare_reach 10.0

# Sum the cluster's area
set cluster_width 0
foreach {kind master_name} [concat $spare_kinds [list tie $spare_tie]] {
  set spare_master($kind) [$db findMaster $master_name]
  if {$spare_master($kind) eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr cluster_width [$spare_master($kind) getWidth]
}
set row_height [$spare_master(tie) getHeight]
set cluster_area [expr {double($cluster_width) * $row_height / ($dbu * $dbu)}]

# Sum standard-cell area by bin and count cells by tile
set core [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set bin [expr {round($spare_bin * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($bin)))}]
set rows [expr {int(ceil([$core dy] / double($bin)))}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock] || [$inst_master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}] \
    [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin))}]]
  if {![info exists spare_bin_area($key)]} {
    set spare_bin_area($key) 0.0
    set spare_bin_x($key) 0.0
    set spare_bin_y($key) 0.0
  }
  set spare_bin_area($key) [expr {$spare_bin_area($key) + $area}]
  set spare_bin_x($key) [expr {$spare_bin_x($key) + $area * $x}]
  set spare_bin_y($key) [expr {$spare_bin_y($key) + $area * $y}]
  set cell_area [expr {$cell_area + $area}]
  incr spare_tile_cells([list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]])
}
set clusters [expr {max(1, round($spare_share * $cell_area / $cluster_area))}]
puts [format "spares: %d clusters of %.3f um2 for %.1f um2 of cells" $clusters $cluster_area $cell_area]

# Find each tie's feed nets
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: clk or scan_en has no net"
}

# Create one cluster at a place
# Its cells stand in one row from the left, and legalization later moves them into free sites nearby.
proc spare_cluster {name x y} {
  global block spare_master spare_kinds clock_net scan_enable kept

  # Create the tie and its net
  set tie [odb::dbInst_create $block $spare_master(tie) ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend kept $tie
  set left [expr {$x + [$spare_master(tie) getWidth]}]

  # Create the gates and the flop with every input tied low
  foreach {kind master_name} $spare_kinds {
    set inst [odb::dbInst_create $block $spare_master($kind) ${name}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $low }
      }
    }
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    if {$kind ne "flop"} {
      lappend kept $inst
    }
    set left [expr {$left + [$spare_master($kind) getWidth]}]
  }
  lappend kept $low
}

# List each bin's cell centroid as a place, with the tiles in reach
set places {}
set reach_tiles [expr {int(ceil($spare_reach * $dbu / $tile))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$row % 2 ? $columns - 1 - $step : $step}]
    set key [list $column $row]
    if {![info exists spare_bin_area($key)]} {
      continue
    }
    set x [expr {round($spare_bin_x($key) / $spare_bin_area($key))}]
    set y [expr {round($spare_bin_y($key) / $spare_bin_area($key))}]
    set tile_x [expr {($x - [$core xMin]) / $tile}]
    set tile_y [expr {($y - [$core yMin]) / $tile}]
    set tiles {}
    for {set i [expr {$tile_x - $reach_tiles}]} {$i <= $tile_x + $reach_tiles} {incr i} {
      for {set j [expr {$tile_y - $reach_tiles}]} {$j <= $tile_y + $reach_tiles} {incr j} {
        if {![info exists spare_tile_cells([list $i $j])]} {
          continue
        }
        set centre_x [expr {[$core xMin] + ($i + 0.5) * $tile}]
        set centre_y [expr {[$core yMin] + ($j + 0.5) * $tile}]
        if {hypot($centre_x - $x, $centre_y - $y) <= $spare_reach * $dbu} {
          lappend tiles [list $i $j]
        }
      }
    }
    lappend places [list $column $row $x $y $tiles]
  }
}
if {[llength $places] < $clusters} {
  error "spares: $clusters clusters for [llength $places] bins"
}

# Put each cluster where it brings the most cells within reach
# Cells already within reach of a cluster count no more, so dense areas get more clusters than open ones and few
# cells are left far from all. A tie goes to the bin first in serpentine order.
set placed 0
set kept {}
set report [open $build_dir/reports/spares.txt w]
while {$placed < $clusters} {
  set best -1
  set best_gain -1
  set index 0
  foreach place $places {
    if {![info exists spare_taken($index)]} {
      set gain 0
      foreach tile_key [lindex $place 4] {
        if {![info exists spare_covered($tile_key)]} {
          incr gain $spare_tile_cells($tile_key)
        }
      }
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
    }
    incr index
  }
  set spare_taken($best) 1
  lassign [lindex $places $best] column row x y tiles
  foreach tile_key $tiles {
    set spare_covered($tile_key) 1
  }

  # Center the cluster on the bin's cells
  set x [expr {$x - $cluster_width / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $cluster_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  spare_cluster spare_$placed $x $y
  puts $report [format "cluster %d bin %d %d at %.3f %.3f, %d cells more within reach" $placed $column $row \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $best_gain]
  incr placed
}

# Add clusters at each lane's link-word registers
# A change to the handling of a link word lands at the lane's S1 sample, pedestal, channel and parity registers, which
# stand at the west edge where the density share leaves one cluster or two within 15 um, while the first change
# request alone needs ten AO22 a lane there. Each lane's link-word flops are split into groups around the points
# where they gather (k-means), and each group gets a cluster at its centre.
set density_clusters $placed
set lane_clusters 6
set stage_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.s1_(raw|pedestal|channel|crossing|valid|parity_error)} \
      [$inst getName] -> lane] \
      && [string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend stage_flops $lane [list $x $y]
  }
}
if {[dict size $stage_flops] == 0} {
  error "spares: no link-word flops found"
}
dict for {lane places} $stage_flops {

  # Seed the groups by height, then move each centre to the mean of its nearest flops
  set places [lsort -integer -index 1 $places]
  set count [llength $places]
  set centres {}
  for {set group 0} {$group < $lane_clusters} {incr group} {
    lappend centres [lindex $places [expr {(2 * $group + 1) * $count / (2 * $lane_clusters)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    array unset spare_group
    foreach place $places {
      set best 0
      set best_distance Inf
      for {set group 0} {$group < $lane_clusters} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {hypot([lindex $place 0] - $cx, [lindex $place 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lappend spare_group($best) $place
    }
    set moved {}
    for {set group 0} {$group < $lane_clusters} {incr group} {
      if {![info exists spare_group($group)]} {
        lappend moved [lindex $centres $group]
        continue
      }
      set sx 0
      set sy 0
      foreach place $spare_group($group) {
        incr sx [lindex $place 0]
        incr sy [lindex $place 1]
      }
      lappend moved [list [expr {$sx / [llength $spare_group($group)]}] [expr {$sy / [llength $spare_group($group)]}]]
    }
    set centres $moved
  }

  # Create a cluster at each centre
  foreach centre $centres {
    lassign $centre x y
    set x [expr {$x - $cluster_width / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $cluster_width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    spare_cluster spare_$placed $x $y
    puts $report [format "cluster %d lane %d link word at %.3f %.3f" $placed $lane \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr placed
  }
}
close $report

# Connect supplies, then keep the spares from repair
# The tree builder refuses a dont_touch sink, so the flops stay free. global_connect skips dont_touch cells, so it
# runs first.
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}

# Record the cluster count for the floorplan check
odb::dbIntProperty_create $block spare_clusters $placed
odb::dbIntProperty_create $block spare_density_clusters $density_clusters
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the cell area" $placed \
  [expr {$placed * ([llength $spare_kinds] / 2 + 1)}] [expr {$placed * $cluster_area}] \
  [expr {100.0 * $placed * $cluster_area / $cell_area}]]
if {$placed != $clusters + [dict size $stage_flops] * $lane_clusters} {
  error "spares: placed $placed clusters, not $clusters by density and $lane_clusters at each lane's link word"
}
