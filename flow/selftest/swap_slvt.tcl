# Databases for the SLVT check, with cells swapped between LVT and SLVT:
# one with the share exactly at the limit, and one with a cell more
source $::env(FLOW_ROOT)/flow/platform.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set lvt {}
set slvt {}
set cells 0
set fixed_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[$inst isDoNotTouch]} {
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fixed_slvt
    }
    continue
  }
  if {[string match *_ASAP7_75t_L [$master getName]]} {
    lappend lvt $inst
  } elseif {[string match *_ASAP7_75t_SL [$master getName]]} {
    lappend slvt $inst
  }
}

# Swaps cells to the other flavour until the level has count SLVT cells.
# Cells marked dont_touch (the tile's spare gates) keep their masters.
proc set_slvt_count {count} {
  set count [expr {$count - $::fixed_slvt}]
  if {$count < 0} {
    error "more dont_touch SLVT cells than the count asked for"
  }
  while {[llength $::slvt] > $count} {
    set ::slvt [lassign $::slvt inst]
    set name [regsub {_SL$} [[$inst getMaster] getName] _L]
    if {![$inst swapMaster [$::db findMaster $name]]} {
      error "[$inst getName] does not swap to $name"
    }
    lappend ::lvt $inst
  }
  while {[llength $::slvt] < $count} {
    if {[llength $::lvt] == 0} {
      error "too few LVT cells to reach $count SLVT cells"
    }
    set ::lvt [lassign $::lvt inst]
    set name [regsub {_L$} [[$inst getMaster] getName] _SL]
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      continue
    }
    if {![$inst swapMaster $master]} {
      error "[$inst getName] does not swap to $name"
    }
    lappend ::slvt $inst
  }
}

set at_limit [expr {$slvt_limit_pct * $cells / 100}]
set_slvt_count $at_limit
write_db $::env(FLOW_LIMIT_DB)
puts "$at_limit SLVT of $cells cells in $::env(FLOW_LIMIT_DB)"
set_slvt_count [expr {$at_limit + 1}]
write_db $::env(FLOW_BAD_DB)
puts "[expr {$at_limit + 1}] SLVT of $cells cells in $::env(FLOW_BAD_DB)"
