# Views of a level: abstract LEF, the Liberty timing model of one corner, or
# the SDC of one mode. The partitions' views serve the top and the hand-off,
# the top's only the hand-off.
source $::env(FLOW_ROOT)/flow/views.tcl

set stage $::env(VIEW_STAGE)
set view $::env(VIEW)
set views_dir [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "$out/views"}]
file mkdir $views_dir

# The top times its partitions by their own models, of the same corner as
# its own cells.
if {[info exists partitions]} {
  source $root/flow/top_views.tcl
}
proc read_partition_models {key} {
  if {![info exists ::partitions]} {
    return
  }
  foreach partition $::partitions {
    read_liberty $::view_dir($partition)/${partition}_$key.lib
  }
}

read_db $out/$stage.odb

# Abstract. Every layer that the level uses is blocked over the whole
# outline, so the top routes across a partition on M6 and M7 only. A
# partition's supply pins are its M5 straps.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# Constraints of one mode as the layout resolves them: the port budgets
# with the register that they count from, at the slow corner.
if {[string match sdc_* $view]} {
  set ::env(SIGNOFF_MODE) [string range $view 4 end]
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $corner_libs(ss) $rvt_libs(ss)] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty [macro_lib $master]
  }
  read_partition_models SS
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/$stage.spef
  write_sdc -no_timestamp $views_dir/${design}_$::env(SIGNOFF_MODE).sdc
  puts "constraints $views_dir/${design}_$::env(SIGNOFF_MODE).sdc from $stage"
  exit
}

# Timing model, one corner per session. With two corners loaded, the fast
# model took the slow clock-to-output.
set corner $view
set key [string toupper $corner]
source $platform_dir/liberty_suppressions.tcl
foreach lib $corner_libs(ss) {
  read_liberty [string map [list _SS_ _${key}_] $lib]
}
foreach lib $rvt_libs(ss) {
  read_liberty [string map [list _SS_ _${key}_] $lib]
}
foreach master $macro_masters {
  read_liberty [macro_lib $master]
}
read_partition_models $key

# A routed stage is read with its tree and extracted parasitics, a stage
# after the tree with estimates, and a placed one with ideal clocks.
if {[file exists $out/$stage.spef]} {
  set ::clock_tree_built 1
  source $root/flow/views_constraints.tcl
  set_propagated_clock [all_clocks]
  read_spef $out/$stage.spef
} elseif {[string match 5_* $stage]} {
  set ::clock_tree_built 1
  source $root/flow/views_constraints.tcl
  set_propagated_clock [all_clocks]
  set_flow_parasitics
  estimate_parasitics -placement
} else {
  source $root/flow/views_constraints.tcl
  set_flow_parasitics
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$key -cell_name $design $views_dir/${design}_$key.lib
puts "timing view $views_dir/${design}_$key.lib from $stage"

# The mean clock arrival at the level's registers from its clock pin, SRAMs
# and partitions aside, in ps: the top's tree clocks its own registers that
# much after a partition's pin.
set latency [open $views_dir/${design}_$key.latency w]
puts $latency [format "core_clk %.2f" [mean_clock_arrival core_clk]]
close $latency
puts "clock latency [exec cat $views_dir/${design}_$key.latency] at $key"
