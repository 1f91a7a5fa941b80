# Views of the level in LEVEL: a partition by its own cells and SRAMs, the
# top with its partitions' views
if {$::env(LEVEL) eq "urchin_bgs"} {
  source $::env(FLOW_ROOT)/flow/top_views.tcl
  proc read_level_timing_views {} {
    read_top_timing_views
  }
} else {
  source $::env(FLOW_ROOT)/flow/views.tcl
  proc read_level_timing_views {} {
    read_timing_views
  }
}
source $::env(FLOW_ROOT)/flow/backend/platform.tcl
source $::env(FLOW_ROOT)/flow/backend/$::env(LEVEL).tcl
