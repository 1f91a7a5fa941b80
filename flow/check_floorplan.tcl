# Floorplan and scan targets, held against a placed database and the settings
source $::env(FLOW_ROOT)/flow/views.tcl
source $root/flow/checks.tcl
source $root/flow/pins.tcl
source $root/flow/wire_layers.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {name faults detail} {
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: [join [lrange $faults 0 9] {; }]"
    incr ::failures
  }
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set macros {}
  foreach name [lsort -dictionary $names] {
    lappend macros [$block findInst $name]
  }
  return $macros
}

# utilization at the floorplan, from the floorplan database beside this one
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [file dirname $::env(FLOW_DB)]/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set tap_area 0.0
foreach inst [$floorplan_block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area_of $inst]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $inst]}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set utilization [expr {100 * $cell_area / $core_area}]
set with_taps [expr {100 * ($cell_area + $tap_area) / $core_area}]
puts [format "utilization %.2f %% cells and macros, %.2f %% with taps, at the floorplan, against the %.0f %% start" \
  $utilization $with_taps [expr {100 * $core_utilization}]]

# outline: the die frozen with the RTL, which the top places
lassign $die_size frozen_width frozen_height
set faults {}
if {abs([um [$die dx]] - $frozen_width) > 0.001 || abs([um [$die dy]] - $frozen_height) > 0.001} {
  lappend faults [format "die %.3f x %.3f um, not the frozen %.3f x %.3f" [um [$die dx]] [um [$die dy]] \
    $frozen_width $frozen_height]
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
  lappend faults "core outside the die"
}
result outline $faults [format "die %.3f x %.3f um, %.1f um2" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}]]

# macros: count, orientation, inside the core, apart
set faults {}
foreach {master_name slots} $macro_slots {
  set count [llength [macros_of $block $master_name]]
  if {$count != [llength $slots]} {
    lappend faults "$count $master_name for [llength $slots] slots"
  }
}
if {[catch {check_level_macros} message]} {
  lappend faults $message
}
result macros $faults "every macro fixed in R0, MX, MY or R180, inside the core and apart"

# Halos: no cell and no row within a macro's halo, and no row shorter than
# the 14 um that gets a tap.
set halo [expr {round($macro_halo * $dbu)}]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $boxes {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend faults "[$inst getName] in the halo of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < 14 * $dbu} {
    lappend faults "row [$row getName] is [um [$box dx]] um long"
  }
  foreach keepout $boxes {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend faults "row [$row getName] in the halo of $name"
    }
  }
}
result halos $faults "no cell or row within $macro_halo um of a macro, no row under 14 um"

# Channels between facing pin edges, wide enough for their signals. The
# pins sit on the master's west edge, which R0 and MX keep on the west.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [list [$box xMin] west]
  }
  return [list [$box xMax] east]
}
set faults {}
set widths {}
foreach channel $macro_channels {
  lassign $channel name first second
  set west [lindex [macros_of $block [lindex $first 0]] [lindex $first 1]]
  set east [lindex [macros_of $block [lindex $second 0]] [lindex $second 1]]
  lassign [pin_edge $west] west_x west_side
  lassign [pin_edge $east] east_x east_side
  if {$west_side ne "east" || $east_side ne "west"} {
    lappend faults "$name: the pin edges do not face each other"
    continue
  }
  set signals 0
  foreach inst [list $west $east] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
  }
  set width [um [expr {$east_x - $west_x}]]
  set needed [expr {$signals * $channel_um_per_signal}]
  if {$width < $needed} {
    lappend faults [format "%s: %.2f um for %d signals, %.2f um needed" $name $width $signals $needed]
  }
  lappend widths [format "%s %.1f um (%.1f for %d signals)" $name $width $needed $signals]
}
result channels $faults [join $widths ", "]

# ECO region: the blockage as set, the spares inside it, the register beside it
set faults {}
set detail "none set"
if {[info exists eco_box]} {
  lassign $eco_box fx1 fy1 fx2 fy2
  set expected [list [expr {[$core xMin] + $fx1 * [$core dx]}] [expr {[$core yMin] + $fy1 * [$core dy]}] \
    [expr {[$core xMin] + $fx2 * [$core dx]}] [expr {[$core yMin] + $fy2 * [$core dy]}]]
  set found ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set matches 1
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] value $expected {
      if {abs($edge - $value) > $dbu} {
        set matches 0
      }
    }
    if {$matches && abs([$blockage getMaxDensity] - $eco_max_density) < 0.5} {
      set found $box
    }
  }
  if {$found eq ""} {
    lappend faults "no blockage of $eco_max_density % at the ECO box"
  } else {
    set margin [expr {5 * $dbu}]
    set spares 0
    set registers 0
    set used 0.0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set inside [expr {[$box xMin] >= [$found xMin] && [$box xMax] <= [$found xMax]
        && [$box yMin] >= [$found yMin] && [$box yMax] <= [$found yMax]}]
      if {$inside && ![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set used [expr {$used + [area_of $inst]}]
      }
      if {[string match spare_* [$inst getName]]} {
        incr spares
        if {!$inside} {
          lappend faults "[$inst getName] outside the ECO box"
        }
      }
      foreach pattern $eco_register {
        if {[string match $pattern [$inst getName]]} {
          incr registers
          if {[$box xMax] < [$found xMin] - $margin || [$box xMin] > [$found xMax] + $margin
              || [$box yMax] < [$found yMin] - $margin || [$box yMin] > [$found yMax] + $margin} {
            lappend faults "[$inst getName] more than 5 um from the ECO box"
          }
        }
      }
    }
    set expected_spares 0
    foreach {cell count} $eco_spares {
      incr expected_spares $count
    }
    if {$spares < $expected_spares} {
      lappend faults "$spares spare gates, $expected_spares set"
    }
    if {$registers == 0} {
      lappend faults "no register matches $eco_register"
    }
    set density [expr {100 * $used / ([um [$found getDX]] * [um [$found getDY]])}]
    if {$density > $eco_max_density} {
      lappend faults [format "cells other than fill and taps take %.1f %% of the ECO box, limit %d %%" \
        $density $eco_max_density]
    }
    set detail [format "%.1f x %.1f um at %.1f %% density (limit %d %%), %d spares, %d register bits beside it" \
      [um [$found getDX]] [um [$found getDY]] $density $eco_max_density $spares $registers]
  }
}
result eco_region $faults $detail

# pins: every port in its group's span of its edge, and none in front of a macro
set faults {}
set checked 0
foreach group $pin_groups {
  lassign $group edge from to patterns
  foreach name [pin_group_ports $block $patterns] {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on(north) [expr {[$box yMax] >= [$die yMax]}]
    set on(south) [expr {[$box yMin] <= [$die yMin]}]
    set on(west) [expr {[$box xMin] <= [$die xMin]}]
    set on(east) [expr {[$box xMax] >= [$die xMax]}]
    if {!$on($edge)} {
      lappend faults "$name is not on the $edge edge"
      continue
    }
    if {$edge in {north south}} {
      set position [expr {double($x - [$die xMin]) / [$die dx]}]
      set along $x
    } else {
      set position [expr {double($y - [$die yMin]) / [$die dy]}]
      set along $y
    }
    if {$position < $from - 0.001 || $position > $to + 0.001} {
      lappend faults [format "%s at %.3f of the %s edge, outside %.2f to %.2f" $name $position $edge $from $to]
    }
    foreach keepout $boxes {
      lassign $keepout macro x1 y1 x2 y2
      if {$edge in {north south}} {
        set low $x1
        set high $x2
        set near [expr {$edge eq "north" ? [$core yMax] - $y2 : $y1 - [$core yMin]}]
      } else {
        set low $y1
        set high $y2
        set near [expr {$edge eq "east" ? [$core xMax] - $x2 : $x1 - [$core xMin]}]
      }
      if {$near < $halo && $along > $low && $along < $high} {
        lappend faults "$name in front of $macro"
      }
    }
    incr checked
  }
}
result pins $faults "$checked ports on their edges and spans, none in front of a macro"

# Scan chains, traced through buffers and inverters from each scan input to
# its scan output. Every scan flop must be on exactly one chain.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# the nets that a net reaches through repeaters alone
proc repeated_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [next_loads $current] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set faults {}
set lengths {}
array set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {1} {
    set reached [repeated_nets $net]
    set next {}
    foreach candidate $reached {
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq [$scan_out getName]} {
          set ended 1
        }
      }
      foreach iterm [next_loads $candidate] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[info exists on_chain([$flop getName])]} {
      lappend faults "[$flop getName] reached twice"
      break
    }
    set on_chain([$flop getName]) $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended} {
    lappend faults "chain $chain breaks after $length flops"
  }
  lappend lengths $length
}
set scan_enable_nets [repeated_nets [[$block findBTerm scan_en] getNet]]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  if {![info exists on_chain([$inst getName])]} {
    lappend faults "[$inst getName] is on no chain"
  }
  if {[lsearch -exact $scan_enable_nets [[$inst findITerm SE] getNet]] < 0} {
    lappend faults "[$inst getName] SE is not on scan_en"
  }
}
if {[llength $lengths] == $scan_chains
    && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chains unbalanced: $lengths"
}
result scan $faults "$scan_chains chains of $lengths flops, all $flops scan flops on them and on scan_en"

# Routing layers: the routed signal wires on the settings' layers, or before
# routing the layers set in the settings and the database, ending at M5.
# No pin or supply shape may lie above M5.
set tech [[ord::get_db] getTech]
set top_level [$tech findLayer $top_layer]
lassign [split $signal_layers -] bottom_name top_name
set bottom_level [[$tech findLayer $bottom_name] getRoutingLevel]
set faults {}
if {$top_name ne $top_layer} {
  lappend faults "signal layers $signal_layers do not end at $top_layer"
}
lassign [wire_layers $block $bottom_level [$top_level getRoutingLevel]] routed used wire_faults
if {$routed > 0} {
  lappend faults {*}$wire_faults
  set detail "$routed routed signal nets on [join $used {, }]"
} else {
  if {[$block getMinRoutingLayer] != $bottom_level || [$block getMaxRoutingLayer] != [$top_level getRoutingLevel]} {
    lappend faults "the database routes levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
  }
  set detail "signals set to $signal_layers"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend faults "[$net getName] strap on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}
result layers $faults "$detail, pins and supply on $top_layer at most"

if {$failures > 0} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS every check"
