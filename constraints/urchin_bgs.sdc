# Urchin-BGS top level, functional and shift modes (times in ps, loads in fF)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]

# Clocks
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
set fabric_period [expr {$mode eq "shift" ? 10000 : 2000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Scan enable is held low in the functional mode and high in shift. The flow
# gives no mode and leaves it free, so that both kinds of path are repaired.
if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
if {$mode eq "shift"} { set_case_analysis 1 [get_ports scan_en] }

# Drivers and loads
set slice_outputs [get_ports {slice_in_ready slice_out_valid slice_out_chroma*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 $slice_outputs

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Splat stream, west edge
set splat_inputs [get_ports {splat_valid splat_luma* splat_u* splat_v* splat_conf*}]
set_input_delay {*}$core -max 450 $splat_inputs
set_input_delay {*}$core -min 0 $splat_inputs
set_output_delay {*}$core -max 450 [get_ports splat_ready]
set_output_delay {*}$core -min 0 [get_ports splat_ready]

# Slice stream, east edge
set slice_inputs [get_ports {slice_in_valid slice_in_luma* slice_out_ready}]
set_input_delay {*}$core -max 650 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 650 $slice_outputs
set_output_delay {*}$core -min 0 $slice_outputs

# AHB-Lite, north edge
set bus_budget 1000
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric -max $bus_budget $bus_inputs
set_input_delay {*}$fabric -min 0 $bus_inputs
set_output_delay {*}$fabric -max $bus_budget $bus_outputs
set_output_delay {*}$fabric -min 0 $bus_outputs

# The interrupt leaves the fabric domain beside the bus, for an interrupt
# controller on the bus clock, so it gets the bus budget.
set_output_delay {*}$fabric -max $bus_budget [get_ports irq]
set_output_delay {*}$fabric -min 0 [get_ports irq]

# Core reset
# The port is asynchronous and reaches only the first stage of its
# synchronizer, so that path is bounded to one core period with no hold check.
# The zero input delay only starts the bound, which replaces the setup check.
set reset_first_stage [get_pins u_reset_sync.u_sync.meta*/D]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $reset_first_stage

# Crossings
# Every path between the clocks ends at a first stage of a two-flop
# synchronizer. Each is bounded to one period of the clock that samples it,
# and its hold check is false, because the clocks have no phase relation.
set core_first_stages [get_pins u_core_sync.*.meta*/D]
set fabric_first_stages [get_pins u_fabric_sync.*.meta*/D]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $core_first_stages
set_max_delay -ignore_clock_latency $fabric_period -from [get_clocks core_clk] -to $fabric_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $fabric_first_stages

# The bus reset goes from its port straight to a core synchronizer. The path
# starts at the port's own input delay, so its bound adds the bus budget to
# the core period and leaves one core period inside the block.
set bus_reset_first_stage [get_pins u_core_sync.u_fabric_reset.meta*/D]
set_max_delay -ignore_clock_latency [expr {$bus_budget + $core_period}] -from [get_ports hresetn] -to $bus_reset_first_stage
