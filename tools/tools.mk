# Tool invocations

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version 2>&1 | tail -1)
SYNTH_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)) \
             $(SRAM_LIBS)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(SRAM_LEFS)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# run_synth: netlist, report folder
define run_synth
	SYNTH_TOP='$(LEVEL)' SYNTH_FILES='$(RTL_FILES)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_SDC='$(FUNC_SDC)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES)' \
	SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_OUT='$(1)' SYNTH_REPORTS='$(2)' NUM_CORES='$(NUM_CORES)' \
	$(SYNTH_EXE) --run-record $(2)/run.json tools/synth/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	@# gatesyn only warns (SDC-002) where a constraint fails, and would go on without it.
	@if grep -q 'SDC-002' $(2)/synth.log; then grep 'SDC-002' $(2)/synth.log | head -5; \
	  echo "synth: FAIL, a constraint did not run ($(FUNC_SDC))"; rm -f $(1); exit 1; fi
endef

# Place and route: the stock flow, run on the router
PNR_EXE ?= /usr/local/bin/laypnr
PNR_VERSION = $(shell $(PNR_EXE) -version 2>&1 | tail -1)
ORFS_FLAGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
             WORK_HOME=$(CURDIR)/$(BUILD)/orfs FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
             OPENROAD_EXE=$(PNR_EXE) PROJECT_DIR=$(CURDIR) LEVEL_BUILD=$(CURDIR)/$(BUILD)

# run_orfs: stock flow targets, without the project's own make flags
define run_orfs
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory $(ORFS_FLAGS) $(1)
endef

# run_write_def: database, DEF
define run_write_def
	DATABASE='$(1)' DEF_OUT='$(2)' $(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) \
	  flow/scripts/write_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# run_handoff_netlist: level, database, netlist
# The delivered netlist, written from the level's database without the cells
# that have no signal pin (scripts/handoff_netlist.tcl).
define run_handoff_netlist
	mkdir -p $(dir $(3))
	DESIGN='$(1)' DATABASE='$(2)' OUT='$(3)' $(PNR_EXE) -exit -no_init -no_splash -threads 1 \
	  scripts/handoff_netlist.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	grep -h '^handoff_netlist' $(3).log
endef

# Project checks on a DEF
OPENROAD_EXE ?= openroad
PYTHON ?= python3

# run_check_floorplan: DEF, report
define run_check_floorplan
	LEVEL='$(LEVEL)' DEF_IN='$(1)' FLOW_CONFIG='flow/$(LEVEL)/config.mk' LEFS='$(CHECK_LEFS)' \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl 2>&1 | tee $(2); \
	test $${PIPESTATUS[0]} -eq 0
endef

# run_count_slvt: DEF, report
define run_count_slvt
	$(PYTHON) scripts/count_slvt.py $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
endef

# Sign-off
SIGNOFF_EXE ?= signoff

# run_early: layout or netlist, out folder
define run_early
	$(SIGNOFF_EXE) run signoff/$(SIGNOFF_LEVEL).toml --early $(1) --out $(2)
endef

# run_placed_timing: DEF, report
TIMING_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
              $(SRAM_LIBS)
define run_placed_timing
	FLOW_HOME='$(FLOW_HOME)' LEFS='$(CHECK_LEFS)' LIBS='$(TIMING_LIBS)' DEF_IN='$(1)' SDC='$(FUNC_SDC)' \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) scripts/placed_timing.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	sed -n '/^worst slack/,$$p' $(2).log > $(2)
endef

# run_routed_timing: DEF, report
# Setup at SS and hold at SS and FF, in each mode, one session each.
TIMING_LIBS_FF = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_FF_nldm_2*.lib*))) \
                 $(SRAM_LIBS)
define run_routed_timing
	@rm -f $(2).log
	@for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; echo "routed timing: $$mode at $$corner"; \
	  if [ $$corner = SS ]; then libs='$(TIMING_LIBS)'; else libs='$(TIMING_LIBS_FF)'; fi; \
	  FLOW_HOME='$(FLOW_HOME)' LEFS='$(CHECK_LEFS)' LIBS="$$libs" DEF_IN='$(1)' REPORT='$(2)' \
	  SDC="constraints/$(LEVEL)_$$mode.sdc" MODE=$$mode CORNER=$$corner \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) scripts/routed_timing.tcl >> $(2).log 2>&1 \
	    || { grep '^routed_timing' $(2).log; tail -5 $(2).log; exit 1; }; \
	done
	@grep '^routed_timing' $(2).log | tee $(2)
endef

# run_views: database, parasitics, views folder, work folder
# One session for each corner, the slow one last, since it writes the
# abstract that is the views' make target. The SRAMs have a typical view only.
TIMING_LIBS_TT = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_2*.lib*))) \
                 $(SRAM_LIBS)
VIEW_LIBS_ss = $(TIMING_LIBS)
VIEW_LIBS_tt = $(TIMING_LIBS_TT)
VIEW_LIBS_ff = $(TIMING_LIBS_FF)
define run_views
	$(foreach corner,tt ff ss,DATABASE='$(1)' SPEF='$(2)' VIEWS='$(3)' WORK='$(4)' SDC='$(FUNC_SDC)' \
	  DESIGN='$(LEVEL)' CORNER=$(corner) LIBS='$(VIEW_LIBS_$(corner))' \
	  $(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) scripts/write_views.tcl > $(4)/views_$(corner).log 2>&1 \
	  || { tail -20 $(4)/views_$(corner).log; exit 1; };) true
endef

# run_picture: DEF, PNG, optional um a pixel
define run_picture
	QT_QPA_PLATFORM=offscreen LEFS='$(CHECK_LEFS)' DEF_IN='$(1)' PICTURE='$(2)' RESOLUTION='$(3)' \
	$(OPENROAD_EXE) -exit -no_init -no_splash scripts/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Top level

# run_check_floorplan for the top: DEF, report
ifeq ($(LEVEL),ebe_top)
define run_check_floorplan
	DEF_IN='$(1)' FLOW_CONFIG='flow/ebe_top/config.mk' LEFS='$(CHECK_LEFS)' \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 scripts/check_top_floorplan.tcl 2>&1 | tee $(2); \
	test $${PIPESTATUS[0]} -eq 0
endef
endif

# run_top_bumps: DEF, TOML, log
define run_top_bumps
	DEF_IN='$(1)' BUMPS_OUT='$(2)' LEFS='$(CHECK_LEFS)' \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 scripts/top_bumps.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

# run_early_top: placed DEF, out folder, with the lane's views
define run_early_top
	$(SIGNOFF_EXE) run signoff/$(SIGNOFF_LEVEL).toml -D lane_views=$(LANE_ABSTRACT) --early $(1) --out $(2)
endef

# Four-state reset check of both levels' RTL
RESET_CHECK ?= tools/sim/reset_check.sh
define run_reset_check
	$(RESET_CHECK) $(1)
endef

# The top bench at fewer lanes, in a copy of the sources with cases for them
TOP_LANES_BENCH ?= tools/sim/run_top_lanes.sh
define run_top_lanes
	$(TOP_LANES_BENCH) $(1)
endef

# Equivalence of a level's netlist to its RTL
EQUIV_EXE ?= $(PYTHON) tools/eqcheck/run.py
EQUIV_THREADS ?= 4
define run_equivalence
	$(EQUIV_EXE) $(LEVEL) --netlist $(1) --threads $(EQUIV_THREADS) --out build/eqcheck/$(SIGNOFF_LEVEL)
endef

# run_equal_thresholds: the ECO lane with its solder threshold tied to
# MIN_SPACE against the base lane, then a copy with one gate swapped, whose
# proof must fail
define run_equal_thresholds
	$(PYTHON) tools/eqcheck/equal_thresholds.py --threads $(EQUIV_THREADS)
	$(PYTHON) tools/eqcheck/equal_thresholds.py --broken --threads $(EQUIV_THREADS)
endef

# Late change ECO on a copy of the routed lane
# run_eco_base: folder holding the copy of 6_final.odb
define run_eco_base
	BASE_DB='$(1)/6_final.odb' BASE_NETLIST='$(1)/base.v' BASE_DEF='$(1)/base.def' \
	$(PNR_EXE) -exit -no_init -no_splash -threads 4 flow/ebe_lane_eco/base.tcl > $(1)/base.log 2>&1 \
	  || { tail -20 $(1)/base.log; exit 1; }
endef

# run_eco: base database, patch, results folder
define run_eco
	BASE_DB='$(1)' ECO_PATCH='$(2)' ECO_OUT='$(3)' FILL_CELLS='$(ECO_FILL_CELLS)' \
	SLVT_LEF='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
	$(PNR_EXE) -exit -no_init -no_splash -threads 4 flow/ebe_lane_eco/eco.tcl > $(3)/eco.log 2>&1 \
	  || { tail -20 $(3)/eco.log; exit 1; }
	grep '^eco:' $(3)/eco.log
endef

# run_eco_gds: stream the ECO variant's 6_final.def, with the SLVT cells'
# layouts that its second gap sum uses
define run_eco_gds
	mkdir -p build/eco_lane/orfs/logs/asap7/ebe_lane/eco
	$(call run_orfs,do-gds WORK_HOME=$(CURDIR)/build/eco_lane/orfs FLOW_VARIANT=eco LEVEL_BUILD=$(CURDIR)/build/eco_lane \
	  ASAP7_USE_VT='LVT SLVT')
endef

# run_eco_timing: DEF, report folder
# One session for each mode and corner; the first extracts the wires.
define run_eco_timing
	@for run in func:SS func:FF shift:SS shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; echo "eco timing: $$mode at $$corner"; \
	  if [ $$corner = SS ]; then libs='$(TIMING_LIBS)'; else libs='$(TIMING_LIBS_FF)'; fi; \
	  FLOW_HOME='$(FLOW_HOME)' LEFS='$(CHECK_LEFS)' LIBS="$$libs" DEF_IN='$(1)' SPEF='$(2)/routed.spef' \
	  SDC="constraints/$(LEVEL)_$$mode.sdc" MODE=$$mode CORNER=$$corner \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 scripts/eco_timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 \
	    || { grep '^eco_timing' $(2)/$${mode}_$$corner.log; exit 1; }; \
	done
	@grep -h '^eco_timing' $(2)/func_SS.log $(2)/func_FF.log $(2)/shift_SS.log $(2)/shift_FF.log | tee $(2)/timing.txt
endef
