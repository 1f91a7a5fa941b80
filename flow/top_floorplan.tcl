# Top floorplan: outline from the tile row, partitions, scan flops, pins,
# rows and taps
source $::env(FLOW_ROOT)/flow/top_views.tcl
source $root/flow/top_pins.tcl

read_top_physical_views
read_top_timing_views
read_verilog $out/1_synth.v
link_design $design
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# partitions by master, in name order
foreach partition $partitions {
  set instances($partition) {}
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[info exists instances($master_name)]} {
    lappend instances($master_name) [$inst getName]
  }
}
foreach partition $partitions {
  set instances($partition) [lsort -dictionary $instances($partition)]
}
set tiles $instances(bgs_tile)
set units $instances(bgs_splat_slice)
if {[llength $tiles] != 4 || [llength $units] != 1} {
  error "expected four bgs_tile and one bgs_splat_slice, found $tiles and $units"
}
set tile_master [$db findMaster bgs_tile]
set unit_master [$db findMaster bgs_splat_slice]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set unit_width [um [$unit_master getWidth]]
set unit_height [um [$unit_master getHeight]]

# Partition origins stay on the 48 nm grid of M4 and M5, so that their
# pins land on the top's tracks. Steps are rounded down, which keeps every
# channel at or under its 12 um.
set grid 0.048
proc on_grid {value} {
  return [expr {floor($value / $::grid + 1e-6) * $::grid}]
}
set tile_step [on_grid [expr {$tile_width + $partition_channel}]]
set unit_gap [on_grid $partition_channel]

# Outline, frozen with the RTL. The tile row with its side margins must
# fit in the core, in whole rows and sites.
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $die_margin}]
set row_width [expr {3 * $tile_step + $tile_width}]
if {$row_width + 2 * $side_margin > $core_width + 1e-6} {
  error "tile row of $row_width um and its margins do not fit a core $core_width um wide"
}
set sites [expr {int(round($core_width / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $die_margin) / $row_height))}]
if {abs($sites * $site_width - $core_width) > 1e-6 || abs($rows * $row_height + 2 * $die_margin - $die_height) > 1e-6} {
  error "core of the die $die_width x $die_height um is not whole sites and rows"
}
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_width - $die_margin}] [expr {$die_height - $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals on M2 to M7, over the partitions on M6 and M7
set tech [$db getTech]
lassign [split $signal_layers -] bottom_layer top_signal_layer
$block setMinRoutingLayer [[$tech findLayer $bottom_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Scan flops, as in the partitions, except the synchronizers' first stages
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[1-3])(_ASAP7_75t_.*)$} $name -> base tail]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan_twin($base)$tail] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

# Partitions. The tiles stand in x order along the south edge, centred, and
# the unit stands over the middle of the row. Every one keeps R0: the edge
# ports of neighbouring tiles already face each other, and the update and
# refill ports of tiles and unit face each other across the 12 um gap.
set core [$block getCoreArea]
set lx [um [$core xMin]]
set ly [um [$core yMin]]
set ux [um [$core xMax]]
set uy [um [$core yMax]]
set row_x [on_grid [expr {($lx + $ux - $row_width) / 2}]]
set row_y [on_grid [expr {$ly + $side_margin}]]

set placements {}
foreach name $tiles index {0 1 2 3} {
  lappend placements $name [expr {$row_x + $index * $tile_step}] $row_y
}
set unit_x [on_grid [expr {$row_x + ($row_width - $unit_width) / 2}]]
set unit_y [expr {$row_y + $tile_height + $unit_gap}]
lappend placements [lindex $units 0] $unit_x $unit_y

foreach {name x y} $placements {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "partition %-16s R0 %9.3f %9.3f %9.3f %9.3f" $name \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Channels as placed, which the snap of place_macro may have changed
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set west [[$block findInst [lindex $tiles $index]] getBBox]
  set east [[$block findInst [lindex $tiles [expr {$index + 1}]]] getBBox]
  lappend channels [um [expr {[$east xMin] - [$west xMax]}]]
}
set unit_box [[$block findInst [lindex $units 0]] getBBox]
set tile_box [[$block findInst [lindex $tiles 0]] getBBox]
set unit_channel [um [expr {[$unit_box yMin] - [$tile_box yMax]}]]
foreach width [concat $channels [list $unit_channel]] {
  if {$width > $partition_channel + 1e-6} {
    error "partition channel of $width um, over the limit of $partition_channel um"
  }
}

place_top_pins

# Rows and taps. Rows are cut around the partitions with the halo, and the
# slivers in the tile channels and beside the row, under 14 um, go.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 14

# supplies, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# report
set own_area 0.0
set tap_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set own_area [expr {$own_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set core_box_area [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open $out/2_floorplan.rpt w]
puts $report [format "die             %.3f x %.3f um (width over height %.4f)" \
  $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core            %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
foreach {name x y} $placements {
  set box [[$block findInst $name] getBBox]
  puts $report [format "%-15s R0 at %.3f %.3f, up to %.3f %.3f" $name \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report [format "tile channels   %s um, unit over the row %.3f um" \
  [join [lmap width $channels {format %.3f $width}] " "] $unit_channel]
puts $report [format "own cells       %.1f um2 (scan flops %d), taps %.1f um2" $own_area $scan_flops $tap_area]
puts $report [format "rows            %.1f um2 outside the partitions" $row_area]
puts $report [format "utilization     %.2f %% of the rows (own cells and taps), %.2f %% of the core with partitions" \
  [expr {100 * ($own_area + $tap_area) / $row_area}] \
  [expr {100 * ($own_area + $tap_area + $partition_area) / $core_box_area}]]
close $report
puts [exec cat $out/2_floorplan.rpt]

write_db $out/2_floorplan.odb
