# Fellah-EBE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Remove a target whose recipe failed
# A check writes its report as it runs, so a failed check's report would
# otherwise pass as up to date when make runs again on the same inputs.
.DELETE_ON_ERROR:

LEVEL ?= ebe_lane
LANES ?= 8
NUM_CORES ?= 8

# Speed grade: 1500 builds the levels ebe_lane and ebe_top, 1600 the levels
# ebe_lane_1600 and ebe_top_1600, from the same RTL, flow and constraints.
# What differs by grade (the clock period, the lane's spine budget, the
# threshold voltages that repair may use) is in one settings file for each
# level and grade, constraints/grades/LEVEL_GRADE.mk, which the flow's make files
# and the constraints (constraints/grade.tcl) read.
GRADE ?= 1500
GRADE_TAG = $(if $(filter 1500,$(GRADE)),,_$(GRADE))
SIGNOFF_LEVEL = $(LEVEL)$(GRADE_TAG)
BUILD ?= build/$(SIGNOFF_LEVEL)
GRADE_FILE := constraints/grades/$(LEVEL)_$(GRADE).mk
GRADE_FILES := $(GRADE_FILE) constraints/grade.tcl
include $(GRADE_FILE)
export GRADE
export GRADE_SETTINGS := $(CURDIR)/$(GRADE_FILE)

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(SRAM_LEFS)

include tools/tools.mk

# Level settings
DESIGN_JSON := designs/$(LEVEL).json
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
endif
FUNC_SDC := constraints/$(LEVEL)_func.sdc
SHIFT_SDC := constraints/$(LEVEL)_shift.sdc
FLOW_SDC := constraints/$(LEVEL)_flow.sdc
SYNTH_BLACKBOXES_ebe_top := ebe_lane
SYNTH_PARAMETERS_ebe_top := LANES=$(LANES)
SYNTH_BLACKBOXES = $(SYNTH_BLACKBOXES_$(LEVEL))
FINAL_TIMING_ebe_lane = $(BUILD)/final/timing.txt $(BUILD)/final/route_check.txt
FINAL_TIMING_ebe_top = $(FINAL_TIMING_ebe_lane)
SYNTH_PARAMETERS = $(SYNTH_PARAMETERS_$(LEVEL))

NETLIST := $(BUILD)/synth/$(LEVEL).v
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/$(LEVEL)/base
# Settings and hooks that only a later stage reads are named after it
# (cts.mk, cts_build.tcl), so that a change there reruns that stage and the
# ones after it, and not the floorplan.
stage_files = $(wildcard flow/$(LEVEL)/$(1).mk flow/$(LEVEL)/$(1)_*.tcl)
LATE_FILES = $(foreach stage,cts route final,$(call stage_files,$(stage)))
FLOW_FILES := flow/$(LEVEL)/config.mk $(filter-out $(LATE_FILES),$(wildcard flow/$(LEVEL)/*.tcl flow/scripts/*.tcl)) \
              $(FLOW_SDC) $(FUNC_SDC) $(GRADE_FILES)
STAMPS := $(BUILD)/stamps

.PHONY: help ci signoff synth floorplan place cts route final views early reset-check equivalence scan-shift ir-split FORCE
help:
	@echo "make ci            the checks of every landing: benches, mutants, both flows, early sign-off"
	@echo "make signoff       every level to GDS, then a whole sign-off run of each"
	@echo "make lane-place    synthesis, floorplan and placement of ebe_lane"
	@echo "make top-synth     synthesis of ebe_top, with the lanes as black boxes"
	@echo "make STAGE LEVEL=ebe_lane|ebe_top   STAGE: synth floorplan place cts route final views early"
	@echo "make equivalence LEVEL=...   the level's last netlist against its RTL"
	@echo "make reset-check   four-state simulation of both levels' reset"
	@echo "make top-hclk-ports  the AHB-Lite ports' slack against the hclk registers' mean; top-hclk-tree lists the tree"
	@echo "make cycle-check-demo  one added bias stage must stop every lane run at a cycle mismatch"
	@echo "make bench-lanes    every top bench run at BENCH_LANES=5 lanes, in a copy with cases for them"
	@echo "make workload-check-demo  the case generator must refuse a workload of 96-crossing lines"
	@echo "GRADE=1600         any of these for the 1.6 GHz grade (levels ebe_lane_1600, ebe_top_1600)"
	@echo "make grade-signoff the 1.6 GHz grade to GDS, then its whole sign-off runs and scripts"
	@echo "NUM_CORES=$(NUM_CORES) threads for one level at a time"

# Checks that every landing must pass
ci:
	scripts/ci.sh

# Sign-off of every level of both revisions from a clean checkout: the base
# revision's lane to GDS and views, then its top on them, each with a whole
# sign-off run, then the project's own scripts; then the changed revision
# (eco-signoff). Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS is added to every sign-off run (make release: --release).
SIGNOFF_FLAGS ?=
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory base-signoff || failed="$$failed base"; \
	$(MAKE) --no-print-directory eco-signoff || failed="$$failed changed"; \
	$(MAKE) --no-print-directory grade-signoff || failed="$$failed grade-1600"; \
	if [ -n "$$failed" ]; then echo "signoff: failed in:$$failed"; exit 1; fi; \
	echo "signoff: both revisions and the 1.6 GHz grade, every step passed"

.PHONY: release base-signoff eco-signoff grade-signoff
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

base-signoff:
	$(MAKE) --no-print-directory lane-place lane-final lane-views
	$(MAKE) --no-print-directory top-place top-final
	@failed=""; \
	for step in "$(SIGNOFF_EXE) run signoff/ebe_lane.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)" \
	            "$(SIGNOFF_EXE) run signoff/ebe_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)" \
	            "$(MAKE) --no-print-directory ir-split" "$(MAKE) --no-print-directory flat-timing" \
	            "$(MAKE) --no-print-directory lane-scan-shift" "$(MAKE) --no-print-directory top-scan-shift" \
	            "$(MAKE) --no-print-directory lane-equivalence" "$(MAKE) --no-print-directory top-equivalence" \
	            "$(MAKE) --no-print-directory reset-check"; do \
	  echo "== base: $$step"; $$step || failed="$$failed; $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: base revision failed$$failed"; exit 1; fi; \
	echo "signoff: base revision, every step passed"

# The 1.6 GHz grade of the base revision (levels ebe_lane_1600 and
# ebe_top_1600): its lane to GDS and views, its top on them, each with a
# whole sign-off run, then every project script for the grade. Its design
# files must match the base levels' at the grade's period.
grade-signoff:
	$(MAKE) --no-print-directory lane-place lane-final lane-views GRADE=1600
	$(MAKE) --no-print-directory top-place top-final GRADE=1600
	@failed=""; \
	for step in "$(PYTHON) scripts/grade_designs.py --check" \
	            "$(SIGNOFF_EXE) run signoff/ebe_lane_1600.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)" \
	            "$(SIGNOFF_EXE) run signoff/ebe_top_1600.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)" \
	            "$(MAKE) --no-print-directory ir-split GRADE=1600" "$(MAKE) --no-print-directory flat-timing GRADE=1600" \
	            "$(MAKE) --no-print-directory lane-scan-shift GRADE=1600" "$(MAKE) --no-print-directory top-scan-shift GRADE=1600" \
	            "$(MAKE) --no-print-directory lane-equivalence GRADE=1600" "$(MAKE) --no-print-directory top-equivalence GRADE=1600" \
	            "$(MAKE) --no-print-directory reset-check"; do \
	  echo "== grade 1600: $$step"; $$step || failed="$$failed; $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: 1.6 GHz grade failed$$failed"; exit 1; fi; \
	echo "signoff: 1.6 GHz grade, every step passed"

# The changed revision on the base revision's routed databases: the lane ECO
# and its views, the top streamed again and timed on them, the changed copy
# of the sources (eco-tree), and in that copy the whole sign-off run of each
# level and every project script: the drop split, flat timing, scan shift of
# every chain, equivalence of the ECO lane's netlist (and of the unchanged
# top's) to the changed RTL, and the four-state reset check of the changed RTL.
ECO_LANE_NETLIST = $(CURDIR)/$(ECO_LANE)/final/ebe_lane.v
ECO_TOP_NETLIST = $(CURDIR)/$(ECO_TOP)/final/ebe_top.v
eco-signoff:
	$(MAKE) --no-print-directory lane-final lane-views top-final
	$(MAKE) --no-print-directory lane-eco
	$(MAKE) --no-print-directory eco-patch-repeat
	$(MAKE) --no-print-directory lane-eco-views
	$(MAKE) --no-print-directory top-eco-gds
	$(MAKE) --no-print-directory top-eco-views
	$(MAKE) --no-print-directory eco-tree
	@failed=""; cd $(ECO_TREE); \
	for step in "$(SIGNOFF_EXE) run signoff/ebe_lane.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)" \
	            "$(SIGNOFF_EXE) run signoff/ebe_top.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)" \
	            "$(MAKE) --no-print-directory ir-split" "$(MAKE) --no-print-directory flat-timing" \
	            "$(MAKE) --no-print-directory lane-scan-shift SCAN_NETLISTS_ebe_lane=$(ECO_LANE_NETLIST)" \
	            "$(MAKE) --no-print-directory top-scan-shift SCAN_NETLISTS_ebe_top='$(ECO_TOP_NETLIST) $(ECO_LANE_NETLIST)'" \
	            "$(MAKE) --no-print-directory lane-equivalence EQUIV_NETLIST=$(ECO_LANE_NETLIST)" \
	            "$(MAKE) --no-print-directory top-equivalence EQUIV_NETLIST=$(ECO_TOP_NETLIST)" \
	            "$(MAKE) --no-print-directory reset-check"; do \
	  echo "== changed: $$step"; eval "$$step" || failed="$$failed; $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: changed revision failed$$failed"; exit 1; fi; \
	echo "signoff: changed revision, every step passed"

# The lane bench's cycle compare, shown to fail on an RTL copy with one
# more pipeline stage
.PHONY: cycle-check-demo
cycle-check-demo:
	scripts/cycle_check_demo.sh

# The case generator's sustained-workload rules, shown to refuse a workload
# of short lines that meets every other rule
.PHONY: workload-check-demo
workload-check-demo:
	$(PYTHON) scripts/workload_check_demo.py

# Every top bench run at BENCH_LANES lanes, in a copy of the sources under
# build/top_lanes with cases generated for that many lanes
BENCH_LANES ?= 5
.PHONY: bench-lanes
bench-lanes:
	$(call run_top_lanes,$(BENCH_LANES))

# Formal checks of the lane's surviving mutants
.PHONY: formal eco-equal-thresholds
formal:
	FLOW_HOME=$(FLOW_HOME) verify/formal/run.sh

# The ECO lane, its solder threshold tied to MIN_SPACE, against the base lane
eco-equal-thresholds:
	$(call run_equal_thresholds)

# Four-state simulation of the reset at both levels
reset-check:
	$(call run_reset_check,ebe_lane ebe_top)

# Equivalence of the level's last netlist to its RTL
EQUIV_NETLIST ?= $(BUILD)/final/$(LEVEL).v
equivalence:
	$(call run_equivalence,$(EQUIV_NETLIST))

# Scan shift through every chain of the level's routed netlist; the top's
# run takes the lane's netlist too
SCAN_NETLISTS_ebe_lane = build/ebe_lane$(GRADE_TAG)/final/ebe_lane.v
SCAN_NETLISTS_ebe_top = build/ebe_top$(GRADE_TAG)/final/ebe_top.v build/ebe_lane$(GRADE_TAG)/final/ebe_lane.v
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(LEVEL) $(SCAN_NETLISTS_$(LEVEL)) --build build/scan_shift/$(SIGNOFF_LEVEL) \
	  --report $(BUILD)/final/scan_shift.txt --threads $(NUM_CORES)

# Flat timing of the top with each lane from its own netlist and parasitics,
# and the clock arrival at every level's registers; two sessions side by side.
# It reads both levels' last whole sign-off runs (netlists, parasitics of each
# corner and the top's report), so run those first.
.PHONY: flat-timing
FLAT_LANE_SIGNOFF ?= build/signoff/ebe_lane$(GRADE_TAG)
FLAT_TOP_SIGNOFF ?= build/signoff/ebe_top$(GRADE_TAG)
FLAT_STA ?= $(or $(shell command -v sta),$(PNR_EXE))
FLAT_LIBS = $(filter-out %/ebe_lane_ss.lib %/ebe_lane_ff.lib,$(1))
flat-timing:
	GRADE_SETTINGS=$(CURDIR)/constraints/grades/ebe_top_$(GRADE).mk \
	$(PYTHON) scripts/flat_timing.py --lane-signoff $(FLAT_LANE_SIGNOFF) --top-signoff $(FLAT_TOP_SIGNOFF) \
	  --top-def $(FLAT_TOP_SIGNOFF)/layout/final.def \
	  --libs-ss '$(call FLAT_LIBS,$(TIMING_LIBS))' --libs-ff '$(call FLAT_LIBS,$(TIMING_LIBS_FF))' --lanes $(LANES) \
	  --sta $(FLAT_STA) --jobs 2 --threads $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 )) --out build/flat$(GRADE_TAG)

# Static drop of each rail: the lane's own share, the top's, and their sum
ir-split:
	$(PYTHON) scripts/ir_split.py --lane build/signoff/ebe_lane$(GRADE_TAG)/report.json --top build/signoff/ebe_top$(GRADE_TAG)/report.json

# The top's drop with the lane's supply straps cut into SUPPLY_PIECES pieces
# (16 in the hand-off views), to show that the figure has converged. It
# reads the lane's whole sign-off run, as the top's own does.
SUPPLY_PIECES ?= 32
PIECES_DIR = build/ir_pieces/$(SUPPLY_PIECES)
.PHONY: ir-pieces pieces
ir-pieces:
	$(MAKE) --no-print-directory lane-pieces SUPPLY_PIECES=$(SUPPLY_PIECES)
	$(SIGNOFF_EXE) run signoff/ebe_top.toml -D lane_views=$(PIECES_DIR)/views --only ir -j $(NUM_CORES) \
	  --out $(PIECES_DIR)/signoff

pieces:
	rm -rf $(PIECES_DIR) && mkdir -p $(PIECES_DIR)/views $(PIECES_DIR)/work
	cp $(ABSTRACT)/* $(PIECES_DIR)/views/
	export SUPPLY_PIECES=$(SUPPLY_PIECES); \
	$(call run_views,$(ORFS_RESULTS)/6_final.odb,$(BUILD)/final/$(LEVEL).spef,$(PIECES_DIR)/views,$(PIECES_DIR)/work)
	grep -c RECT $(PIECES_DIR)/views/$(LEVEL).lef

# Hand-off views of both revisions and of the 1.6 GHz grade (grade1600) at
# both levels: routed database (and its
# DEF), GDS, abstract, Liberty and SPEF at SS, TT and FF, netlist and the SDC
# of each mode, each from the level's final layout and its whole sign-off
# run, which must have passed. Run `make signoff` first. The changed top's
# database is the base top's, which the late change leaves as it is; its
# GDS, netlist and views are those of the changed revision. The SDC is the
# project's, written out in plain commands with the port budgets' reference
# pin, and each level's is then read back from the hand-off as an integrator
# reads it. The netlist is written from the level's database without the
# cells that have no signal pin (fill, decap, tap), as the flow writes the
# base revision's; the ECO stage's netlist of the changed lane keeps them.
# HANDOFF_REVISIONS=base takes the base revision alone. The grade's SDC is
# written with its own settings.
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_REVISIONS ?= base changed grade1600
.PHONY: handoff handoff-views
handoff:
	$(MAKE) --no-print-directory top-views
	$(if $(filter grade1600,$(HANDOFF_REVISIONS)),$(MAKE) --no-print-directory top-views GRADE=1600)
	$(MAKE) --no-print-directory handoff-views

# Sources of each revision's views
HANDOFF_BUILD_base_ebe_lane = build/ebe_lane
HANDOFF_BUILD_base_ebe_top = build/ebe_top
HANDOFF_BUILD_changed_ebe_lane = $(ECO_LANE)
HANDOFF_BUILD_changed_ebe_top = $(ECO_TOP)
HANDOFF_BUILD_grade1600_ebe_lane = build/ebe_lane_1600
HANDOFF_BUILD_grade1600_ebe_top = build/ebe_top_1600
HANDOFF_SIGNOFF_base_ebe_lane = build/signoff/ebe_lane
HANDOFF_SIGNOFF_base_ebe_top = build/signoff/ebe_top
HANDOFF_SIGNOFF_changed_ebe_lane = $(ECO_TREE)/build/signoff/ebe_lane
HANDOFF_SIGNOFF_changed_ebe_top = $(ECO_TREE)/build/signoff/ebe_top
HANDOFF_SIGNOFF_grade1600_ebe_lane = build/signoff/ebe_lane_1600
HANDOFF_SIGNOFF_grade1600_ebe_top = build/signoff/ebe_top_1600
HANDOFF_DATABASE_base_ebe_lane = build/ebe_lane/orfs/results/asap7/ebe_lane/base/6_final.odb
HANDOFF_DATABASE_base_ebe_top = build/ebe_top/orfs/results/asap7/ebe_top/base/6_final.odb
HANDOFF_DATABASE_changed_ebe_lane = $(ECO_RESULTS)/6_final.odb
HANDOFF_DATABASE_changed_ebe_top = $(HANDOFF_DATABASE_base_ebe_top)
HANDOFF_DATABASE_grade1600_ebe_lane = build/ebe_lane_1600/orfs/results/asap7/ebe_lane/base/6_final.odb
HANDOFF_DATABASE_grade1600_ebe_top = build/ebe_top_1600/orfs/results/asap7/ebe_top/base/6_final.odb

# Speed grade of each revision's constraints
HANDOFF_GRADE_base = 1500
HANDOFF_GRADE_changed = 1500
HANDOFF_GRADE_grade1600 = 1600
HANDOFF_TAG_grade1600 = _1600

# Cells that each revision's netlists use: the changed lane's second gap sum is SLVT
HANDOFF_FLAVOURS_base_ebe_lane = LVT
HANDOFF_FLAVOURS_base_ebe_top = LVT
HANDOFF_FLAVOURS_changed_ebe_lane = LVT SLVT
HANDOFF_FLAVOURS_changed_ebe_top = LVT
HANDOFF_FLAVOURS_grade1600_ebe_lane = LVT SLVT
HANDOFF_FLAVOURS_grade1600_ebe_top = LVT SLVT

# kit_libs: corner, flavours
kit_libs = $(foreach flavour,$(2),$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_2*.lib*)))
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(SRAM_LEFS)
READBACK_STA ?= sta

# run_handoff_sdc: level, build folder, sign-off run, lane views (top only), out folder, grade
# Both modes side by side, each in a session of its own.
define run_handoff_sdc
	rm -rf $(5) && mkdir -p $(5)
	pids=""; \
	for mode in func shift; do \
	  DESIGN=$(1) MODE=$$mode SDC=constraints/$(1)_$$mode.sdc NETLIST=$(2)/final/$(1).v \
	  GRADE_SETTINGS=$(CURDIR)/constraints/grades/$(1)_$(or $(6),$(GRADE)).mk \
	  SPEF_SS=$(3)/parasitics/SS.spef SPEF_FF=$(3)/parasitics/FF.spef \
	  LEFS='$(HANDOFF_LEFS) $(if $(4),$(4)/ebe_lane.lef)' \
	  LIBS_SS='$(call kit_libs,SS,LVT SLVT) $(SRAM_LIBS) $(if $(4),$(4)/ebe_lane_ss.lib)' \
	  LIBS_FF='$(call kit_libs,FF,LVT SLVT) $(SRAM_LIBS) $(if $(4),$(4)/ebe_lane_ff.lib)' \
	  OUT=$(5)/$(1)_$$mode.sdc WORK=$(5)/$$mode \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads 2 scripts/handoff_sdc.tcl > $(5)/$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h '^handoff_sdc' $(5)/func.log $(5)/shift.log; \
	if [ $$failed -ne 0 ]; then tail -5 $(5)/func.log $(5)/shift.log; exit 1; fi
endef

# run_handoff_readback: revision, level
# The SRAMs' views are typical only; the top reads the lane's delivered views.
define run_handoff_readback
$(PYTHON) scripts/handoff_readback.py --label $(1) --level $(2) --views $(HANDOFF)/$(1)/$(2) \
  --libs-ss '$(call kit_libs,SS,$(HANDOFF_FLAVOURS_$(1)_$(2))) $(if $(filter ebe_top,$(2)),$(HANDOFF)/$(1)/ebe_lane/ebe_lane_ss.lib,$(SRAM_LIBS))' \
  --libs-ff '$(call kit_libs,FF,$(HANDOFF_FLAVOURS_$(1)_$(2))) $(if $(filter ebe_top,$(2)),$(HANDOFF)/$(1)/ebe_lane/ebe_lane_ff.lib,$(SRAM_LIBS))' \
  --sta $(READBACK_STA) --jobs 4 --work $(HANDOFF_WORK)/$(1)/$(2)/readback
endef

# handoff_revision: revision
# The constraints of both levels, then their views.
define handoff_revision
.PHONY: handoff-views-$(1)
handoff-views-$(1):
	$$(call run_handoff_sdc,ebe_lane,$$(HANDOFF_BUILD_$(1)_ebe_lane),$$(HANDOFF_SIGNOFF_$(1)_ebe_lane),,$$(HANDOFF_WORK)/$(1)/ebe_lane,$$(HANDOFF_GRADE_$(1)))
	$$(call run_handoff_sdc,ebe_top,$$(HANDOFF_BUILD_$(1)_ebe_top),$$(HANDOFF_SIGNOFF_$(1)_ebe_top),$$(HANDOFF_BUILD_$(1)_ebe_lane)/abstract,$$(HANDOFF_WORK)/$(1)/ebe_top,$$(HANDOFF_GRADE_$(1)))
	$$(call run_handoff_netlist,ebe_lane,$$(HANDOFF_DATABASE_$(1)_ebe_lane),$$(HANDOFF_WORK)/$(1)/ebe_lane/netlist/ebe_lane.v)
	$$(call run_handoff_netlist,ebe_top,$$(HANDOFF_DATABASE_$(1)_ebe_top),$$(HANDOFF_WORK)/$(1)/ebe_top/netlist/ebe_top.v)
	$$(PYTHON) scripts/handoff.py --revision $(1) --level ebe_lane --build $$(HANDOFF_BUILD_$(1)_ebe_lane) \
	  --signoff $$(HANDOFF_SIGNOFF_$(1)_ebe_lane) --database $$(HANDOFF_DATABASE_$(1)_ebe_lane) \
	  --netlist $$(HANDOFF_WORK)/$(1)/ebe_lane/netlist/ebe_lane.v \
	  --constraints $$(HANDOFF_WORK)/$(1)/ebe_lane --out $$(HANDOFF)/$(1)/ebe_lane \
	  --signoff-name ebe_lane$$(HANDOFF_TAG_$(1))
	$$(PYTHON) scripts/handoff.py --revision $(1) --level ebe_top --build $$(HANDOFF_BUILD_$(1)_ebe_top) \
	  --signoff $$(HANDOFF_SIGNOFF_$(1)_ebe_top) --database $$(HANDOFF_DATABASE_$(1)_ebe_top) \
	  --netlist $$(HANDOFF_WORK)/$(1)/ebe_top/netlist/ebe_top.v \
	  --constraints $$(HANDOFF_WORK)/$(1)/ebe_top --out $$(HANDOFF)/$(1)/ebe_top \
	  --signoff-name ebe_top$$(HANDOFF_TAG_$(1))
endef
$(foreach revision,base changed grade1600,$(eval $(call handoff_revision,$(revision))))

# Views of every revision, then every read-back, all of which must pass
handoff-views: $(foreach revision,$(HANDOFF_REVISIONS),handoff-views-$(revision))
	@failed=""; \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,ebe_lane ebe_top,\
	  $(call run_handoff_readback,$(revision),$(level)) || failed="$$failed $(revision)/$(level)"; )) \
	if [ -n "$$failed" ]; then echo "handoff: read-back failed for$$failed"; exit 1; fi; \
	echo "handoff: every read-back passed ($(HANDOFF_REVISIONS))"

# The read-back shown to fail on the faulty constraints and views of
# tests/cases/handoff_sdc, with the base lane's hand-off
.PHONY: handoff-faults
handoff-faults:
	scripts/handoff_readback_faults.sh $(HANDOFF)/base/ebe_lane $(HANDOFF_WORK)/faults

# The lane's hand-off constraints from its own views, read back (make
# lane-handoff-check, in CI). Without a sign-off run, the flow's parasitics
# stand in at SS and at FF.
HANDOFF_CHECK ?= $(BUILD)/handoff_check
.PHONY: handoff-check
handoff-check:
	test "$(LEVEL)" = ebe_lane
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)/parasitics $(HANDOFF_CHECK)/views
	for corner in SS FF; do \
	  ln -s $(abspath $(BUILD)/final/$(LEVEL).spef) $(HANDOFF_CHECK)/parasitics/$$corner.spef; \
	  ln -s $(abspath $(BUILD)/final/$(LEVEL).spef) $(HANDOFF_CHECK)/views/$(LEVEL)_$$corner.spef; \
	done
	ln -s $(abspath $(BUILD)/final/$(LEVEL).v) $(HANDOFF_CHECK)/views/$(LEVEL).v
	$(call run_handoff_sdc,$(LEVEL),$(BUILD),$(HANDOFF_CHECK),,$(HANDOFF_CHECK)/sdc)
	cp $(HANDOFF_CHECK)/sdc/$(LEVEL)_func.sdc $(HANDOFF_CHECK)/sdc/$(LEVEL)_shift.sdc $(HANDOFF_CHECK)/views/
	$(PYTHON) scripts/handoff_readback.py --label flow --level $(LEVEL) --views $(HANDOFF_CHECK)/views \
	  --libs-ss '$(call kit_libs,SS,LVT) $(SRAM_LIBS)' --libs-ff '$(call kit_libs,FF,LVT) $(SRAM_LIBS)' \
	  --sta $(READBACK_STA) --jobs 4 --work $(HANDOFF_CHECK)/readback

# Late change as an ECO on a copy of the routed lane (make lane-eco): the
# patch at the nets, legalized with every base cell locked, routed
# incrementally and streamed, then compared with the base and timed
ECO_LANE := build/eco_lane
ECO_RESULTS := $(ECO_LANE)/orfs/results/asap7/ebe_lane/eco
# Fill of both flavours: the second gap sum is built of SLVT cells
ECO_FILL_CELLS := $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: eco
eco:
	test "$(LEVEL)" = ebe_lane
	rm -rf $(ECO_LANE) && mkdir -p $(ECO_LANE)/base $(ECO_RESULTS) $(ECO_LANE)/timing_base $(ECO_LANE)/timing_eco
	cp build/ebe_lane/orfs/results/asap7/ebe_lane/base/6_final.odb $(ECO_LANE)/base/
	$(call run_eco_base,$(ECO_LANE)/base)
	$(PYTHON) scripts/eco_patch.py --netlist $(ECO_LANE)/base/base.v --def $(ECO_LANE)/base/base.def \
	  --platform $(PLATFORM_DIR) --out $(ECO_LANE)/patch.tcl | tee $(ECO_LANE)/patch.txt
	$(call run_eco,$(ECO_LANE)/base/6_final.odb,$(ECO_LANE)/patch.tcl,$(ECO_RESULTS))
	$(call run_eco_gds)
	$(PYTHON) scripts/eco_check.py --platform $(PLATFORM_DIR) \
	  --base-def $(ECO_LANE)/base/base.def --eco-def $(ECO_RESULTS)/6_final.def \
	  --base-netlist $(ECO_LANE)/base/base.v --eco-netlist $(ECO_RESULTS)/6_final.v \
	  | tee $(ECO_LANE)/check.txt
	$(call run_eco_timing,$(ECO_LANE)/base/base.def,$(ECO_LANE)/timing_base)
	$(call run_eco_timing,$(ECO_RESULTS)/6_final.def,$(ECO_LANE)/timing_eco)
	mkdir -p $(ECO_LANE)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_LANE)/final/ebe_lane.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LANE)/final/ebe_lane.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_LANE)/final/ebe_lane.v
	cp $(ECO_LANE)/timing_eco/routed.spef $(ECO_LANE)/final/ebe_lane.spef

# Repeatability of the ECO patch (make eco-patch-repeat, after make lane-eco):
# the patch script runs on the base lane's netlist and DEF once for each hash
# seed, and every patch must equal the first byte for byte. Python's set order
# follows the hash seed, so a walk of a set in the script shows up here as a
# difference in the patch. Four seeds are used because two nets of a set come
# out in the same order under two seeds half the time.
ECO_REPEAT := $(ECO_LANE)/repeat
ECO_REPEAT_SEEDS ?= 1 2 3 4
ECO_PATCH_SCRIPT ?= scripts/eco_patch.py
.PHONY: eco-patch-repeat
eco-patch-repeat:
	test -s $(ECO_LANE)/base/base.v && test -s $(ECO_LANE)/base/base.def
	test $(words $(ECO_REPEAT_SEEDS)) -ge 2
	rm -rf $(ECO_REPEAT) && mkdir -p $(ECO_REPEAT)
	for seed in $(ECO_REPEAT_SEEDS); do \
	  echo "eco-patch-repeat: patch with PYTHONHASHSEED=$$seed"; \
	  PYTHONHASHSEED=$$seed $(PYTHON) $(ECO_PATCH_SCRIPT) --netlist $(ECO_LANE)/base/base.v \
	    --def $(ECO_LANE)/base/base.def --platform $(PLATFORM_DIR) \
	    --out $(ECO_REPEAT)/patch_$$seed.tcl > $(ECO_REPEAT)/patch_$$seed.txt \
	    || { tail -5 $(ECO_REPEAT)/patch_$$seed.txt; exit 1; }; \
	done
	cd $(ECO_REPEAT) && sha256sum patch_*.tcl
	first=$(ECO_REPEAT)/patch_$(firstword $(ECO_REPEAT_SEEDS)).tcl; \
	for seed in $(wordlist 2,$(words $(ECO_REPEAT_SEEDS)),$(ECO_REPEAT_SEEDS)); do \
	  cmp $$first $(ECO_REPEAT)/patch_$$seed.tcl \
	    || { echo "eco-patch-repeat: FAIL, seeds $(firstword $(ECO_REPEAT_SEEDS)) and $$seed wrote different patches"; \
	         diff $$first $(ECO_REPEAT)/patch_$$seed.tcl | head -20; exit 1; }; \
	done
	echo "eco-patch-repeat: PASS, $(words $(ECO_REPEAT_SEEDS)) hash seeds wrote the same patch"

# The changed revision's top (make top-eco-gds): the base top's layout, streamed
# again with the ECO lane's GDS in place of the base lane's
ECO_TOP := build/eco_top
ECO_TOP_RESULTS := $(ECO_TOP)/orfs/results/asap7/ebe_top/eco
.PHONY: eco-gds
eco-gds:
	test "$(LEVEL)" = ebe_top
	rm -rf $(ECO_TOP) && mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/orfs/logs/asap7/ebe_top/eco $(ECO_TOP)/final
	cp $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/
	$(call run_orfs,do-gds WORK_HOME=$(CURDIR)/$(ECO_TOP)/orfs FLOW_VARIANT=eco LEVEL_BUILD=$(CURDIR)/$(ECO_TOP) \
	  LANE_ABSTRACT=$(CURDIR)/$(ECO_LANE)/abstract)
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final/ebe_top.gds
	cp $(BUILD)/final/ebe_top.def $(BUILD)/final/ebe_top.v $(BUILD)/final/ebe_top.spef $(ECO_TOP)/final/
	grep -q '$(ECO_LANE)/abstract/ebe_lane.gds' $(ECO_TOP)/orfs/logs/asap7/ebe_top/eco/6_1_merge.log \
	  || { echo "eco-gds: FAIL, the merge did not read the ECO lane's GDS"; exit 1; }

# The changed revision's views (make lane-eco-views, then top-eco-views): the
# ECO lane's, as the base lane's; the top's from the base top's database and
# parasitics, timed on the ECO lane's views
.PHONY: eco-views eco-top-views-write
ifeq ($(LEVEL),ebe_top)
eco-views:
	rm -rf $(ECO_TOP)/abstract $(ECO_TOP)/views && mkdir -p $(ECO_TOP)/abstract $(ECO_TOP)/views
	$(MAKE) --no-print-directory LEVEL=ebe_top LANE_ABSTRACT=$(CURDIR)/$(ECO_LANE)/abstract eco-top-views-write
else
eco-views:
	rm -rf $(ECO_LANE)/abstract $(ECO_LANE)/views && mkdir -p $(ECO_LANE)/abstract $(ECO_LANE)/views
	$(call run_views,$(ECO_RESULTS)/6_final.odb,$(ECO_LANE)/timing_eco/routed.spef,$(ECO_LANE)/abstract,$(ECO_LANE)/views)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_LANE)/abstract/ebe_lane.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_LANE)/abstract/ebe_lane.v
endif

eco-top-views-write:
	case ' $(VIEW_LIBS_ss) $(VIEW_LIBS_tt) $(VIEW_LIBS_ff) ' in \
	  *' $(CURDIR)/$(ECO_LANE)/abstract/ebe_lane_ss.lib '*' $(CURDIR)/$(ECO_LANE)/abstract/ebe_lane_tt.lib '*' $(CURDIR)/$(ECO_LANE)/abstract/ebe_lane_ff.lib '*) ;; \
	  *) echo "eco-top-views: FAIL, the views would not read the ECO lane's Liberty"; exit 1 ;; esac
	$(call run_views,$(ORFS_RESULTS)/6_final.odb,$(BUILD)/final/$(LEVEL).spef,$(ECO_TOP)/abstract,$(ECO_TOP)/views)
	cp $(ECO_TOP)/final/ebe_top.v $(ECO_TOP)/final/ebe_top.spef $(ECO_TOP)/final/ebe_top.gds $(FUNC_SDC) $(SHIFT_SDC) $(ECO_TOP)/abstract/

# The changed revision's copy of the sources (make eco-tree): its RTL, model,
# cases and runs from the patches in eco/, the project's flow and checks, its
# own sign-off configurations and record of figures (eco/runs/signoff.csv,
# written by `signoff run --record` in the copy), and the synthesis of its
# RTL. Its levels are signed off from there (make eco-signoff).
ECO_TREE := build/eco_tree
.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	eco/make_changed.sh $(ECO_TREE)
	cp -r constraints flow scripts tools signoff doc runs Makefile $(ECO_TREE)/
	cp eco/signoff/ebe_lane.toml eco/signoff/ebe_top.toml $(ECO_TREE)/signoff/
	cp eco/runs/signoff.csv $(ECO_TREE)/runs/signoff.csv
	$(MAKE) -C $(ECO_TREE) --no-print-directory lane-synth top-synth

# Shorthands for each level
lane-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=ebe_lane $*
top-%: FORCE
	@$(MAKE) --no-print-directory LEVEL=ebe_top $*

# A stage runs again only when the content of its inputs or settings changes.
# Its stamp holds their hash and is rewritten only when that differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Log each stage's wall time.
define timed
	@start=$$(date +%s); $(1); echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/stage_times.txt
endef

# Synthesis
synth: $(NETLIST)

SYNTH_SCRIPTS := tools/synth/synth.tcl $(wildcard tools/synth/$(LEVEL).tcl)

$(STAMPS)/synth.sha: FORCE $(RTL_FILES) $(FUNC_SDC) $(GRADE_FILES) $(SYNTH_SCRIPTS)
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(GRADE_FILES) $(SYNTH_SCRIPTS) $(SYNTH_LIBS) $(SYNTH_LEFS),$(SYNTH_VERSION) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES) $(SYNTH_PARAMETERS))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D)/reports
	$(call timed,$(call run_synth,$@,$(@D)/reports),synth)

# Floorplan: netlist, scan flops, macros, pins, taps and grid
floorplan: $(BUILD)/floorplan/floorplan.def

$(STAMPS)/floorplan.sha: FORCE $(NETLIST) $(FLOW_FILES)
	$(call stamp,$(NETLIST) $(FLOW_FILES),$(PNR_VERSION))

$(BUILD)/floorplan/floorplan.def: $(STAMPS)/floorplan.sha
	@mkdir -p $(ORFS_RESULTS) $(@D)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call timed,$(call run_orfs,do-1_synth do-floorplan),floorplan)
	$(call run_write_def,$(ORFS_RESULTS)/2_floorplan.odb,$@)

# Placement: global placement, scan chains, repair and legal placement
place: $(BUILD)/place/placed.def $(BUILD)/place/floorplan_check.txt $(BUILD)/place/slvt.txt $(BUILD)/place/timing.txt

$(STAMPS)/place.sha: FORCE $(BUILD)/floorplan/floorplan.def $(FLOW_FILES)
	$(call stamp,$(ORFS_RESULTS)/2_floorplan.odb $(FLOW_FILES),$(PNR_VERSION))

$(BUILD)/place/placed.def: $(STAMPS)/place.sha
	@mkdir -p $(@D)
	$(call timed,$(call run_orfs,do-place),place)
	$(call run_write_def,$(ORFS_RESULTS)/3_place.odb,$@)

# Clock tree, routing and the final database
cts: $(BUILD)/cts/cts.def $(BUILD)/cts/slvt.txt
route: $(BUILD)/route/routed.def $(BUILD)/route/slvt.txt
final: $(BUILD)/final/$(LEVEL).def $(BUILD)/final/slvt.txt $(FINAL_TIMING_$(LEVEL))

$(STAMPS)/cts.sha: FORCE $(BUILD)/place/placed.def $(FLOW_FILES) $(call stage_files,cts)
	$(call stamp,$(ORFS_RESULTS)/3_place.odb $(FLOW_FILES) $(call stage_files,cts),$(PNR_VERSION))

$(BUILD)/cts/cts.def: $(STAMPS)/cts.sha
	@mkdir -p $(@D)
	$(call timed,$(call run_orfs,do-cts),cts)
	$(call run_write_def,$(ORFS_RESULTS)/4_cts.odb,$@)

$(STAMPS)/route.sha: FORCE $(BUILD)/cts/cts.def $(FLOW_FILES) $(call stage_files,route)
	$(call stamp,$(ORFS_RESULTS)/4_cts.odb $(FLOW_FILES) $(call stage_files,route),$(PNR_VERSION))

$(BUILD)/route/routed.def: $(STAMPS)/route.sha
	@mkdir -p $(@D)
	$(call timed,$(call run_orfs,do-route),route)
	$(call run_write_def,$(ORFS_RESULTS)/5_route.odb,$@)

$(STAMPS)/final.sha: FORCE $(BUILD)/route/routed.def $(FLOW_FILES) $(call stage_files,final)
	$(call stamp,$(ORFS_RESULTS)/5_route.odb $(FLOW_FILES) $(call stage_files,final),$(PNR_VERSION))

$(BUILD)/final/$(LEVEL).def: $(STAMPS)/final.sha
	@mkdir -p $(@D)
	$(call timed,$(call run_orfs,do-finish do-gds),final)
	$(call run_write_def,$(ORFS_RESULTS)/6_final.odb,$@)
	cp $(ORFS_RESULTS)/6_final.gds $(@D)/$(LEVEL).gds
	cp $(ORFS_RESULTS)/6_final.v $(@D)/$(LEVEL).v
	cp $(ORFS_RESULTS)/6_final.spef $(@D)/$(LEVEL).spef

# Hand-off views for the level above: abstract, a timing view of each
# corner, netlist, parasitics and constraints
ABSTRACT := $(BUILD)/abstract
views: $(ABSTRACT)/$(LEVEL).lef

$(STAMPS)/views.sha: FORCE $(BUILD)/final/$(LEVEL).def $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_FILES) scripts/write_views.tcl
	$(call stamp,$(ORFS_RESULTS)/6_final.odb $(BUILD)/final/$(LEVEL).spef $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_FILES) scripts/write_views.tcl,$(PNR_VERSION))

# The abstract is written last, so that a run stopped part way leaves no
# target and the views are made again.
$(ABSTRACT)/$(LEVEL).lef: $(STAMPS)/views.sha
	@mkdir -p $(@D) $(BUILD)/views
	rm -f $@
	cp $(BUILD)/final/$(LEVEL).v $(BUILD)/final/$(LEVEL).spef $(BUILD)/final/$(LEVEL).gds $(FUNC_SDC) $(SHIFT_SDC) $(@D)/
	$(call timed,$(call run_views,$(ORFS_RESULTS)/6_final.odb,$(BUILD)/final/$(LEVEL).spef,$(@D),$(BUILD)/views),views)

# Checks at every placement and on the final layout
# Each reruns when the content of its inputs changes, as the stages do.
define check
$(STAMPS)/$(1).sha: FORCE $(2)
	$$(call stamp,$(2),)

$(BUILD)/$(1): $(STAMPS)/$(1).sha
	$(3)
endef

PLACED := $(BUILD)/place/placed.def
$(eval $(call check,place/floorplan_check.txt,$(PLACED) flow/$(LEVEL)/config.mk $(GRADE_FILE) scripts/check_floorplan.tcl,$$(call run_check_floorplan,$(PLACED),$$@)))
$(eval $(call check,place/timing.txt,$(PLACED) $(FUNC_SDC) $(GRADE_FILES) scripts/placed_timing.tcl,$$(call run_placed_timing,$(PLACED),$$@)))
$(eval $(call check,place/placed.png,$(PLACED) scripts/picture.tcl,$$(call run_picture,$(PLACED),$$@)))
$(eval $(call check,place/slvt.txt,$(PLACED) scripts/count_slvt.py,$$(call run_count_slvt,$(PLACED),$$@)))
$(eval $(call check,cts/slvt.txt,$(BUILD)/cts/cts.def scripts/count_slvt.py,$$(call run_count_slvt,$(BUILD)/cts/cts.def,$$@)))
$(eval $(call check,route/slvt.txt,$(BUILD)/route/routed.def scripts/count_slvt.py,$$(call run_count_slvt,$(BUILD)/route/routed.def,$$@)))
$(eval $(call check,final/slvt.txt,$(BUILD)/final/$(LEVEL).def scripts/count_slvt.py,$$(call run_count_slvt,$(BUILD)/final/$(LEVEL).def,$$@)))
$(eval $(call check,final/routed.png,$(BUILD)/final/$(LEVEL).def scripts/picture.tcl,$$(call run_picture,$(BUILD)/final/$(LEVEL).def,$$@,0.4)))
$(eval $(call check,final/timing.txt,$(BUILD)/final/$(LEVEL).def $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_FILES) scripts/routed_timing.tcl,$$(call run_routed_timing,$(BUILD)/final/$(LEVEL).def,$$@)))
# Routed picture with the SRAMs outlined, 1,000 px wide
.PHONY: macro-picture
macro-picture: $(BUILD)/final/$(LEVEL).def
	$(PYTHON_EXE) scripts/macro_picture.py --gds $(BUILD)/final/$(LEVEL).gds --def $< \
	  $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(BUILD)/final/macros.png

# Router violations, overflow, unrouted nets and routed slack, against signoff/pending
ROUTE_LOGS := $(BUILD)/orfs/logs/asap7/$(LEVEL)/base
define run_check_route
	$(PYTHON) scripts/check_route.py --level $(SIGNOFF_LEVEL) --logs $(ROUTE_LOGS) --def $(1) --timing $(2) 2>&1 | tee $(3); \
	test $${PIPESTATUS[0]} -eq 0
endef
$(eval $(call check,final/route_check.txt,$(BUILD)/final/$(LEVEL).def $(BUILD)/final/timing.txt signoff/pending scripts/check_route.py,$$(call run_check_route,$(BUILD)/final/$(LEVEL).def,$(BUILD)/final/timing.txt,$$@)))

# Constraints and taps before routing: the placed lane, or the top's netlist
EARLY_INPUT_ebe_lane := $(BUILD)/place/placed.def
EARLY_INPUT_ebe_top := $(NETLIST)
EARLY_OUT_ebe_lane := build/signoff_early_lane$(GRADE_TAG)
EARLY_OUT_ebe_top := build/signoff_early_top$(GRADE_TAG)
early: $(EARLY_INPUT_$(LEVEL))
	$(call run_early,$<,$(EARLY_OUT_$(LEVEL)))

FORCE:

# ---------------------------------------------------------------------------
# Top level
# The top is placed with the lane as a hardened block: its floorplan is
# derived from the lane's abstract and from LANES, which synthesis used too.
ifeq ($(LEVEL),ebe_top)
export LANES
export LANE_ABSTRACT ?= $(CURDIR)/build/ebe_lane$(GRADE_TAG)/abstract
LANE_LEF := $(LANE_ABSTRACT)/ebe_lane.lef
LANE_SLOW_LIB := $(LANE_ABSTRACT)/ebe_lane_ss.lib
LANE_FAST_LIB := $(LANE_ABSTRACT)/ebe_lane_ff.lib
LANE_GDS := $(LANE_ABSTRACT)/ebe_lane.gds
FLOW_FILES += $(LANE_LEF) $(LANE_SLOW_LIB) $(LANE_FAST_LIB) $(LANE_ABSTRACT)/ebe_lane_ss_insertion.txt $(LANE_ABSTRACT)/ebe_lane_ff_insertion.txt
CHECK_LEFS += $(LANE_LEF)
TIMING_LIBS += $(LANE_SLOW_LIB)
TIMING_LIBS_FF += $(LANE_FAST_LIB)
TIMING_LIBS_TT += $(LANE_ABSTRACT)/ebe_lane_tt.lib

.PHONY: bumps early-placed

# The top's own floorplan check
$(BUILD)/place/floorplan_check.txt: scripts/check_top_floorplan.tcl

# Bump feed points for the IR analysis, from the top's power grid
bumps: signoff/ebe_top_bumps.toml

signoff/ebe_top_bumps.toml: $(BUILD)/floorplan/floorplan.def scripts/top_bumps.tcl
	$(call run_top_bumps,$<,$@,$(BUILD)/floorplan/bumps.log)

# Constraints and taps on the placed top
early-placed: $(BUILD)/place/placed.def
	$(call run_early_top,$<,$(EARLY_OUT_$(LEVEL)))

# hclk on the routed top: every register's arrival and clock cells, by branch
# (hclk-tree), and the AHB-Lite ports' slack in each mode with their budgets
# counted from the registers' mean arrival at each corner (hclk-ports). Both
# read the parasitics that the routed timing extracts.
.PHONY: hclk-tree hclk-ports
HCLK_INPUTS = LEFS='$(CHECK_LEFS)' LIBS_SS='$(TIMING_LIBS)' LIBS_FF='$(TIMING_LIBS_FF)' \
  DEF_IN='$(BUILD)/final/$(LEVEL).def' SPEF='$(BUILD)/final/routed.spef'
hclk-tree: $(BUILD)/final/timing.txt
	@echo "hclk tree: func"
	@$(HCLK_INPUTS) SDC='$(FUNC_SDC)' $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) \
	  scripts/hclk_tree.tcl > $(BUILD)/final/hclk_tree.log 2>&1 || { tail -5 $(BUILD)/final/hclk_tree.log; exit 1; }
	@grep '^hclk_tree' $(BUILD)/final/hclk_tree.log | tee $(BUILD)/final/hclk_tree.txt

hclk-ports: $(BUILD)/final/timing.txt
	@rm -f $(BUILD)/final/hclk_ports.log
	@for mode in func shift; do \
	  echo "hclk ports: $$mode"; \
	  $(HCLK_INPUTS) SDC="constraints/$(LEVEL)_$$mode.sdc" MODE=$$mode REPORT='$(BUILD)/final/hclk_ports.txt' \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES) scripts/hclk_ports.tcl \
	    >> $(BUILD)/final/hclk_ports.log 2>&1 \
	    || { tail -5 $(BUILD)/final/hclk_ports.log; exit 1; }; \
	done
	@grep '^hclk_ports' $(BUILD)/final/hclk_ports.log | tee $(BUILD)/final/hclk_ports.txt
endif
