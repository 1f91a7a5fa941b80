# Urchin-BGS splat-and-slice unit, functional and shift modes (times in ps, loads in fF)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]

# Clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slice cache views are typical only, so their delays get
# 10% each way in place of the 5% on kit cells.
set memories [get_lib_cells */fakeram7_64x28]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Mode
# Scan enable is held low in the functional mode and high in shift. The flow
# gives no mode and leaves it free, so that both kinds of path are repaired.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
if {$mode eq "shift"} { set_case_analysis 1 [get_ports scan_en] }

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Partition ports, 600 ps outside against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {core_rst_n cfg_* ctl_valid ctl_cmd* ctl_row* spl_* rfl_* slc_in_*}]
set_input_delay {*}$core -max 600 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {ctl_done upd_* slc_out_*}]
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min 0 $outputs
