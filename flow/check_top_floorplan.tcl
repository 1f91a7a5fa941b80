# Floorplan targets of the top and of the partitions placed in it
source $::env(FLOW_ROOT)/flow/top_views.tcl
source $root/flow/pins.tcl
source $root/flow/wire_layers.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
  } else {
    set more [expr {[llength $faults] > 10 ? " and [expr {[llength $faults] - 10}] more" : ""}]
    puts "FAIL $name: [join [lrange $faults 0 9] {; }]$more"
    incr ::failures
  }
}

# Shape tolerance. Heights come in whole rows and widths in whole sites.
# With the height rounded to the nearest row and the width taken from the
# area, a width of R times the height is missed by up to R rows, and the
# site grid adds half a site (R is width over height).
proc shape_fault {name width height ratio} {
  set allowed [expr {$ratio * $::row_height + $::site_width / 2}]
  set off [expr {$width - $ratio * $height}]
  if {abs($off) > $allowed + 1e-6} {
    return [format "%s %.3f x %.3f um is %.4f:1, off %g:1 by %.3f um of width (%.3f allowed)" \
      $name $width $height [expr {$width / $height}] $ratio $off $allowed]
  }
  return ""
}

# outline
set faults {}
set fault [shape_fault die [um [$die dx]] [um [$die dy]] 2.0]
if {$fault ne ""} {
  lappend faults $fault
}
lassign $die_size frozen_width frozen_height
if {abs([um [$die dx]] - $frozen_width) > 0.001 || abs([um [$die dy]] - $frozen_height) > 0.001} {
  lappend faults [format "die %.3f x %.3f um, not the frozen %.3f x %.3f" [um [$die dx]] [um [$die dy]] \
    $frozen_width $frozen_height]
}
result outline $faults [format "die %.3f x %.3f um, width over height %.4f (2 +- %.4f), core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] \
  [expr {(2 * $row_height + $site_width / 2) / [um [$die dy]]}] [um [$core dx]] [um [$core dy]]]

# Partitions: count and shape as placed, and the die of each one's own
# floorplan, which its abstract must match
set shapes {bgs_tile {4 1.0} bgs_splat_slice {1 2.0}}
set faults {}
set details {}
array set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend instances([[$inst getMaster] getName]) $inst
  }
}
foreach partition [lsort [array names instances]] {
  if {![dict exists $shapes $partition]} {
    lappend faults "[llength $instances($partition)] instances of $partition, which is no partition"
  }
}
foreach {partition shape} $shapes {
  lassign $shape count ratio
  if {![info exists instances($partition)]} {
    set instances($partition) {}
  }
  if {[llength $instances($partition)] != $count} {
    lappend faults "[llength $instances($partition)] instances of $partition, not $count"
  }
  foreach inst $instances($partition) {
    set box [$inst getBBox]
    set fault [shape_fault [$inst getName] [um [$box getDX]] [um [$box getDY]] $ratio]
    if {$fault ne ""} {
      lappend faults $fault
    }
  }

  if {[llength $instances($partition)] == 0} {
    continue
  }

  set floorplan_file [file dirname $view_dir($partition)]/2_floorplan.odb
  set floorplan_db($partition) [odb::dbDatabase_create]
  odb::read_db $floorplan_db($partition) $floorplan_file
  set own_die [[[$floorplan_db($partition) getChip] getBlock] getDieArea]
  set master [[ord::get_db] findMaster $partition]
  set fault [shape_fault "$partition die" [um [$own_die dx]] [um [$own_die dy]] $ratio]
  if {$fault ne ""} {
    lappend faults $fault
  }
  if {[$own_die dx] != [$master getWidth] || [$own_die dy] != [$master getHeight]} {
    lappend faults [format "%s abstract %.3f x %.3f um, own die %.3f x %.3f um in %s" $partition \
      [um [$master getWidth]] [um [$master getHeight]] [um [$own_die dx]] [um [$own_die dy]] $floorplan_file]
  }
  lappend details [format "%d %s %.3f x %.3f um (%.4f:1)" [llength $instances($partition)] $partition \
    [um [$own_die dx]] [um [$own_die dy]] [expr {double([$own_die dx]) / [$own_die dy]}]]
}
result partitions $faults "[join $details {, }], placed and own die alike"

# Starting utilization of each partition: cells and macros over the core
# of its own floorplan database
set faults {}
set details {}
foreach partition [dict keys $shapes] {
  if {![info exists floorplan_db($partition)]} {
    lappend faults "$partition is not placed, so its floorplan database is not read"
    continue
  }
  set own_block [[$floorplan_db($partition) getChip] getBlock]
  set area 0.0
  foreach inst [$own_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set own_core [$own_block getCoreArea]
  set utilization [expr {100 * $area / ([$own_core dx] * double([$own_core dy]))}]
  if {abs($utilization - 52) > 1.0} {
    lappend faults [format "%s %.2f %%, off 52 %% by more than 1" $partition $utilization]
  }
  lappend details [format "%s %.2f %%" $partition $utilization]
}
result utilization $faults "[join $details {, }] at the floorplan (52 +- 1 %)"

# Channels. Each partition is paired with its nearest neighbour to the east
# and to the north whose outline it faces, and every partition must face
# at least one other.
set partitions {}
foreach partition [dict keys $shapes] {
  lappend partitions {*}$instances($partition)
}
set faults {}
set widths {}
array set faced {}
foreach first $partitions {
  set a [$first getBBox]
  set nearest(east) {}
  set nearest(north) {}
  foreach second $partitions {
    if {$second eq $first} {
      continue
    }
    set b [$second getBBox]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$x_overlap > 0 && $y_overlap > 0} {
      lappend faults "[$first getName] overlaps [$second getName]"
      continue
    }
    if {$y_overlap > 0 && [$b xMin] >= [$a xMax]} {
      set gap [expr {[$b xMin] - [$a xMax]}]
      if {$nearest(east) eq "" || $gap < [lindex $nearest(east) 1]} {
        set nearest(east) [list $second $gap]
      }
    }
    if {$x_overlap > 0 && [$b yMin] >= [$a yMax]} {
      set gap [expr {[$b yMin] - [$a yMax]}]
      if {$nearest(north) eq "" || $gap < [lindex $nearest(north) 1]} {
        set nearest(north) [list $second $gap]
      }
    }
  }
  foreach direction {east north} {
    if {$nearest($direction) eq ""} {
      continue
    }
    lassign $nearest($direction) second gap
    set faced([$first getName]) 1
    set faced([$second getName]) 1
    set name "[$first getName]-[$second getName]"
    if {[um $gap] > 12.0 + 1e-6} {
      lappend faults [format "%s %.3f um wide, over 12 um" $name [um $gap]]
    }
    lappend widths [format "%s %.3f" $name [um $gap]]
  }
}
foreach inst $partitions {
  if {![info exists faced([$inst getName])]} {
    lappend faults "[$inst getName] faces no other partition"
  }
}
result channels $faults "[join $widths {, }] um (at most 12)"

# Pins. The sides are those of the interface document, and the spans those
# of the settings.
set sides {
  north {core_clk core_rst_n fabric_clk hresetn hsel haddr* htrans* hwrite hsize* hburst*
         hprot* hwdata* hready hrdata* hreadyout hresp irq}
  west {splat_*}
  east {slice_*}
  south {scan_*}
}
foreach {edge patterns} $sides {
  foreach name [pin_group_ports $block $patterns] {
    if {![info exists side_of($name)]} {
      set side_of($name) $edge
    }
  }
}
foreach group $pin_groups {
  foreach name [pin_group_ports $block [lindex $group 3]] {
    if {![info exists group_of($name)]} {
      set group_of($name) [lrange $group 0 2]
    }
  }
}
set faults {}
array set on_side {north 0 south 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![info exists side_of($name)]} {
    lappend faults "$name belongs to no interface"
    continue
  }
  set side $side_of($name)
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set touches(north) [expr {[$box yMax] >= [$die yMax]}]
  set touches(south) [expr {[$box yMin] <= [$die yMin]}]
  set touches(west) [expr {[$box xMin] <= [$die xMin]}]
  set touches(east) [expr {[$box xMax] >= [$die xMax]}]
  if {!$touches($side)} {
    lappend faults "$name is not on the $side edge"
    continue
  }
  incr on_side($side)

  if {![info exists group_of($name)]} {
    lappend faults "$name is in no pin group of the settings"
    continue
  }
  lassign $group_of($name) edge from to
  if {$side in {north south}} {
    set position [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
  } else {
    set position [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / [$die dy]}]
  }
  if {$edge ne $side} {
    lappend faults "$name is set to the $edge edge"
  } elseif {$position < $from - 0.001 || $position > $to + 0.001} {
    lappend faults [format "%s at %.3f of the %s edge, outside %.2f to %.2f" $name $position $side $from $to]
  }
}
result pins $faults [format "north %d, west %d, east %d, south %d ports on their edges and spans" \
  $on_side(north) $on_side(west) $on_side(east) $on_side(south)]

# Layers. Top signals use M2 to M7, from the routed wires when there are
# any and from the settings otherwise, supply goes up to M9, and the
# partitions keep their pins and blockages on M5 at most.
set bottom_level [[$tech findLayer M2] getRoutingLevel]
set top_level [[$tech findLayer M7] getRoutingLevel]
set supply_level [[$tech findLayer M9] getRoutingLevel]
set partition_level [[$tech findLayer M5] getRoutingLevel]
set faults {}
lassign [wire_layers $block $bottom_level $top_level] routed used wire_faults
if {$routed > 0} {
  lappend faults {*}$wire_faults
  set detail "$routed routed signal nets on [join $used {, }]"
} else {
  if {$signal_layers ne "M2-M7" || $top_layer ne "M7"} {
    lappend faults "settings give signal layers $signal_layers, top layer $top_layer"
  }
  if {[$block getMinRoutingLayer] != $bottom_level || [$block getMaxRoutingLayer] != $top_level} {
    lappend faults "the database routes levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
  }
  set detail "not routed, signals set to $signal_layers"
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} {
        lappend faults "[$net getName] strap on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
foreach partition [dict keys $shapes] {
  set master [[ord::get_db] findMaster $partition]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set above {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $partition_level} {
      lappend above [$layer getName]
    }
  }
  if {[llength $above] > 0} {
    lappend faults "$partition abstract has shapes on [join [lsort -unique $above] {, }]"
  }
}
result layers $faults "$detail, signal pins on M7 and supply on M9 at most, partitions on M5 at most"

if {$failures > 0} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS every check"
