# Hold paths that start at a register, as sign-off times them, listed for
# the top's last hold fix (5_6_fix)
#
# top_hold.tcl lists the hold paths from the top's inputs in sign-off's
# reading, and its mend reads every list file of the stage. On the top of
# 9f44e1f the flat fix stage's route, which moved two of the top's clock
# buffers off the unfed rail (top_rail.tcl), left sign-off's hold at func
# and shift FF at -0.14 fs from g_tile_stage[0].u_refill_stage.q[4] into
# cfg_shift[3]'s scan input, a path between two of the top's registers,
# which no list held. This script lists, with one mode and corner loaded as
# sign-off does, every hold path under hold_list_margin ps that starts at
# a register or a partition's pin, in the rows that top_hold.tcl's mend
# reads (endpoint, slack, data-path cells, startpoint), into
# FROM_hold_MODE_CORNER_registers.txt.
#
# The session's set-up (libraries, derates, extraction with the vias'
# resistance, constraints) is read from top_hold.tcl rather than moved to
# a shared file, since that script's content is part of 5_6_hold's stamp.
source $::env(FLOW_ROOT)/flow/level.tcl

set channel [open $root/flow/top_hold.tcl]
set text [read $channel]
close $channel
if {![regexp {\n(  set corner \$::env\(FLOW_HOLD_CORNER\)\n.*?\n  set_propagated_clock \[all_clocks\]\n)} \
      $text -> setup]} {
  error "top_hold.tcl has no session set-up from FLOW_HOLD_CORNER to set_propagated_clock"
}
if {![regexp -line {^set hold_list_margin (\S+)$} $text -> hold_list_margin]} {
  error "top_hold.tcl sets no hold_list_margin"
}

set from $::env(FLOW_HOLD_FROM)
read_db $out/$from.odb
eval $setup

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
set paths [find_timing_paths -path_delay min -slack_max $hold_list_margin -group_path_count 10000 -endpoint_path_count 1]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  # the input paths are top_hold.tcl's own list
  if {[llength [get_ports -quiet $start]] > 0} {
    continue
  }
  # the data path's cells in order, the endpoint's register aside
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]] == 0} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[lindex $cells end] ne $name} {
        lappend cells $name
      }
    }
  }
  lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [lrange $cells 0 end-1] $start]
}
set channel [open $out/${from}_hold_${mode}_${corner}_registers.txt w]
foreach row $rows {
  puts $channel $row
}
close $channel
puts "hold at $key in $mode as sign-off reads it: [llength $rows] paths from registers under $hold_list_margin ps"
foreach row $rows {
  puts [format "  %s from %s %.2f ps" [lindex $row 0] [lindex $row 3] [lindex $row 1]]
}
