# Lane partition, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port but the clock gets 30% of the shift period.
# scan_en takes the same budget with both values live, so that shift, the
# capture cycle at the shift clock and the enable's own paths to every scan
# flop and clock gate are all timed.
set inputs [get_ports {rec_valid rec_data[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_n span_ready scan_in[*] scan_en}]
set outputs [all_outputs]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs
