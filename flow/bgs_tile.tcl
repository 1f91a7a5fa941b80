# Flow settings of the tile

set design bgs_tile
set rtl_folder tile
set macro_masters {fakeram_256x64 fakeregfile_64x64}

# Synthesis. ABC maps against 700 ps: the period less the uncertainty
# (30), setup (50), clock to QN (60), the 5% derate (50) and about 100 ps
# of wire, which the mapper does not see. With the stock target it met its
# own model and recovered area into ripple carries. Adders take a
# Kogge-Stone carry tree and multipliers Booth encoding.
set synth_options {-booth -extra-map +/choices/kogge-stone.v}
set synth_vt_tags {L SL}
set abc_delay_ps 700
set abc_load_ff 3.898
set kept_registers {*read_select*}

# Floorplan. The outline was frozen with the RTL, square at 52% starting
# utilization.
set die_size {131.76 131.76}
set core_utilization 0.52
set core_margin 1.08

# Macro slots, one per instance in name order. Positions are the lower-left
# corner in um, from the core box (lx ly ux uy), its centre (cx cy) and the
# macro size (w h). R0 has the pins on the west edge, MY on the east edge.
set macro_slots {
  fakeram_256x64 {
    {{$lx}      {$ly}      MY}
    {{$lx}      {$uy - $h} MY}
    {{$ux - $w} {$ly}      R0}
    {{$ux - $w} {$uy - $h} R0}
    {{$cx - $w} {$ly}      R0}
    {{$cx}      {$ly}      MY}
  }
  fakeregfile_64x64 {
    {{$cx - $w} {$uy - $h} R0}
    {{$cx}      {$uy - $h} MY}
  }
}
set macro_orientations {R0 MX MY R180}
set macro_halo 1.0

# Channels between facing pin edges, each named by its west and east macro
# (master and slot). Its signals leave the channel on M3 and M5, and half
# of those tracks are left to the logic placed in it, which gives about
# 0.045 um of width per signal.
set macro_channels {
  {west_south {fakeram_256x64 0} {fakeram_256x64 4}}
  {east_south {fakeram_256x64 5} {fakeram_256x64 2}}
  {west_north {fakeram_256x64 1} {fakeregfile_64x64 0}}
  {east_north {fakeregfile_64x64 1} {fakeram_256x64 3}}
}
set channel_um_per_signal 0.045

# Pin groups: edge, the span along it as fractions from its south or west
# end, and the port patterns
set pin_groups {
  {north 0.05 0.95 {core_clk core_rst_n ctl_* cfg_* upd_* rfl_*}}
  {west  0.38 0.62 {edge_w_*}}
  {east  0.38 0.62 {edge_e_*}}
  {south 0.05 0.95 {scan_*}}
}

# Region of the late normalizer change: global placement holds the output
# register in it, placement density is kept low, and spare gates are seeded
# there.
set eco_register {u_normalize.doubled_target_* normalize_rf_write_data*}
set eco_box {0.40 0.42 0.60 0.58}
set eco_max_density 50
set eco_spares {XOR2x1 12 AO22x1 12 NAND2x1 12 INVx1 12}

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# placement
set place_density 0.55
set max_fanout 24
set scan_chains 2
set scan_exclude {}
set setup_margin 0.0
