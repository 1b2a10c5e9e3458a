# Top, layout flow

# Read the functional constraints.
source constraints/ebe_top_func.sdc

# Free scan_en again, so that hold repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]

# Give scan_en the 10 ns of a shift cycle, as the shift mode does.
# It changes only between shift and capture. A bound from the port takes
# precedence over the crossings' one-period bound from clk, which would
# otherwise time scan_en into the hclk registers.
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
