# ASAP7 cells of the clock tree and filler

# clock tree, LVT like the flops
set clock_root_buffer BUFx12f[vt_suffix $primary_vt]
set clock_buffers [list BUFx4[vt_suffix $primary_vt] BUFx8[vt_suffix $primary_vt] \
  BUFx12f[vt_suffix $primary_vt]]
set macro_clock_buffer BUFx4[vt_suffix $primary_vt]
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
