name,figure,value
bgs_splat_slice-base,bench_grid_rows,24
bgs_splat_slice-base,bench_iteration_cycles,1619
bgs_splat_slice-base,bench_refill_cycles,78
bgs_splat_slice-base,bench_slice_cycles,4766
bgs_splat_slice-base,bench_slice_latency_cycles,11
bgs_splat_slice-base,bench_slice_pixels,3072
bgs_splat_slice-base,bench_splat_cycles,3072
bgs_splat_slice-base,bench_splat_pixels,3072
bgs_splat_slice-base,cell_area_um2,2124.04
bgs_splat_slice-base,core_area_um2,4989.42
bgs_splat_slice-base,die_area_um2,5318.93
bgs_splat_slice-base,excepted_endpoints,0
bgs_splat_slice-base,exceptions,2
bgs_splat_slice-base,hold_slack_ns,0.002057
bgs_splat_slice-base,period_ns,1
bgs_splat_slice-base,power_mw,28.1117
bgs_splat_slice-base,setup_slack_ns,0.00367
bgs_splat_slice-base,synth_cells,14604
bgs_splat_slice-base,timed_endpoints,5908
bgs_splat_slice-base,wire_length_um,89053.7
bgs_tile-base,bench_grid_rows,24
bgs_tile-base,bench_iteration_cycles,1619
bgs_tile-base,bench_refill_cycles,78
bgs_tile-base,bench_slice_cycles,4766
bgs_tile-base,bench_slice_latency_cycles,11
bgs_tile-base,bench_slice_pixels,3072
bgs_tile-base,bench_splat_cycles,3072
bgs_tile-base,bench_splat_pixels,3072
bgs_tile-base,cell_area_um2,4665.1
bgs_tile-base,core_area_um2,16796.2
bgs_tile-base,die_area_um2,17360.7
bgs_tile-base,excepted_endpoints,0
bgs_tile-base,exceptions,2
bgs_tile-base,hold_slack_ns,0.006022
bgs_tile-base,period_ns,1
bgs_tile-base,power_mw,43.867
bgs_tile-base,setup_slack_ns,0.005584
bgs_tile-base,synth_cells,25929
bgs_tile-base,timed_endpoints,23438
bgs_tile-base,wire_length_um,260023
bgs_tile-round,bench_grid_rows,24
bgs_tile-round,bench_iteration_cycles,1619
bgs_tile-round,bench_refill_cycles,78
bgs_tile-round,bench_slice_cycles,4766
bgs_tile-round,bench_slice_latency_cycles,11
bgs_tile-round,bench_slice_pixels,3072
bgs_tile-round,bench_splat_cycles,3072
bgs_tile-round,bench_splat_pixels,3072
bgs_tile-round,cell_area_um2,4669.08
bgs_tile-round,core_area_um2,16796.2
bgs_tile-round,die_area_um2,17360.7
bgs_tile-round,excepted_endpoints,0
bgs_tile-round,exceptions,2
bgs_tile-round,hold_slack_ns,0.006022
bgs_tile-round,period_ns,1
bgs_tile-round,power_mw,43.868
bgs_tile-round,setup_slack_ns,0.005585
bgs_tile-round,synth_cells,25932
bgs_tile-round,timed_endpoints,23438
bgs_tile-round,wire_length_um,260552
urchin_bgs-base,bench_grid_rows,24
urchin_bgs-base,bench_iteration_cycles,1619
urchin_bgs-base,bench_refill_cycles,78
urchin_bgs-base,bench_slice_cycles,4766
urchin_bgs-base,bench_slice_latency_cycles,11
urchin_bgs-base,bench_slice_pixels,3072
urchin_bgs-base,bench_splat_cycles,3072
urchin_bgs-base,bench_splat_pixels,3072
urchin_bgs-base,cell_area_um2,994.633
urchin_bgs-base,core_area_um2,166926
urchin_bgs-base,die_area_um2,168804
urchin_bgs-base,excepted_endpoints,170
urchin_bgs-base,exceptions,9
urchin_bgs-base,hold_slack_ns,0.003013
urchin_bgs-base,max_delays_ns,24
urchin_bgs-base,period_ns,1
urchin_bgs-base,power_mw,207.085
urchin_bgs-base,setup_slack_ns,0.020657
urchin_bgs-base,slice_row_overhead_cycles,70.5833
urchin_bgs-base,splat_row_overhead_cycles,0
urchin_bgs-base,synth_cells,3342
urchin_bgs-base,timed_endpoints,5678
urchin_bgs-base,wire_length_um,177258
urchin_bgs-round,bench_grid_rows,24
urchin_bgs-round,bench_iteration_cycles,1619
urchin_bgs-round,bench_refill_cycles,78
urchin_bgs-round,bench_slice_cycles,4766
urchin_bgs-round,bench_slice_latency_cycles,11
urchin_bgs-round,bench_slice_pixels,3072
urchin_bgs-round,bench_splat_cycles,3072
urchin_bgs-round,bench_splat_pixels,3072
urchin_bgs-round,cell_area_um2,994.633
urchin_bgs-round,core_area_um2,166926
urchin_bgs-round,die_area_um2,168804
urchin_bgs-round,excepted_endpoints,170
urchin_bgs-round,exceptions,9
urchin_bgs-round,hold_slack_ns,0.003013
urchin_bgs-round,max_delays_ns,24
urchin_bgs-round,period_ns,1
urchin_bgs-round,power_mw,207.088
urchin_bgs-round,setup_slack_ns,0.020657
urchin_bgs-round,slice_row_overhead_cycles,70.5833
urchin_bgs-round,splat_row_overhead_cycles,0
urchin_bgs-round,synth_cells,3342
urchin_bgs-round,timed_endpoints,5678
urchin_bgs-round,wire_length_um,177258
