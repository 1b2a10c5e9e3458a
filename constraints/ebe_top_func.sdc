# Top, functional mode

# Core clock, at the period of the level's speed grade
source constraints/grade.tcl
create_clock -name clk -period [grade CLK_PERIOD_PS] [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core-clock inputs: records, line-start strobes, span ready
set core_inputs [get_ports {rec_valid rec_data[*] line_start[*] span_ready[*]}]
set_input_delay {*}$core -max 300 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Core-clock outputs: record ready, spans
set core_outputs [get_ports {rec_ready span_valid[*] span_data[*]}]
set_output_delay {*}$core -max 265 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB-Lite inputs
# hresetn is released synchronously to hclk and is timed as a data input.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$fabric -max 560 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

# AHB-Lite outputs and the interrupt
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$fabric -max 560 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Core reset
# rst_n is asynchronous and enters only two-flop synchronizers. Bound its
# wire to one core period and leave its hold unchecked.
set_max_delay -ignore_clock_latency [grade CLK_PERIOD_PS] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The bridge holds its request word stable while the request is up, and every
# handshake bit enters a synchronizer. Bound each crossing to one core period
# so that the word settles before the request is seen, and leave hold unchecked.
set_max_delay -ignore_clock_latency [grade CLK_PERIOD_PS] -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency [grade CLK_PERIOD_PS] -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Scan ports, idle in this mode
# The last port of each direction carries the hclk chain and is timed to
# hclk, the others to clk.
set hclk_scan [expr {[llength [get_ports scan_in[*]]] - 1}]
set clk_scan_in {}
set clk_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  switch -- [get_full_name $port] \
    "scan_in\[$hclk_scan\]" { set hclk_scan_in $port } \
    "scan_out\[$hclk_scan\]" { set hclk_scan_out $port } \
    default { lappend [expr {[get_property $port direction] eq "input" ? "clk_scan_in" : "clk_scan_out"}] $port }
}
set_input_delay {*}$core -max 300 $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max 265 $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$fabric -max 300 $hclk_scan_in
set_input_delay {*}$fabric -min 0 $hclk_scan_in
set_output_delay {*}$fabric -max 265 $hclk_scan_out
set_output_delay {*}$fabric -min 0 $hclk_scan_out

# Time no setup from scan_in to the registers, but keep its hold. With
# scan_en at 0 it reaches only the unselected inputs of scan flops, here and
# in the lanes.
set_false_path -setup -from [get_ports scan_in[*]]

# Time no setup to scan_out from the registers either, since nothing outside
# reads it in this mode. The shift mode times both ports against their own
# budgets.
set_false_path -setup -to [get_ports scan_out[*]]
