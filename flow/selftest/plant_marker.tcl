# Bad input for the channel check: the router's markers with one congested
# gcell added in the middle of the first channel
source $::env(FLOW_ROOT)/flow/level.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists partition_channels]} {
  set channels $partition_channels
} else {
  set channels $macro_channels
}
lassign [lindex $channels 0] name first second
proc instance_of {block master_name index} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [$block findInst [lindex [lsort -dictionary $names] $index]]
}
set west [[instance_of $block {*}$first] getBBox]
set east [[instance_of $block {*}$second] getBBox]
set x [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
set y [expr {(max([$west yMin], [$east yMin]) + min([$west yMax], [$east yMax])) / 2.0 / $dbu}]

set input [open $::env(FLOW_MARKERS)]
set text [read $input]
close $input
set output [open $::env(FLOW_BAD_MARKERS) w]
puts -nonewline $output [regsub {^# global route finished with no congested gcell[^\n]*\n} $text ""]
puts $output "violation type: Horizontal congestion"
puts $output "\tsrcs: planted"
puts $output [format "\tbbox = ( %.3f, %.3f ) - ( %.3f, %.3f ) on Layer M3" \
  [expr {$x - 0.5}] [expr {$y - 0.5}] [expr {$x + 0.5}] [expr {$y + 0.5}]]
close $output
