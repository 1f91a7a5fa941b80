# Revision full as a metal-only ECO on the routed round tile: connections
# change, cells and their places stay
source $::env(FLOW_ROOT)/flow/level.tcl
source $root/flow/eco/netlist.tcl

read_db $::env(FLOW_ECO_START)
write_def $out/start.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# dont_touch of the start, which the edits lift where they must and the
# final step puts back
set channel [open $out/eco_full_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel

# Round's target logic, as its ECO left it (round_cone.txt of the round
# tile). The term cells are the last gates of bits 0 to 5 of each channel,
# one AND of the rounded bit's two halves with the clamp and weightless
# enable. Every cell named here is checked against its master and pins
# before anything changes.
set weight_enable _01070_
set expected {
  eco_round_38159 AND2x2  {A eco_round_net_19358 B eco_round_net_19365 Y eco_round_net_06175}
  eco_round_38157 AND3x1  {A eco_round_net_19340 B eco_round_net_19358 C eco_round_net_19364 Y eco_round_net_06174}
  eco_round_38155 AND3x1  {A eco_round_net_19341 B eco_round_net_19358 C eco_round_net_19363 Y eco_round_net_06173}
  eco_round_38153 AND3x1  {A eco_round_net_19360 B eco_round_net_19358 C eco_round_net_19362 Y eco_round_net_06172}
  eco_round_38151 AND3x1  {A eco_round_net_19342 B eco_round_net_19358 C eco_round_net_19361 Y eco_round_net_06171}
  eco_round_38148 AND3x1  {A eco_round_net_19343 B eco_round_net_19358 C eco_round_net_19359 Y eco_round_net_06170}
  eco_round_38123 AND2x2  {A eco_round_net_19326 B eco_round_net_19339 Y eco_round_net_06165}
  eco_round_38122 AND2x2  {A eco_round_net_19325 B eco_round_net_19339 Y eco_round_net_06164}
  eco_round_38121 AND2x2  {A eco_round_net_19323 B eco_round_net_19339 Y eco_round_net_06163}
  eco_round_38120 AND2x2  {A eco_round_net_19322 B eco_round_net_19339 Y eco_round_net_06162}
  eco_round_38119 AND2x2  {A eco_round_net_19320 B eco_round_net_19339 Y eco_round_net_06161}
  eco_round_38118 AND2x2  {A eco_round_net_19319 B eco_round_net_19339 Y eco_round_net_06160}
  eco_round_38146 OA21x2  {A1 eco_round_net_19347 A2 eco_round_net_19348 B eco_round_net_19353 Y eco_round_net_19358}
  eco_round_38117 AND3x1  {A _01070_ B eco_round_net_19338 C eco_round_net_19336 Y eco_round_net_19339}
  eco_round_38116 INVx1   {A eco_round_net_19333 Y eco_round_net_19338}
  eco_round_38144 OR3x1   {A eco_round_net_19349 B eco_round_net_19356 C eco_round_net_19351 Y eco_round_net_19357}
  eco_round_38114 AO21x1  {A1 eco_round_net_19315 A2 eco_round_net_19330 B eco_round_net_19335 Y eco_round_net_19337}
  eco_round_38107 NOR2x1  {A _01068_ B eco_round_net_19316 Y eco_round_net_19332}
  eco_round_38134 NOR2x1  {A eco_round_net_19347 B eco_round_net_19348 Y eco_round_net_19349}
  eco_round_38127 OR2x2   {A _01774_ B eco_round_net_19342 Y eco_round_net_19343}
}
foreach {name function pins} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the start database"
  }
  if {![string match ${function}_ASAP7_75t_* [[$inst getMaster] getName]]} {
    error "$name is [[$inst getMaster] getName], not $function"
  }
  foreach {pin net} $pins {
    set found [[$inst findITerm $pin] getNet]
    if {$found eq "NULL" || [$found getName] ne $net} {
      error "$name/$pin is not on $net"
    }
  }
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc reconnect {inst_name pin net} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Free spares: a spare gate whose output drives nothing. Its inputs sit on
# a spare tie's net, which it leaves when it is taken.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} {
    continue
  }
  if {[[$inst findITerm Y] getNet] eq "NULL"} {
    regexp {^([A-Z0-9]+x[0-9p]+)_} [[$inst getMaster] getName] -> function
    dict lappend free_spares $function $inst
  }
}
set free_count 0
dict for {function insts} $free_spares {
  incr free_count [llength $insts]
  puts "free spares $function: [llength $insts]"
}

set used_spares {}
proc take_spare {function anchor} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::free_spares $function] {
    set d [distance [centre $inst] $anchor]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no free $function spare is left"
  }
  dict set ::free_spares $function [lsearch -all -inline -not -exact [dict get $::free_spares $function] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
      $tie_net setDoNotTouch 0
      touch $tie_net
      $iterm disconnect
    }
  }
  lappend ::used_spares $best
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

# Bits 6 of U and V lose the lower clamp: the clamp's input to the last
# OR goes to a tie. Round's bit 6 is then right for full, because the
# upper clamp sets bits 6 to 9 exactly as 1023 does.
set tie_inputs {eco_round_38144 C eco_round_38114 B}

# Round's clamp enables of bits 0 to 5 (weightless, lo and hi) become
# copies of the weightless enable alone, every input on it. The weightless
# register then drives five more pins, on two gates, rather than the 24 of
# the term cells and spares.
foreach pin {A1 A2 B} {
  reconnect eco_round_38146 $pin [$block findNet $weight_enable]
}
foreach pin {B C} {
  reconnect eco_round_38117 $pin [$block findNet $weight_enable]
}

# All-ones detection (Q2 = 2047, the carry out of the increment). V has
# it as a net. For U it is round's upper clamp (Q2 >= 1921) with the low
# bits' carry (Q2[6:0] all ones), made by three spare NAND2s.
set all_ones(v) [$block findNet eco_round_net_19332]
set anchor [centre [$block findInst eco_round_38146]]
set carry_u6 [new_net eco_full_net_carry_u_6]
set nand [take_spare NAND2x1 $anchor]
foreach pin {A B} {
  [$nand findITerm $pin] connect [$block findNet eco_round_net_19343]
}
[$nand findITerm Y] connect $carry_u6
touch [$block findNet eco_round_net_19343]

set not_all_ones_u [new_net eco_full_net_not_all_ones_u]
set nand [take_spare NAND2x1 $anchor]
[$nand findITerm A] connect [$block findNet eco_round_net_19349]
[$nand findITerm B] connect $carry_u6
[$nand findITerm Y] connect $not_all_ones_u
touch [$block findNet eco_round_net_19349]

set all_ones(u) [new_net eco_full_net_all_ones_u]
set nand [take_spare NAND2x1 $anchor]
foreach pin {A B} {
  [$nand findITerm $pin] connect $not_all_ones_u
}
[$nand findITerm Y] connect $all_ones(u)

# Bits 0 to 5: the term cell, now enabled by weightless alone, keeps
# driving the word register's D net, and a spare AO22 ORs the all-ones case
# into one of its inputs:
#   D = (x | all_ones) & y & ~weightless
# where x & y is the rounded bit. At Q2 = 2047 every y is 1 (for U it is
# Q2[i+1] | carry, for V and U bit 0 there is no y), so D is 1 there, and
# elsewhere all_ones is 0. Neither the D nets nor the registers' pins are
# touched, which keeps the new wiring off the register pins, where the
# clock wires run.
set or_pins {
  u 0 eco_round_38159 B
  u 1 eco_round_38157 A
  u 2 eco_round_38155 A
  u 3 eco_round_38153 A
  u 4 eco_round_38151 A
  u 5 eco_round_38148 A
  v 0 eco_round_38123 A
  v 1 eco_round_38122 A
  v 2 eco_round_38121 A
  v 3 eco_round_38120 A
  v 4 eco_round_38119 A
  v 5 eco_round_38118 A
}
foreach {channel bit cell pin} $or_pins {
  set term_inst [$block findInst $cell]
  set x_net [[$term_inst findITerm $pin] getNet]
  set or_net [new_net eco_full_net_or_${channel}_$bit]
  reconnect $cell $pin $or_net

  set spare [take_spare AO22x1 [centre $term_inst]]
  [$spare findITerm A1] connect $x_net
  [$spare findITerm A2] connect $x_net
  [$spare findITerm B1] connect $all_ones($channel)
  [$spare findITerm B2] connect $all_ones($channel)
  [$spare findITerm Y] connect $or_net
  touch $x_net
  touch $all_ones($channel)
  puts [format "bit %s%d: %s/%s on %s, from %s at (%.2f, %.2f) of %s" $channel $bit $cell $pin [$or_net getName] \
    [$spare getName] {*}[lmap c [centre $spare] {expr {$c / double($dbu)}}] [$x_net getName]]
}

# Round's inverter of V's upper clamp is left without loads. It stays in
# place, input tied and output free.
set unloaded {eco_round_38116}

# Ties come from the spare ties already placed, the nearest first.
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_tie_* [$inst getName]]} {
    lappend ties $inst
  }
}
proc nearest_tie {inst} {
  set best ""
  foreach tie $::ties {
    set d [distance [centre $tie] [centre $inst]]
    if {$best eq "" || $d < $best_distance} {
      set best $tie
      set best_distance $d
    }
  }
  $best setDoNotTouch 0
  set net [[$best findITerm L] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [string map {spare_tie_ spare_low_} [$best getName]]]
    [$best findITerm L] connect $net
  }
  return $net
}

set tied {}
foreach {cell pin} $tie_inputs {
  set net [nearest_tie [$block findInst $cell]]
  $net setDoNotTouch 0
  reconnect $cell $pin $net
  lappend tied "$cell/$pin [$net getName]"
}
foreach cell $unloaded {
  set inst [$block findInst $cell]
  set output [$inst findITerm Y]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      error "$cell still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  reconnect $cell Y ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [nearest_tie $inst]
      reconnect $cell [[$iterm getMTerm] getName] $net
      lappend tied "$cell/[[$iterm getMTerm] getName] [$net getName]"
    }
  }
}

# A net left with its driver alone goes, and so does a tie with no load:
# its output stays free, as a free spare's does.
set removed_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# The wires of every changed net go; the router lays them again.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set channel [open $out/eco_full_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

set report [open $out/eco_full_edit.rpt w]
puts $report "start database   $::env(FLOW_ECO_START)"
puts $report "free spares      $free_count"
puts $report "spares taken     [llength $used_spares]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used_spares] {
  lassign [centre $inst] x y
  puts $report [format "  %-18s %-22s (%.3f, %.3f) -> %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[[$inst findITerm Y] getNet] getName]]
}
puts $report "inputs tied      [llength $tied]"
foreach line $tied {
  puts $report "  $line"
}
puts $report "nets removed     [llength $removed_nets] ([join $removed_nets { }])"
puts $report "nets rewired     [dict size $touched]"
close $report
puts [exec cat $out/eco_full_edit.rpt]

write_db $out/eco_full_edit.odb
write_def $out/eco_full_edit.def
