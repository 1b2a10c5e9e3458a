# Lane partition, layout flow

# Read the functional constraints.
source constraints/ebe_lane_func.sdc

# Free scan_en again, so that hold repair also sees the shift paths.
unset_case_analysis [get_ports scan_en]

# Give scan_en the 10 ns of a shift cycle, as the shift mode does.
# It changes only between shift and capture, so 15 core cycles are allowed.
set_input_delay {*}$core -max [grade SPINE_BUDGET_PS] [get_ports scan_en]
set_input_delay {*}$core -min 17 [get_ports scan_en]
set_multicycle_path -setup 15 -from [get_ports scan_en]
set_multicycle_path -hold 14 -from [get_ports scan_en]

# Repair hold on the inputs against the shift mode's minimum of 0 too.
# The functional minimum of 17 ps leaves the configuration inputs short of
# hold in shift at FF.
set_input_delay {*}$core -min 0 [get_ports {rec_valid rec_data[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_n scan_in[*]}]

# Repair span_ready's hold 8 ps beyond its budget, and not the flow's 10.
# Its window is narrow. The routed wires took about 6 ps of hold there, and
# what is left goes to its setup.
set_input_delay {*}$core -min -18 [get_ports span_ready]

# Cap every net's fanout where the grade sets a limit
# At 1.6 GHz repair built the scan enable's tree of larger buffers, with up
# to 66 loads on a net, over the 64 that the scan target allows.
if {[info exists ::grade(FLOW_MAX_FANOUT)]} {
  set_max_fanout [grade FLOW_MAX_FANOUT] [current_design]
}
