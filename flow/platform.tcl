# ASAP7 views and cell choices shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Threshold flavours, LVT first: it gives the flops, ties and clock buffers.
# RVT is left out, because the area is the same and the limit is on SLVT alone.
set vt_tags {L SL}
set primary_vt L

proc vt_suffix {tag} {
  return "_ASAP7_75t_$tag"
}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by corner, from the run-time copy that the Makefile unpacks
set lib_dir $::env(FLOW_LIB_DIR)
set corner_libs(ss) {}
set corner_libs(ff) {}
foreach tag $vt_tags {
  set vt ${tag}VT
  foreach {corner key} {ss SS ff FF} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${key}_nldm_${date}.lib
    }
    lappend corner_libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${key}_nldm_220123.lib
  }
}

# RVT only for the clock gate that the RTL instantiates and for the port
# driver that the SDC names
set clock_gate_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach {corner key} {ss SS ff FF} {
  set rvt_libs($corner) [list $lib_dir/asap7sc7p5t_SEQ_RVT_${key}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_${key}_nldm_220122.lib]
}

# The macros ship one typical view, read at both corners
proc macro_lef {master} {
  return $::platform_dir/lef/$master.lef
}
proc macro_lib {master} {
  return $::platform_dir/lib/NLDM/$master.lib
}

# Cells kept out of mapping and repair. The platform bars the fractional
# drives for pin access. DFFHQx4 has no scan twin, so flops must map to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* DFFASRHQN* ICG* DHL* DLL*}

set scan_twin(DFFHQNx1) SDFHx1
set scan_twin(DFFHQNx2) SDFHx2
set scan_twin(DFFHQNx3) SDFHx3

set tie_lo_cell TIELOx1[vt_suffix $primary_vt]
set tie_hi_cell TIEHIx1[vt_suffix $primary_vt]
set buffer_cell BUFx2[vt_suffix $primary_vt]
set tap_cell TAPCELL[vt_suffix $primary_vt]
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set m4_pitch 0.048

# Partition routing: M1 carries the rails and cell pins, signals M2 to M5.
set signal_layers M2-M5
set top_layer M5

# Taps every 25 um in each row, staggered by row, keep every cell within
# about 13 um of a tap along each well, well inside the kit's 30 um.
set tap_distance 25

# the specification's limit on SLVT cells at every level
set slvt_limit_pct 28
