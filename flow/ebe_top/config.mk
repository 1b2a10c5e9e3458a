# Top

export DESIGN_NAME = ebe_top
export DESIGN_NICKNAME = ebe_top
export PLATFORM = asap7
TOP_FLOW = $(PROJECT_DIR)/flow/ebe_top

# Speed grade: the settings that differ by grade, from the file that the
# project's make names in GRADE_SETTINGS (constraints/grades/LEVEL_GRADE.mk)
include $(GRADE_SETTINGS)

# Synthesis
# The netlist comes from the project's synthesis step, with the lanes as
# black boxes.
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/ebe_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ebe_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# Lane abstract, timing views and layout
LANE_ABSTRACT ?= $(PROJECT_DIR)/build/ebe_lane/abstract
LANE_LEF = $(LANE_ABSTRACT)/ebe_lane.lef
LANE_SLOW_LIB = $(LANE_ABSTRACT)/ebe_lane_ss.lib
LANE_FAST_LIB = $(LANE_ABSTRACT)/ebe_lane_ff.lib
export ADDITIONAL_GDS = $(LANE_ABSTRACT)/ebe_lane.gds
export GDS_ALLOW_EMPTY = fakeram.*

# Libraries
# LVT first, which gives the flops, clock buffers, taps and fill. SLVT joins
# only where repair needs it, within 32% of the cells, at the grades that
# list it.
export ASAP7_USE_VT ?= $(GRADE_USE_VT)
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# Keep DFFHQx4 out of repair too: it has no scan twin. The platform sets the
# list after this file, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
# Two rows of lanes on either side of a 25 um spine, 8 um channels and 4 um
# to the die edge. The die and core follow from the lane's own outline and
# LANES, so the lane abstract must exist before this file is read.
export LANES ?= 8
TOP_OUTLINE := $(shell tclsh $(TOP_FLOW)/outline.tcl $(LANE_LEF) $(LANES))
ifneq ($(words $(TOP_OUTLINE)),8)
  $(error No top outline from $(LANE_LEF) and LANES=$(LANES))
endif
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export SCAN_CHAINS = clk 4 hclk 1

# Routing layers: signals up to M7, M8 and M9 for power, pins on M4 and M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# Regions hold the spine's cells during global placement. Its timing-driven
# mode is off, because the buffers it adds join no region and are pushed
# out into the channels. Repair follows global placement instead.
export PLACE_DENSITY = 0.60
# Spine regions and strap bands (regions.tcl)
# The bands hold the cell density to 25% within 0.6 um of each M5 strap
# pair, and the regions are sized at 80% of what the density allows. With
# 90% and no bands, M4 overflowed beside the straps (runs: top_overflow).
export SPINE_STRAP_DENSITY ?= 25
export SPINE_STRAP_REACH ?= 0.6
export SPINE_REGION_FILL ?= 0.8
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/free_regions.tcl
export SKIP_REPORT_METRICS = 0

# Clock trees, routing and the final database
# Each later stage has its settings and hooks in files named after it, so
# that a change there reruns that stage and the ones after it alone.
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/final.mk
