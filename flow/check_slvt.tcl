# SLVT share of the placed standard cells of one level
source $::env(FLOW_ROOT)/flow/platform.tcl

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Taps, filler and decap are left out, and so are macros and partitions.
array set flavour {L 0 SL 0 R 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> tag]} {
    error "[$inst getName] is a [$master getName], of no known threshold flavour"
  }
  incr flavour($tag)
  incr cells
}
if {$cells == 0} {
  error "no standard cells in $::env(FLOW_DB)"
}

set share [expr {100.0 * $flavour(SL) / $cells}]
set detail [format "%.3f %% of %d cells (SLVT %d, LVT %d, RVT %d), limit %d %%, in %s" \
  $share $cells $flavour(SL) $flavour(L) $flavour(R) $slvt_limit_pct $::env(FLOW_DB)]
if {100 * $flavour(SL) > $slvt_limit_pct * $cells} {
  puts "FAIL slvt: $detail"
  exit 1
}
puts "PASS slvt: $detail"
