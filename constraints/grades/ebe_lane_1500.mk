# Lane partition, 1.5 GHz grade (level ebe_lane): the settings that differ by grade
# The make files read this file (the Makefile and flow/ebe_lane/config.mk),
# and so do the constraints (constraints/grade.tcl), which take only
# NAME = VALUE lines and comments.

# Core clock period in the functional mode (ps)
CLK_PERIOD_PS = 666.67

# Spine-facing port budget (ps): a path from a spine flop to a lane port
# register, or back, has the period less 20 ps of uncertainty, split evenly
# between the two sides of the boundary (646 ps, 323 on each side).
SPINE_BUDGET_PS = 323

# Threshold voltages that placement, the clock tree and repair may use
GRADE_USE_VT = LVT
