# Global-route overflow in each channel between macros, from the router's
# congestion markers. Every report named in FLOW_MARKERS is judged: the
# last global route before detailed routing and each incremental route
# after it.
source $::env(FLOW_ROOT)/flow/level.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers of each report, by file
set reports {}
foreach marker_file $::env(FLOW_MARKERS) {
  if {![file exists $marker_file]} {
    error "$marker_file is missing"
  }
  set channel [open $marker_file]
  set lines [split [read $channel] \n]
  close $channel
  set markers {}
  foreach line $lines {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
        $line -> x1 y1 x2 y2]} {
      lappend markers [list $x1 $y1 $x2 $y2]
    } elseif {[string match "*bbox*" $line]} {
      error "unparsed marker line in $marker_file: $line"
    }
  }
  set first [lindex $lines 0]
  if {[llength $markers] == 0 && ![string match "# global route finished with no congested gcell*" $first]
      && ![string match "# no global route in this stage*" $first]} {
    error "$marker_file has neither markers nor an all-clear line"
  }
  lappend reports [file tail $marker_file] $markers
}

proc instance_of {block master_name index} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set name [lindex [lsort -dictionary $names] $index]
  if {$name eq ""} {
    error "no instance $index of $master_name"
  }
  return [$block findInst $name]
}

# The channel runs between the facing edges of two macros side by side,
# over the height they share.
if {[info exists partition_channels]} {
  set channels $partition_channels
} else {
  set channels $macro_channels
}
set failed 0
foreach {report markers} $reports {
  foreach entry $channels {
    lassign $entry name first second
    set west [[instance_of $block {*}$first] getBBox]
    set east [[instance_of $block {*}$second] getBBox]
    set x1 [expr {[$west xMax] / double($dbu)}]
    set x2 [expr {[$east xMin] / double($dbu)}]
    set y1 [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
    set y2 [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
    set count 0
    foreach marker $markers {
      lassign $marker mx1 my1 mx2 my2
      if {$mx1 < $x2 && $mx2 > $x1 && $my1 < $y2 && $my2 > $y1} {
        incr count
      }
    }
    set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
    if {$count > 0} {
      incr failed
    }
    puts [format "%s channel %s in %s: %d congested gcells in x %.1f to %.1f um, y %.1f to %.1f um" \
      $verdict $name $report $count $x1 $x2 $y1 $y2]
  }
  puts "$report: [llength $markers] congested gcells in the whole block"
}
if {$failed > 0} {
  error "$failed channels overflow"
}
