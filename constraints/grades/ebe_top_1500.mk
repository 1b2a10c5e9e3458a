# Top, 1.5 GHz grade (level ebe_top): the settings that differ by grade
# The make files read this file (the Makefile and flow/ebe_top/config.mk),
# and so do the constraints (constraints/grade.tcl), which take only
# NAME = VALUE lines and comments.

# Core clock period in the functional mode (ps); it also bounds the
# crossings between clk and hclk and the core reset's wire.
CLK_PERIOD_PS = 666.67

# Threshold voltages that placement, the clock tree and repair may use
GRADE_USE_VT = LVT
