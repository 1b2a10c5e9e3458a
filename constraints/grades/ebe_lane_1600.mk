# Lane partition, 1.6 GHz grade (level ebe_lane_1600): the settings that differ by grade
# The make files read this file (the Makefile and flow/ebe_lane/config.mk),
# and so do the constraints (constraints/grade.tcl), which take only
# NAME = VALUE lines and comments.

# Core clock period in the functional mode (ps)
CLK_PERIOD_PS = 625

# Spine-facing port budget (ps): a path from a spine flop to a lane port
# register, or back, has the period less 20 ps of uncertainty, split evenly
# between the two sides of the boundary (605 ps, 302.5 on each side).
SPINE_BUDGET_PS = 302.5

# Threshold voltages that placement, the clock tree and repair may use:
# SLVT joins where repair needs it, within 32% of the cells.
GRADE_USE_VT = LVT SLVT

# Largest fanout of a net in the flow's repair, which the scan enable's tree
# must keep (64 loads a net)
FLOW_MAX_FANOUT = 64
