# Top clock trees

# Build the clk trunk and the column taps before the tree builder, which
# then builds only the column subtrees and the hclk tree that the hook
# lists in CTS_ARGS.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_build.tcl

# Repair after the tree, against the constraints read again
# The flow's own repair runs before the hook and would time the ports
# against ideal clocks, so it is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export TOP_FLOW_SDC = $(SDC_FILE)

# Hold margin, for this repair and global routing's
# Flat timing reads hold inside a lane a few ps worse than the lane alone,
# and the top's estimated wires are replaced by extracted ones.
export HOLD_SLACK_MARGIN = 10

# The lane's registers' insertion behind its clk pin, at each corner
export TOP_LANE_SLOW_INSERTION = $(LANE_ABSTRACT)/ebe_lane_ss_insertion.txt
export TOP_LANE_FAST_INSERTION = $(LANE_ABSTRACT)/ebe_lane_ff_insertion.txt

# Drift of each column against its lanes from the placement estimate to the
# routed layout, at SS and FF in ps (cts_repair.tcl), from the grade's
# settings, which derive it from that grade's routed layouts
export TOP_COLUMN_DRIFT_SLOW TOP_COLUMN_DRIFT_FAST
