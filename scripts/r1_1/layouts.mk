# PROJECT CHECKS ON THE 1.1 LAYOUTS
# This file is a makefile of its own, which scripts/r1_1/checks.mk runs for
# every 1.1 check. It takes the check rules of the patched copy in R11_SRC
# and gives them the 1.1 layouts, constraints, RTL and result folders, so
# that no 1.0 flow rule or folder is in reach of a 1.1 check.
SHELL := /bin/bash
.DEFAULT_GOAL := phase

include tools/tools.mk

# A check that makes its parts in turn calls make again, which must come
# back to this file.
override MAKE := $(MAKE) -f scripts/r1_1/layouts.mk

R11_SRC ?= build/r1_1/src
R11_LANE_PNR ?= build/r1_1/dfe_lane/pnr
R11_TOP_PNR ?= build/r1_1/panaca_dfe/pnr
R11_CHECKS ?= build/r1_1/checks
R11_HANDOFF ?= build/handoff/r1_1
R11_LANE_REVISION ?= 1

OPENROAD ?= openroad
YOSYS ?= yosys

# DESIGNS
design_list = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(value if isinstance(value, str) else " ".join(value))' $(1) $(2))

LANE_RTL := $(call design_list,$(R11_SRC)/designs/dfe_lane.json,files)
TOP_RTL := $(call design_list,$(R11_SRC)/designs/panaca_dfe.json,files)

# LAYOUTS AND CONSTRAINTS
LANE_PNR_DIR := $(R11_LANE_PNR)
TOP_PNR_DIR := $(R11_TOP_PNR)
LANE_SDC_FUNC := $(R11_SRC)/constraints/dfe_lane.func.sdc
LANE_SDC_SHIFT := $(R11_SRC)/constraints/dfe_lane.shift.sdc
TOP_SDC_FUNC := $(R11_SRC)/constraints/panaca_dfe.func.sdc
TOP_SDC_SHIFT := $(R11_SRC)/constraints/panaca_dfe.shift.sdc

# SIMULATIONS
# Only the final layouts count, and the lane view of the delays is the 1.1
# one. The lane must read back the release that it claims.
CHECK_TOP_PNR := $(R11_TOP_PNR)
CHECK_LANE_PNR := $(R11_LANE_PNR)
CHECK_FINAL_ONLY := 1
PHASE_LANE_VIEW := dfe_lane_1_1
XPROP_ARGS := +lane_revision=$(R11_LANE_REVISION)
override CHECKS_DIR := $(R11_CHECKS)
override SCAN_STAGES := 5_final
override PHASE_BENCH := $(addprefix $(R11_SRC)/scripts/phase/,phase_monitor.sv branch_monitor.sv phase_tb.sv)
override XPROP_BENCH := $(R11_SRC)/scripts/xprop/xprop_tb.sv

# TIMING
# Both levels at their final stage alone. A missing database fails the stamp
# instead of falling back to an earlier stage.
override TIMING_DIR := $(R11_CHECKS)/timing
override TIMING_SCRIPTS := $(R11_SRC)/scripts/timing
override TIMING_LANE_STAGE := 5_final
override TIMING_TOP_STAGE := 5_final
override TIMING_LANE_DB := $(R11_LANE_PNR)/5_final.odb
override TIMING_TOP_DB := $(R11_TOP_PNR)/5_final.odb
override RATIO_REPORT := $(R11_CHECKS)/ratio_report.rst
TIMING_SIZE_CASE_FROM := $(R11_LANE_PNR)/5_final.odb
TIMING_SIZE_CASE_SCRIPT := $(R11_SRC)/tests/cases/timing_lane_spoiled.tcl

# The 1.1 timing scripts and constraints are patched copies, so the commit
# is marked when the committed originals or the patches differ from it.
override RATIO_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- scripts/timing constraints eco \
  || echo ' with changes to the timing scripts$(comma) the constraints or the patches of eco/')
ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_1_1

# HAND-OFF
HANDOFF_DIR := $(R11_HANDOFF)
LANE_HANDOFF := $(HANDOFF_DIR)/dfe_lane
TOP_HANDOFF := $(HANDOFF_DIR)/panaca_dfe
TOP_HANDOFF_WORK := $(HANDOFF_DIR)/work/panaca_dfe
override HANDOFF_VIEWS_SDC_dfe_lane = $(R11_LANE_PNR)/dfe_lane_1_1.views_$(1).sdc

include $(R11_SRC)/scripts/checks.mk
include $(R11_SRC)/scripts/timing.mk
include $(R11_SRC)/scripts/handoff/handoff.mk

# ESTIMATOR GATE ONE CYCLE LATE
# The leaf of every gated branch is judged against its parent tree, so the
# check must fail when lane 5's estimator gate passes clk_h one clk_smp
# cycle late.
.PHONY: phase-bad-branch
phase-bad-branch: checks-tools $(CHECK_CELLS)
	@mkdir -p $(PHASE_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH) scripts/r1_1/phase_branch_late.sv \
	  > $(PHASE_DIR)/bad_branch.f
	$(call expect_fail,phase-bad-branch,$(PHASE_DIR)/bad_branch.log,phase_tb,$(PHASE_DIR)/bad_branch.f, \
	  $(call sim_define,PHASE_FAULT) +random_only=1 +random_pulses=2 +mixed_pulses=2, \
	  PHASE PASS,^FAIL phase lane 5 estimator gate .*from the nearest rise of its parent)

# FOUR-STATE RESET OF THE WRONG RELEASE
# The RTL read back as if its lanes were of the next release.
.PHONY: xprop-bad-revision
xprop-bad-revision: checks-tools $(CHECK_CELLS)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH) > $(XPROP_DIR)/bad_revision.f
	$(call expect_fail,xprop-bad-revision,$(XPROP_DIR)/bad_revision.log,xprop_tb,$(XPROP_DIR)/bad_revision.f, \
	  +lane_revision=$$(( $(R11_LANE_REVISION) + 1 )),XPROP PASS,LANE_INFO of lane 0 .* not revision)
