# Libraries, corners and the level's settings for an OpenROAD stage

set root $::env(FLOW_ROOT)
set out $::env(FLOW_OUT)
source $root/flow/platform.tcl
source $root/flow/$::env(LEVEL).tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
  source $::env(FLOW_SETTINGS_OVERRIDE)
}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# slow corner for setup, fast corner for hold
proc read_timing_views {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $::corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
    foreach lib $::rvt_libs($corner) {
      read_liberty -corner $corner $lib
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner [macro_lib $master]
    }
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::clock_gate_lef
  foreach master $::macro_masters {
    read_lef [macro_lef $master]
  }
}

# Every SDC query must match: a name that matches nothing stops the stage.
# The query commands are wrapped for the time the SDC is read.
proc read_constraints {sdc_files} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::flow_original_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::flow_original_COMMAND {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "SDC query matches nothing: COMMAND $args"
      }
      return $found
    }]
  }
  set status [catch {
    foreach sdc_file $sdc_files {
      uplevel #0 [list source $sdc_file]
    }
  } message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::flow_original_$command $command
  }
  if {$status} {
    error "reading $sdc_files: $message"
  }
}

# 5% on-chip variation, set ahead of the SDC so that its own derates win
proc set_flow_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Clock wires are estimated at M5, where the tree is routed. The platform's
# own clock estimate is 2.7 times M5's resistance: on the top's built tree
# it read 215 hold misses (-64 ps) where M5's read none, and repair at
# global route then added 856 hold buffers.
proc set_flow_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc set_flow_dont_use {} {
  set_dont_use $::dont_use_cells
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
}
