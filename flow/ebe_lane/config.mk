# Lane partition

export DESIGN_NAME = ebe_lane
export DESIGN_NICKNAME = ebe_lane
export PLATFORM = asap7
LANE_FLOW = $(PROJECT_DIR)/flow/ebe_lane

# Speed grade: the settings that differ by grade, from the file that the
# project's make names in GRADE_SETTINGS (constraints/grades/LEVEL_GRADE.mk)
include $(GRADE_SETTINGS)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Synthesis
# The netlist comes from the project's own synthesis step.
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/ebe_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ebe_lane_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# Libraries
# LVT first, which gives the flops, clock buffers, taps and fill. SLVT joins
# only where repair needs it, within 32% of the cells, at the grades that
# list it.
export ASAP7_USE_VT ?= $(GRADE_USE_VT)
export CORNER = WC
export CORNERS = slow fast
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Keep DFFHQx4 out of repair too, since it has no scan twin. The platform
# sets this list after this file is read, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
# Core 166.158 x 83.16 um (2:1, 3,077 sites by 308 rows) at 66% for cells,
# taps and macros. The first outline, derived from the first synthesis with
# 30% growth, came out at 62% once placed, so the core was scaled to the
# placed area.
export DIE_AREA = 0 0 168.318 85.32
export CORE_AREA = 1.08 1.08 167.238 84.24
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export TAPCELL_TCL = $(LANE_FLOW)/taps.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# Routing layers: signals up to M6, pins on M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = clk 4
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(LANE_FLOW)/merger_room.tcl

# Clock tree, routing and the final database
# Each later stage has its settings and hooks in files named after it, so
# that a change there reruns that stage and the ones after it alone.
include $(LANE_FLOW)/cts.mk
include $(LANE_FLOW)/route.mk
