# Flow settings of the splat-and-slice unit

set design bgs_splat_slice
set rtl_folder unit
set macro_masters {fakeram7_64x28}

# Synthesis, on the same derivation of the ABC target as the tile
set synth_options {-booth -extra-map +/choices/kogge-stone.v}
set synth_vt_tags {L SL}
set abc_delay_ps 700
set abc_load_ff 3.898

# Floorplan, a 2:1 landscape outline frozen with the RTL at 52% starting
# utilization
set die_size {103.14 51.57}
set core_utilization 0.52
set core_margin 1.08

# The cache macros stand in two stacks of four across the interpolator.
# Slots follow the instance names: u_cache0 to u_cache3 hold x parity 0
# and stand west with their pins east (MY), u_cache4 to u_cache7 hold x
# parity 1 and stand flush with the east edge, pins west (R0), so each x
# lerp takes one macro of each stack at the same height. The channel is
# sized for the interpolator logic, which sits between the pin edges.
# Stacked SRAMs stand two rows apart. Abutted, the lowest pin of each
# upper SRAM broke M4 spacing to the obstruction of the one below.
set cache_channel 30.0
set stack_gap 0.54
set macro_slots {
  fakeram7_64x28 {
    {{$ux - 2 * $w - $cache_channel} {$cy - 2 * $h - 1.5 * $stack_gap} MY}
    {{$ux - 2 * $w - $cache_channel} {$cy - $h - 0.5 * $stack_gap}     MY}
    {{$ux - 2 * $w - $cache_channel} {$cy + 0.5 * $stack_gap}          MY}
    {{$ux - 2 * $w - $cache_channel} {$cy + $h + 1.5 * $stack_gap}     MY}
    {{$ux - $w}                      {$cy - 2 * $h - 1.5 * $stack_gap} R0}
    {{$ux - $w}                      {$cy - $h - 0.5 * $stack_gap}     R0}
    {{$ux - $w}                      {$cy + 0.5 * $stack_gap}          R0}
    {{$ux - $w}                      {$cy + $h + 1.5 * $stack_gap}     R0}
  }
}
set macro_orientations {R0 MX MY R180}
set macro_halo 1.0

# Channels between facing pin edges, one per level of the stacks. The same
# 0.045 um of width per signal as in the tile is asked of each.
set macro_channels {
  {level0 {fakeram7_64x28 0} {fakeram7_64x28 4}}
  {level1 {fakeram7_64x28 1} {fakeram7_64x28 5}}
  {level2 {fakeram7_64x28 2} {fakeram7_64x28 6}}
  {level3 {fakeram7_64x28 3} {fakeram7_64x28 7}}
}
set channel_um_per_signal 0.045

# Pin groups: edge, span as fractions from the south or west end, ports.
# The splat stream enters from the top's west edge and the slice stream
# returns to its east edge, so spl_* stand on the west edge and slc_* on
# the east edge, each facing its own side of the top. The south edge faces
# the tiles: the update bus under the splat logic, the refill words under
# the cache.
set pin_groups {
  {north 0.40 0.60 {core_clk core_rst_n}}
  {west  0.10 0.90 {spl_*}}
  {east  0.05 0.95 {slc_*}}
  {south 0.02 0.40 {upd_*}}
  {south 0.42 0.98 {rfl_*}}
  {south 0.20 0.60 {ctl_* cfg_* scan_*}}
}

# no ECO region in the unit
set eco_spares {}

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
