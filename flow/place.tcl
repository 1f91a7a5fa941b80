# Placement: global placement, scan chains, repair at SS, legalization
source $::env(FLOW_ROOT)/flow/views.tcl
source $root/flow/pins.tcl
source $root/flow/checks.tcl

read_db $out/3_pdn.odb
read_timing_views
set_flow_derates
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stop_after_global [expr {[info exists ::env(FLOW_STOP)] && $::env(FLOW_STOP) eq "global"}]
set start_time [clock seconds]

# Synthesis buffers go, and repair rebuilds them from the placement.
remove_buffers
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_lo_cell/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_hi_cell/H] 0]

# global placement, first without the pins, then with pins refined
global_placement -skip_io -density $place_density
place_level_pins
global_placement -timing_driven -routability_driven -density $place_density

# The region and the partial blockage only shape global placement. The
# legalizer takes a region as a fence and a partial blockage as a hard one,
# which would empty the ECO region, so the region goes and the blockage is
# kept as a soft one.
set eco_region [$block findRegion eco_normalize]
if {$eco_region ne "NULL"} {
  set eco_box [lindex [$eco_region getBoundaries] 0]
  set eco_box [list [$eco_box xMin] [$eco_box yMin] [$eco_box xMax] [$eco_box yMax]]
  foreach group [$eco_region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $eco_region
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# Scan chains by location. Each chain takes half of the flops, split at the
# median x, and runs north up the western part of its half and back south
# down the eastern part, so that it starts and ends near the south edge.
# SDFH has only QN, so every stage inverts the shifted data.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 1 $flops]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [chain_order [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  $scan_out disconnect
  $scan_out connect $net
  lappend chain_lengths [llength $members]
}
puts "scan chains: $chain_lengths"

# The tie cells that held the scan outputs low may be left without loads.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}

# pins again, now that the chains are known, then port buffers
place_level_pins
buffer_ports -inputs -outputs

# Spare gates for the late normalizer change, spread over the ECO region.
# Their inputs are tied low in groups of four, and repair must not touch them.
if {[llength $eco_spares] > 0} {
  lassign $eco_box box_x1 box_y1 box_x2 box_y2
  set spares {}
  foreach {cell count} $eco_spares {
    for {set index 0} {$index < $count} {incr index} {
      lappend spares $cell
    }
  }
  set columns [expr {int(ceil(sqrt([llength $spares])))}]
  set step_x [expr {($box_x2 - $box_x1) / ($columns + 1)}]
  set step_y [expr {($box_y2 - $box_y1) / ($columns + 1)}]
  set spare_index 0
  set tie_nets {}
  set spare_cells {}
  set tie_master [$db findMaster $tie_lo_cell]
  foreach cell $spares {
    set column [expr {$spare_index % $columns}]
    set row [expr {$spare_index / $columns}]
    set x [expr {round($box_x1 + ($column + 1) * $step_x)}]
    set y [expr {round($box_y1 + ($row + 1) * $step_y)}]
    if {$spare_index % 4 == 0} {
      set tie [odb::dbInst_create $block $tie_master spare_tie_[expr {$spare_index / 4}]]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block spare_low_[expr {$spare_index / 4}]]
      [$tie findITerm L] connect $tie_net
      lappend spare_cells [$tie getName]
      lappend tie_nets [$tie_net getName]
    }
    set spare [odb::dbInst_create $block [$db findMaster $cell[vt_suffix $primary_vt]] spare_${spare_index}_$cell]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spare_cells [$spare getName]
    incr spare_index
  }
  global_connect
  suppress_message ODB 383
  set_dont_touch [get_cells $spare_cells]
  set_dont_touch [get_nets $tie_nets]
  puts "spare gates: $spare_index"
}
global_connect

# The CI run ends here, once the cells are on rows for the supply check.
if {$stop_after_global} {
  detailed_placement
  check_level_setup $out/4_1_global_check_setup.rpt
  check_level_macros
  check_level_supplies
  write_db $out/4_1_global.odb
  puts "global placement done in [expr {[clock seconds] - $start_time}] s"
  exit
}

# repair and legalization
# A fanout limit of the flow's own makes repair build trees for scan_en and
# the other wide nets. The slew repair alone strings them into long chains.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
check_level_setup $out/4_place_check_setup.rpt
check_level_macros
check_level_supplies
estimate_parasitics -placement

# report
proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}
set placed 0
set slvt 0
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_area [expr {$all_area + $area}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr placed
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $out/4_place.rpt w]
puts $report [format "placed cells       %d (%.1f um2, no tap, fill or decap)" $placed $cell_area]
puts $report [format "utilization        %.2f %% (cells, taps and macros over the core)" [expr {100 * $all_area / $core_area}]]
puts $report [format "SLVT share         %.2f %% (%d cells)" [expr {100.0 * $slvt / $placed}] $slvt]
puts $report "scan chains        $chain_lengths"
puts $report "setup WNS ss       [ns [sta::worst_slack -corner ss -max]] ns"
puts $report "setup TNS ss       [ns [sta::total_negative_slack -corner ss -max]] ns"
puts $report "hold WNS ss        [ns [sta::worst_slack -corner ss -min]] ns (ideal clocks)"
puts $report "hold WNS ff        [ns [sta::worst_slack -corner ff -min]] ns (ideal clocks)"
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/4_place.rpt]
if {100.0 * $slvt / $placed > $slvt_limit_pct} {
  error "SLVT share over the limit of $slvt_limit_pct %"
}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out/4_place_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  > $out/4_place_hold_paths.rpt

write_db $out/4_place.odb
write_def $out/4_place.def

# picture
set lefs [concat [list $tech_lef] $cell_lefs [list $clock_gate_lef]]
foreach master $macro_masters {
  lappend lefs [macro_lef $master]
}
exec $::env(PYTHON_EXE) $root/flow/image.py $out/4_place.def $out/4_place.png {*}$lefs
