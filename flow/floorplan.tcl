# Floorplan: outline, scan flops, macros, pins, rows and taps
source $::env(FLOW_ROOT)/flow/views.tcl

read_physical_views
read_timing_views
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

# Outline. The die is the one frozen with the RTL, so that a later change
# to the logic can't move it. The core takes what the margins leave, in
# whole rows and sites, centred on the die.
lassign $die_size die_width die_height
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set margin_y [expr {round(($die_height - $core_height) / 2 / $row_height * 2) * $row_height / 2}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signal routing stays within the partition's layers, recorded in the
# database for every later stage.
set tech [$db getTech]
lassign [split $signal_layers -] bottom_layer top_signal_layer
$block setMinRoutingLayer [[$tech findLayer $bottom_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Scan flops. SE goes to scan_en. SI also waits on scan_en until the
# chains are stitched after global placement, which avoids a tie net
# that would pull every flop towards one cell.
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
  # The twin has more pins than swapMaster accepts, so the flop is
  # created afresh under its own name.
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

# Macros by slot
set core [$block getCoreArea]
set lx [um [$core xMin]]
set ly [um [$core yMin]]
set ux [um [$core xMax]]
set uy [um [$core yMax]]
set cx [expr {($lx + $ux) / 2}]
set cy [expr {($ly + $uy) / 2}]

foreach {master_name slots} $macro_slots {
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend instances [$inst getName]
    }
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] != [llength $slots]} {
    error "$master_name: [llength $instances] instances for [llength $slots] slots"
  }
  set master [$db findMaster $master_name]
  set w [um [$master getWidth]]
  set h [um [$master getHeight]]
  foreach name $instances slot $slots {
    lassign $slot x_expr y_expr orientation
    set x [expr [subst $x_expr]]
    set y [expr [subst $y_expr]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation

    # The snap that puts the pins on M4 tracks can push a flush macro a
    # fraction of a pitch out of the core: step it back by one pitch.
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set step [expr {round($m4_pitch * $dbu)}]
    if {[$box yMax] > [$core yMax]} {
      set step [expr {-$step}]
    } elseif {[$box yMin] >= [$core yMin]} {
      set step 0
    }
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation $origin_x [expr {$origin_y + $step}]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %8.3f %8.3f %8.3f %8.3f" $name $orientation \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# pins within their groups, refined again after global placement
source $root/flow/pins.tcl
place_level_pins

# Rows and taps. Rows are cut around the macros with the halo, and a
# row shorter than 14 um would get no tap, so such slivers are removed.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Region of the late normalizer change. A partial blockage keeps its density
# low, and a region over the same box holds the output register in it
# during global placement.
if {[info exists eco_box]} {
  lassign $eco_box fx1 fy1 fx2 fy2
  set eco_x1 [expr {$lx + $fx1 * ($ux - $lx)}]
  set eco_y1 [expr {$ly + $fy1 * ($uy - $ly)}]
  set eco_x2 [expr {$lx + $fx2 * ($ux - $lx)}]
  set eco_y2 [expr {$ly + $fy2 * ($uy - $ly)}]
  create_blockage -region [list $eco_x1 $eco_y1 $eco_x2 $eco_y2] -max_density $eco_max_density

  set region [odb::dbRegion_create $block eco_normalize]
  odb::dbBox_create $region [expr {round($eco_x1 * $dbu)}] [expr {round($eco_y1 * $dbu)}] \
    [expr {round($eco_x2 * $dbu)}] [expr {round($eco_y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region eco_normalize]
  set held 0
  foreach inst [$block getInsts] {
    foreach pattern $eco_register {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr held
        break
      }
    }
  }
  if {$held == 0} {
    error "no instance matches the normalizer output register $eco_register"
  }
  puts [format "eco region %.2f %.2f %.2f %.2f, %d register bits" $eco_x1 $eco_y1 $eco_x2 $eco_y2 $held]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# report
set std_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set core_box_area [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open $out/2_floorplan.rpt w]
puts $report [format "core            %.3f x %.3f um (die %.3f x %.3f)" \
  [um [$core dx]] [um [$core dy]] $die_width $die_height]
puts $report [format "cell area       %.1f um2 (scan flops %d)" $std_area $scan_flops]
puts $report [format "macro area      %.1f um2" $macro_area]
puts $report [format "tap area        %.1f um2" $tap_area]
puts $report [format "utilization     %.2f %% (cells and macros), %.2f %% with taps" \
  [expr {100 * ($std_area + $macro_area) / $core_box_area}] \
  [expr {100 * ($std_area + $macro_area + $tap_area) / $core_box_area}]]
close $report
puts [exec cat $out/2_floorplan.rpt]

write_db $out/2_floorplan.odb
