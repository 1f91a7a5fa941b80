# Top placement: global placement, the top's own scan chains, repair at SS,
# legalization. The partitions are timed by their views.
source $::env(FLOW_ROOT)/flow/top_views.tcl
source $root/flow/top_pins.tcl
source $root/flow/checks.tcl

read_db $out/3_pdn.odb
read_top_timing_views
set_flow_derates
read_constraints $::env(FLOW_SDC)
set_flow_parasitics
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Edge regions hold the stream edge registers beside their pins. The
# legalizer keeps them as fences, and repair buffers join no region.
set core [$block getCoreArea]
set lx [$core xMin]
set ly [$core yMin]
set ux [$core xMax]
set uy [$core yMax]
foreach {name edge width from to patterns} $edge_regions {
  set width [expr {round($width * $dbu)}]
  if {$edge eq "east"} {
    set x1 [expr {$ux - $width}]
    set x2 $ux
  } else {
    set x1 $lx
    set x2 [expr {$lx + $width}]
  }
  set y1 [expr {round($ly + $from * ($uy - $ly))}]
  set y2 [expr {round($ly + $to * ($uy - $ly))}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set held 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr held
        break
      }
    }
  }
  if {$held == 0} {
    error "no cell matches the $name region: $patterns"
  }
  puts [format "region %s %.2f %.2f %.2f %.2f, %d cells" $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $held]
}

# Synthesis buffers go, and repair rebuilds them from the placement.
remove_buffers
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_lo_cell/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie_hi_cell/H] 0]

# global placement, first without the pins, then with pins refined
global_placement -skip_io -density $place_density
place_top_pins
global_placement -timing_driven -routability_driven -density $place_density

# Clock domain of a flop: its clock net traced back through clock gates
# to a clock port
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# Scan chains by location, one a domain. Each runs north up the western
# half of its flops and back south down the eastern half, so that both
# ends are near the scan ports on the south edge. The synchronizers' first
# stages were never made scan flops, so no chain can end on one.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

set domain_flops(core_clk) {}
set domain_flops(fabric_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![info exists domain_flops($domain)]} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  lassign [$inst getLocation] x y
  lappend domain_flops($domain) [list $inst $x $y]
}

set chain_lengths {}
foreach {domain chain} {core_clk 10 fabric_clk 11} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set members [chain_order $domain_flops($domain)]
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
  set last [lindex $members end 0]
  lappend chain_lengths "$domain [llength $members], ends on [$last getName]"
}
puts "scan chains: [join $chain_lengths {; }]"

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
place_top_pins
buffer_ports -inputs -outputs
global_connect

# repair and legalization
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# check_placement stops on a vector range error while regions are in the
# database, so the regions go once the legalizer has kept their cells in.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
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

proc group_slack {group corner delay} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "no path"
  }
  return "[ns [sta::time_sta_ui [[lindex $paths 0] slack]]] ns"
}

set placed 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr placed
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $out/4_place.rpt w]
puts $report [format "own cells          %d (%.1f um2, no tap or partition)" $placed $cell_area]
puts $report [format "utilization        %.2f %% of the rows outside the partitions (own cells and taps)" \
  [expr {100 * ($cell_area + $tap_area) / $row_area}]]
puts $report [format "                   %.2f %% of the core with the partitions" \
  [expr {100 * ($cell_area + $tap_area + $partition_area) / $core_area}]]
puts $report [format "SLVT share         %.2f %% (%d own cells)" [expr {100.0 * $slvt / $placed}] $slvt]
puts $report "scan chains        [join $chain_lengths {; }]"
puts $report "setup WNS ss       [ns [sta::worst_slack -corner ss -max]] ns"
puts $report "setup TNS ss       [ns [sta::total_negative_slack -corner ss -max]] ns"
puts $report "setup core_clk ss  [group_slack core_clk ss max]"
puts $report "setup fabric_clk   [group_slack fabric_clk ss max] (ss)"
puts $report "hold WNS ss        [ns [sta::worst_slack -corner ss -min]] ns (ideal clocks)"
puts $report "hold WNS ff        [ns [sta::worst_slack -corner ff -min]] ns (ideal clocks)"
puts $report "hold TNS ff        [ns [sta::total_negative_slack -corner ff -min]] ns"

# The same placement read in the functional mode, scan_en held low as the
# SDC does for sign-off
set_case_analysis 0 [get_ports scan_en]
puts $report "func setup WNS ss  [ns [sta::worst_slack -corner ss -max]] ns"
puts $report "func setup TNS ss  [ns [sta::total_negative_slack -corner ss -max]] ns"
puts $report "func core_clk ss   [group_slack core_clk ss max]"
puts $report "func fabric_clk ss [group_slack fabric_clk ss max]"
puts $report "func hold WNS ff   [ns [sta::worst_slack -corner ff -min]] ns (ideal clocks)"
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out/4_place_func_setup_paths.rpt
unset_case_analysis [get_ports scan_en]
puts $report "run time           [expr {[clock seconds] - $start_time}] s"
close $report
puts [exec cat $out/4_place.rpt]
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $out/4_place_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  > $out/4_place_hold_paths.rpt

write_db $out/4_place.odb
write_def $out/4_place.def

# picture
set lefs [concat [list $tech_lef] $cell_lefs [list $clock_gate_lef]]
foreach partition $partitions {
  lappend lefs $view_dir($partition)/$partition.lef
}
exec $::env(PYTHON_EXE) $root/flow/image.py $out/4_place.def $out/4_place.png {*}$lefs
