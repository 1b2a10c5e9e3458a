# Lane partition, functional mode

# Core clock, at the period of the level's speed grade
source constraints/grade.tcl
create_clock -name clk -period [grade CLK_PERIOD_PS] [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Hold scan_en low in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Spine-facing inputs: records, configuration, reset
# Each path runs from a spine flop to a port register of the lane. The period
# less 20 ps of uncertainty is split evenly (SPINE_BUDGET_PS: 323 ps at
# 1.5 GHz, 302.5 at 1.6 GHz), and the shortest outside delay is the spine
# flop's clock-to-output at FF (27 ps) less 10 ps of hold margin.
set spine_inputs [get_ports {rec_valid rec_data[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$core -max [grade SPINE_BUDGET_PS] $spine_inputs
set_input_delay {*}$core -min 17 $spine_inputs

# Spine-facing outputs
# The shortest outside delay is the spine flop's hold at FF (2 ps) and the
# same 10 ps of margin.
set spine_outputs [get_ports {rec_ready cfg_ack cfg_rdata[*] line_done}]
set_output_delay {*}$core -max [grade SPINE_BUDGET_PS] $spine_outputs
set_output_delay {*}$core -min -12 $spine_outputs

# Span port
# The span pins face the top's own span ports, so they take the top's budgets
# (300 ps in, 265 ps out) and 40 ps more for the top's wire to the die edge.
# span_ready is held to tighter budgets each way for the top's clock. The
# top's budget counts from its registers' mean, unshared with the lane's
# pin, so the derates on the 300 ps at SS from the clk port to the lane's
# pin take about 30 ps of setup, and on the 250 ps at FF about 25 ps of
# hold, of which the top's input buffer gives back 10. The rest allows for
# the top's registers standing off the lane's.
set_input_delay {*}$core -max 380 [get_ports span_ready]
set_input_delay {*}$core -min -20 [get_ports span_ready]
set_output_delay {*}$core -max 305 [get_ports {span_valid span_data[*]}]
set_output_delay {*}$core -min -12 [get_ports {span_valid span_data[*]}]

# Scan ports, idle in this mode
set_input_delay {*}$core -max [grade SPINE_BUDGET_PS] [get_ports scan_in[*]]
set_input_delay {*}$core -min 17 [get_ports scan_in[*]]
set_output_delay {*}$core -max [grade SPINE_BUDGET_PS] [get_ports scan_out[*]]
set_output_delay {*}$core -min -12 [get_ports scan_out[*]]
