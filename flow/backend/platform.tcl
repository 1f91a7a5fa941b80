# ASAP7 cells of the clock tree and filler

# clock tree, LVT like the flops
set clock_root_buffer BUFx12f[vt_suffix $primary_vt]
set clock_buffers [list BUFx4[vt_suffix $primary_vt] BUFx8[vt_suffix $primary_vt] \
  BUFx12f[vt_suffix $primary_vt]]
set macro_clock_buffer BUFx4[vt_suffix $primary_vt]
set macro_clock_offset 2.0

# delay cell of the tree balance and its step at the slow corner (ps)
set clock_balance_cell BUFx4[vt_suffix $primary_vt]
set clock_balance_step 23.0
# a small branch later than its net's mean by this many steps moves up
set clock_balance_late 1.5
set clock_macro_masters $macro_masters

# Filler, widest first, with decap where it fits. Every flavour in the
# block, RVT for the clock gates and port drivers too, needs its own, or
# filler_placement stops (DPL-0050).
set fill_cells {}
foreach tag {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# Every repair keeps 10% of slew and load in hand: long nets came out of
# routing up to 20 ps over the slow corner's limit at the top, and up to
# 50 ps in the tile.
if {[info commands flow_repair_design] eq ""} {
  rename repair_design flow_repair_design
  proc repair_design {args} {
    flow_repair_design -slew_margin 10 -cap_margin 10 {*}$args
  }
}
