# Top, 1.6 GHz grade (level ebe_top_1600): the settings that differ by grade
# The make files read this file (the Makefile and flow/ebe_top/config.mk),
# and so do the constraints (constraints/grade.tcl), which take only
# NAME = VALUE lines and comments.

# Core clock period in the functional mode (ps); it also bounds the
# crossings between clk and hclk and the core reset's wire.
CLK_PERIOD_PS = 625

# Threshold voltages that placement, the clock tree and repair may use:
# SLVT joins where repair needs it, within 32% of the cells.
GRADE_USE_VT = LVT SLVT

# Column clock aim (ps): how much earlier routing makes each column's
# registers against its lanes' than the tree step's estimate, at SS and FF.
# With the 1.5 GHz aims the grade's routed columns stand 3.6 to 5.6 ps after
# their lanes at SS and -1.5 to +5.4 ps at FF in flat timing, within the
# 10 ps limit. Aims of 4 and 4, which would centre them, left global
# routing 2 tracks over at column 2's FIFO, so the grade keeps 8 and 6
# (runs: grade_1600).
TOP_COLUMN_DRIFT_SLOW = 8
TOP_COLUMN_DRIFT_FAST = 6

# Budget of scan_en in the top's timing views (ps), which the views take
# with the enable left free, as the lane's spine-facing inputs
SPINE_BUDGET_PS = 302.5
