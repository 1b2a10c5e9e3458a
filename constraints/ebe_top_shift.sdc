# Top, scan shift mode

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Every port but the clocks gets 30% of the shift period. The hclk chain and
# the AHB-Lite ports are timed to hclk, all else to clk.
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set core_inputs [get_ports {rst_n rec_valid rec_data[*] line_start[*] span_ready[*]}]
set core_outputs [get_ports {rec_ready span_valid[*] span_data[*]}]

# The last scan port of each direction carries the hclk chain.
set hclk_scan [expr {[llength [get_ports scan_in[*]]] - 1}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set input [expr {[get_property $port direction] eq "input"}]
  if {[get_full_name $port] in [list "scan_in\[$hclk_scan\]" "scan_out\[$hclk_scan\]"]} {
    lappend [expr {$input ? "fabric_inputs" : "fabric_outputs"}] $port
  } else {
    lappend [expr {$input ? "core_inputs" : "core_outputs"}] $port
  }
}
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan enable
# scan_en takes the same budget against both shift clocks with both values
# live, so that shift, the capture cycle and the enable's own paths to every
# scan flop and clock gate are timed. Each clock's registers are timed
# against that clock's budget. The budget on the other clock reaches them
# as a crossing, which is bounded by one shift period, since the one core
# period that bounds the clock crossings below would count the 3000 ps budget in.
set_input_delay {*}$core -max 3000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

# Core reset, as in the functional mode
# rst_n is asynchronous and enters only two-flop synchronizers. Bound its
# input delay and wire to one shift period and leave its hold unchecked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk, bounded as in the functional mode to one
# core period of the level's speed grade
source constraints/grade.tcl
set_max_delay -ignore_clock_latency [grade CLK_PERIOD_PS] -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency [grade CLK_PERIOD_PS] -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
