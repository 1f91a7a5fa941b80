# Timing models, netlist and parasitics of one level read back in OpenSTA
source $::env(FLOW_ROOT)/flow/platform.tcl

set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_DIR)
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_name $object]
  }
  return [lsort $found]
}

# Models, each in its own library
foreach corner {SS TT FF} {
  set file $folder/${level}_$corner.lib
  set status [catch {read_liberty $file} message]
  set pins($corner) [names [get_lib_pins -quiet ${level}_$corner/$level/*]]
  result [expr {!$status && [llength $pins($corner)] > 0}] \
    "models: [file tail $file] has [llength $pins($corner)] pins on ${level}_$corner/$level[expr {$status ? ": $message" : ""}]"
}
result [expr {$pins(SS) eq $pins(TT) && $pins(SS) eq $pins(FF)}] "models: the same pins at SS, TT and FF"

# Netlist on the SS cells, with the partitions by their SS models
suppress_msg 1212
foreach lib [concat $corner_libs(ss) $rvt_libs(ss)] {
  read_liberty $lib
}
foreach master {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28} {
  read_liberty [macro_lib $master]
}
foreach partition $::env(CHECK_PARTITIONS) {
  read_liberty $partition/[file tail $partition]_SS.lib
}
set status [catch {
  read_verilog $folder/$level.v
  link_design $level
} message]
result [expr {!$status}] "netlist: $level.v links[expr {$status ? ": $message" : ""}]"
if {$status} {
  puts "FAIL $failures checks"
  exit 1
}

# A cell that no library defines is linked as an empty black box. Only
# filler, decap and taps may be one, since the kit gives them no timing.
set blind {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"
      && ![regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} {
    lappend blind "[get_name $cell] ([get_property $cell ref_name])"
  }
}
result [expr {[llength $blind] == 0}] \
  [string trim "netlist: [llength [get_cells *]] cells, [llength $blind] without a timing model [lrange $blind 0 5]"]

# Parasitics. A driver that the SPEF leaves out passes only when its net
# has no load, as on an unused input or a spare cell.
set status [catch {read_spef $folder/$level.spef} message]
result [expr {!$status}] "spef: $level.spef reads[expr {$status ? ": $message" : ""}]"
report_parasitic_annotation -report_unannotated > $::env(CHECK_REPORT)
set report [open $::env(CHECK_REPORT)]
set lines [split [read $report] \n]
close $report

# The report lists the drivers without parasitics, then those with some
# loads left out.
set counted(full) -1
set counted(partial) -1
set section {}
set loaded {}
set unloaded {}
set unknown {}
set partial {}
foreach line $lines {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count part]} {
    set section [expr {$part eq "" ? "full" : "partial"}]
    set counted($section) $count
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {$section ne "full"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] == 0} {
    lappend unknown $name
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $loads]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
set listed [expr {[llength $loaded] + [llength $unloaded] + [llength $unknown]}]
result [expr {$counted(full) == $listed && $counted(partial) == [llength $partial]}] \
  "spef: report lists $listed unannotated and [llength $partial] partly annotated drivers, counts $counted(full) and $counted(partial)"
result [expr {[llength $partial] == 0}] \
  [string trim "spef: [llength $partial] partly annotated drivers [lrange $partial 0 5]"]
result [expr {[llength $unknown] == 0}] \
  [string trim "spef: [llength $unknown] unannotated drivers not found in the netlist [lrange $unknown 0 5]"]
result [expr {[llength $loaded] == 0}] \
  [string trim "spef: [llength [get_nets -hierarchical *]] nets, [llength $loaded] unannotated drivers with a load [lrange $loaded 0 5]"]
puts "note: [llength $unloaded] unannotated drivers without a load [lrange $unloaded 0 9][expr {[llength $unloaded] > 10 ? { ...} : {}}]"

if {$failures > 0} {
  puts "FAIL $failures checks"
  exit 1
}
puts "PASS every check"
