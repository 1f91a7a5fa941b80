# The top's port paths as flat timing reads them, for the top's last fix
# stage (top_flat.tcl)
#
# Runs flat_timing.tcl for one mode and corner (its environment, with
# FLAT_REPORT beside the list), then lists every path that starts or ends
# at a top port with setup or hold slack under FLAT_LIST_MARGIN ps. Flat
# timing counts the port budgets from the register nearest the mean clock
# arrival of every register in the hierarchy, the partitions' included, and
# the top's own sign-off from the mean of the top's registers alone, so the
# same path can have more slack in one than in the other.
#
# Each line of FLAT_LIST is a Tcl list: side (setup or hold), startpoint,
# endpoint, slack in ps, and the data path's pins that belong to the top
# (ports and pins of the top's own cells, in path order). The partitions'
# pins are left out: the top's fix stage sees each partition as its model.
source $::env(FLOW_ROOT)/flow/flat_timing.tcl

set margin $::env(FLAT_LIST_MARGIN)
set list_file $::env(FLAT_LIST)
set channel [open $list_file.partial w]
set count 0
foreach {delay side} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $delay -slack_max [expr {$margin * 1e-3}] \
    -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set top_pins {}
    set at_port 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[llength [get_ports -quiet $name]] > 0} {
        set at_port 1
        lappend top_pins $name
      } elseif {[string first / [get_full_name [get_cells -of_objects $pin]]] < 0} {
        lappend top_pins $name
      }
    }
    if {!$at_port} {
      continue
    }
    puts $channel [list $side $start $end [format %.3f [expr {[get_property $path slack] * 1e3}]] $top_pins]
    incr count
  }
}
close $channel
file rename -force $list_file.partial $list_file
puts "port paths under $margin ps, flat, $mode at $corner: $count"
