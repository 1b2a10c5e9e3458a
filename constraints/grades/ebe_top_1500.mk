# Top, 1.5 GHz grade (level ebe_top): the settings that differ by grade
# The make files read this file (the Makefile and flow/ebe_top/config.mk),
# and so do the constraints (constraints/grade.tcl), which take only
# NAME = VALUE lines and comments.

# Core clock period in the functional mode (ps); it also bounds the
# crossings between clk and hclk and the core reset's wire.
CLK_PERIOD_PS = 666.67

# Threshold voltages that placement, the clock tree and repair may use
GRADE_USE_VT = LVT

# Column clock aim (ps): how much earlier routing makes each column's
# registers against its lanes' than the tree step's estimate, at SS and FF.
# Routing moved the columns 7 to 10 ps at SS and 3 to 4 ps at FF. FF takes
# 6, because the tree step adds a buffer only where both corners are over
# 5 ps early, and with 4 a column 7 ps early at SS got none.
TOP_COLUMN_DRIFT_SLOW = 8
TOP_COLUMN_DRIFT_FAST = 6

# Budget of scan_en in the top's timing views (ps), which the views take
# with the enable left free, as the lane's spine-facing inputs
SPINE_BUDGET_PS = 323
