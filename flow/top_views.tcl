# Libraries, corners and settings of a top-level OpenROAD stage, with the
# partitions read from their own views
source $::env(FLOW_ROOT)/flow/views.tcl

# view folder of each partition
foreach partition $partitions {
  foreach folder $::env(FLOW_VIEW_DIRS) {
    if {[file exists $folder/$partition.lef]} {
      set view_dir($partition) $folder
    }
  }
  if {![info exists view_dir($partition)]} {
    error "no views of $partition in $::env(FLOW_VIEW_DIRS)"
  }
}

proc read_top_physical_views {} {
  read_physical_views
  foreach partition $::partitions {
    read_lef $::view_dir($partition)/$partition.lef
  }
}

# slow corner for setup, fast corner for hold, each partition by its view
proc read_top_timing_views {} {
  read_timing_views
  foreach partition $::partitions {
    read_liberty -corner ss $::view_dir($partition)/${partition}_SS.lib
    read_liberty -corner ff $::view_dir($partition)/${partition}_FF.lib
  }
}
