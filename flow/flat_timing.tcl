# Flat timing of urchin_bgs with its partitions' netlists, one mode and corner per session
#
# This runs in OpenSTA (sta) rather than OpenROAD. OpenROAD links the
# partitions into one flat block, where read_spef -path finds no instance
# and a net that crosses a partition pin gets no parasitics on one side.

source $::env(FLOW_ROOT)/flow/platform.tcl
set start [clock seconds]
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set parasitics $::env(FLAT_PARASITICS)

# Inputs
set partitions {
  bgs_tile {u_tile0 u_tile1 u_tile2 u_tile3}
  bgs_splat_slice {u_splat_slice}
}
set netlists [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_UNIT_NETLIST) $::env(FLAT_TOP_NETLIST)]
set spef(urchin_bgs) $::env(FLAT_TOP_SPEF)
set spef(bgs_tile) $::env(FLAT_TILE_SPEF)
set spef(bgs_splat_slice) $::env(FLAT_UNIT_SPEF)
set sdc_files $::env(FLAT_SDC)
set memories {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28}

if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not '$mode'"
}
if {$corner ni {ss tt ff}} {
  error "FLAT_CORNER must be ss, tt or ff, not '$corner'"
}
if {$parasitics ni {spef none}} {
  error "FLAT_PARASITICS must be spef or none, not '$parasitics'"
}

set inputs [concat $netlists $sdc_files]
if {$parasitics eq "spef"} {
  lappend inputs $spef(urchin_bgs) $spef(bgs_tile) $spef(bgs_splat_slice)
}
set missing {}
foreach file $inputs {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  error "missing input files: [join $missing {, }]"
}

# Libraries of the corner
# Only the memories' typical view exists, so it is read at every corner.
set key [string toupper $corner]
suppress_msg 1212
foreach lib [concat $corner_libs(ss) $rvt_libs(ss)] {
  read_liberty [string map [list _SS_ _${key}_] $lib]
}
foreach master $memories {
  read_liberty [macro_lib $master]
}

# Link
foreach netlist $netlists {
  read_verilog $netlist
}
link_design urchin_bgs

# Every partition instance must be linked to its own netlist. A module that
# no netlist defines is linked as an empty black box, and its paths vanish.
set faults {}
foreach {module instances} $partitions {
  foreach name $instances {
    set instance [get_cells -quiet $name]
    if {[llength $instance] == 0} {
      lappend faults "no instance $name"
    } elseif {[get_property $instance ref_name] ne $module || ![get_property $instance is_hierarchical]} {
      lappend faults "$name is [get_property $instance ref_name], not the $module netlist"
    }
  }
}

# Only physical cells may lack a timing view.
set seen {}
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {[dict exists $seen $cell]} {
    continue
  }
  dict set seen $cell 1
  if {[get_property $instance is_hierarchical] || [llength [get_lib_cells -quiet */$cell]] > 0} {
    continue
  }
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend faults "$cell ([get_full_name $instance]) has neither Liberty nor netlist"
  }
}
if {[llength $faults] > 0} {
  error "linking urchin_bgs flat failed: [join $faults {; }]"
}

# Parasitics
# Every partition instance reads its level's SPEF under its own path, and a
# net that crosses a partition pin is joined from both files. The SPEF goes
# ahead of the SDC, so that the mean clock arrival includes the wires.
if {$parasitics eq "spef"} {
  read_spef $spef(urchin_bgs)
  foreach {module instances} $partitions {
    foreach name $instances {
      read_spef -path $name $spef($module)
    }
  }
}

# Constraints, clocks propagated
# The mean clock arrival is taken over every flop of the flat design. Under
# sta it also counts the memory clock pins, which OpenROAD leaves out.
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  source $sdc_file
}
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# Memory derates
# The top SDC has no memory of its own, so the 10% that the partition SDCs
# put on the typical-only memory views is set here.
set memory_cells [get_lib_cells [lmap master $memories {string cat */ $master}]]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late 1.10 $memory_cells

# Report
set report [open $report_file.partial w]
puts $report "==== inputs"
puts $report "design urchin_bgs, flat"
puts $report "mode $mode"
puts $report "corner $corner"
foreach netlist $netlists {
  puts $report "netlist $netlist"
}
foreach {module instances} $partitions {
  puts $report "partition $module: $instances"
}
foreach sdc_file $sdc_files {
  puts $report "sdc $sdc_file"
}
if {$parasitics eq "spef"} {
  puts $report "spef $spef(urchin_bgs)"
  puts $report "spef $spef(bgs_tile) under u_tile0 to u_tile3"
  puts $report "spef $spef(bgs_splat_slice) under u_splat_slice"
} else {
  puts $report "spef none, every net without wire load"
}
puts $report "times in ns"

# A loaded driver without complete parasitics means that a SPEF and its
# netlist come from different runs. A driver that can't be found counts too.
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $report ""
  puts $report "==== parasitics"
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match Found* $name]} {
      puts $report $name
      continue
    }
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loaded $name
      continue
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        lappend loaded $name
        break
      }
    }
    $connected finish
  }
  puts $report "loaded drivers without complete parasitics: [llength $loaded]"
  if {[llength $loaded] > 0} {
    close $report
    error "[llength $loaded] loaded drivers lack parasitics, for example [join [lrange $loaded 0 9] {, }]"
  }
}

# Slack, violating endpoints and the worst paths of each path group
proc report_side {report title delay} {
  set wns [worst_slack -$delay]
  if {$wns > 1e9} {
    error "no constrained $title path"
  }
  set tns [total_negative_slack -$delay]
  set violators [sta::endpoint_violation_count $delay]
  set figures [format "%s wns %.3f tns %.3f violators %d" $title $wns $tns $violators]
  puts $figures
  puts $report ""
  puts $report "==== $title"
  puts $report $figures
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  puts $report [sta::redirect_string_end]
}

report_side $report setup max
report_side $report hold min

puts $report ""
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "==== end"
close $report
file rename -force $report_file.partial $report_file
