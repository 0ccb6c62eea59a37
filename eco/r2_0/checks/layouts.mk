# PROJECT CHECKS ON THE 2.0 LAYOUTS
# A makefile of its own, which eco/r2_0/checks/checks.mk runs for every 2.0
# check. It takes the check rules of the 2.0 copy in R20_SRC and gives them
# the 2.0 layouts, constraints, RTL and result folders, so that no 1.x flow
# rule or folder is in reach of a 2.0 check.
SHELL := /bin/bash
.DEFAULT_GOAL := phase

include tools/tools.mk

override MAKE := $(MAKE) -f eco/r2_0/checks/layouts.mk

R20_SRC ?= build/r2_0/src
R20_LANE_PNR ?= build/r2_0/dfe_lane/pnr
R20_TOP_PNR ?= build/r2_0/panaca_dfe/pnr
R20_CHECKS ?= build/r2_0/checks
R20_HANDOFF ?= build/handoff/r2_0
R20_LANE_VIEW ?= dfe_lane_2_0
R20_LANE_REVISION ?= 2
R20_RUN ?=

OPENROAD ?= openroad
YOSYS ?= yosys

# DESIGNS
design_list = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(value if isinstance(value, str) else " ".join(value))' $(1) $(2))

LANE_RTL := $(call design_list,$(R20_SRC)/designs/dfe_lane.json,files)
TOP_RTL := $(call design_list,$(R20_SRC)/designs/panaca_dfe.json,files)

# LAYOUTS AND CONSTRAINTS
LANE_PNR_DIR := $(R20_LANE_PNR)
TOP_PNR_DIR := $(R20_TOP_PNR)
LANE_SDC_FUNC := $(R20_SRC)/constraints/dfe_lane.func.sdc
LANE_SDC_SHIFT := $(R20_SRC)/constraints/dfe_lane.shift.sdc
TOP_SDC_FUNC := $(R20_SRC)/constraints/panaca_dfe.func.sdc
TOP_SDC_SHIFT := $(R20_SRC)/constraints/panaca_dfe.shift.sdc

# SIMULATIONS
# Only the final layouts count, the lane's delays come from its 2.0 views,
# and the lanes must read back the release that they claim. The benches of
# the copy run clk_smp at 0.908 ns.
CHECK_TOP_PNR := $(R20_TOP_PNR)
CHECK_LANE_PNR := $(R20_LANE_PNR)
CHECK_FINAL_ONLY := 1
PHASE_LANE_VIEW := $(R20_LANE_VIEW)
XPROP_ARGS := +lane_revision=$(R20_LANE_REVISION)
override CHECKS_DIR := $(R20_CHECKS)
override SCAN_STAGES := 5_final
override PHASE_BENCH := $(addprefix $(R20_SRC)/scripts/phase/,phase_monitor.sv branch_monitor.sv phase_tb.sv)
override XPROP_BENCH := $(R20_SRC)/scripts/xprop/xprop_tb.sv

# TIMING
# Both levels at their final stage alone. A missing database fails the stamp
# instead of falling back to an earlier stage.
override TIMING_DIR := $(R20_CHECKS)/timing
override TIMING_SCRIPTS := $(R20_SRC)/scripts/timing
override TIMING_LANE_STAGE := 5_final
override TIMING_TOP_STAGE := 5_final
override TIMING_LANE_DB := $(R20_LANE_PNR)/5_final.odb
override TIMING_TOP_DB := $(R20_TOP_PNR)/5_final.odb
TIMING_CASES := $(R20_SRC)/tests/cases
TIMING_SIZE_CASE_FROM := $(R20_LANE_PNR)/5_final.odb
TIMING_SIZE_CASE_SCRIPT := $(R20_SRC)/tests/cases/timing_lane_spoiled.tcl

# The report of release 2.0 is committed as doc/ratio_report_2_0.rst by the
# main makefile, from the copy written here. The commit is marked when the
# committed timing scripts, constraints or patches differ from it.
override RATIO_REPORT := $(R20_CHECKS)/ratio_report.rst
RATIO_RELEASE := 2.0
RATIO_RUN := $(R20_RUN)
RATIO_TARGET := ratio-report-doc-2.0
override RATIO_COMMIT = $$(git rev-parse --short HEAD)$$([ -z "$$(git status --porcelain -- scripts/timing constraints eco)" ] \
  || echo ' with changes to the timing scripts$(comma) the constraints or the patches of eco/')
ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_2_0

# HAND-OFF
HANDOFF_DIR := $(R20_HANDOFF)
LANE_HANDOFF := $(HANDOFF_DIR)/dfe_lane
TOP_HANDOFF := $(HANDOFF_DIR)/panaca_dfe
TOP_HANDOFF_WORK := $(HANDOFF_DIR)/work/panaca_dfe
R20_VIEWS_SDC_NAME ?= dfe_lane
override HANDOFF_VIEWS_SDC_dfe_lane = $(R20_LANE_PNR)/$(R20_VIEWS_SDC_NAME).views_$(1).sdc

include $(R20_SRC)/scripts/checks.mk
include $(R20_SRC)/scripts/timing.mk
include $(R20_SRC)/scripts/handoff/handoff.mk

# ESTIMATOR GATE ONE CYCLE LATE
# The leaf of every gated branch is judged against its parent tree, so the
# check must fail when lane 5's estimator gate passes clk_h one clk_smp
# cycle late. The clock network of the gates is that of 1.1.
.PHONY: phase-bad-branch
phase-bad-branch: checks-tools $(CHECK_CELLS)
	@mkdir -p $(PHASE_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH) scripts/r1_1/phase_branch_late.sv \
	  > $(PHASE_DIR)/bad_branch.f
	$(call expect_fail,phase-bad-branch,$(PHASE_DIR)/bad_branch.log,phase_tb,$(PHASE_DIR)/bad_branch.f, \
	  $(call sim_define,PHASE_FAULT) +random_only=1 +random_pulses=2 +mixed_pulses=2, \
	  PHASE PASS,^FAIL phase lane 5 estimator gate .*from the nearest rise of its parent)

# FOUR-STATE RESET OF THE WRONG RELEASE
.PHONY: xprop-bad-revision xprop-bad-mask
xprop-bad-revision: checks-tools $(CHECK_CELLS)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH) > $(XPROP_DIR)/bad_revision.f
	$(call expect_fail,xprop-bad-revision,$(XPROP_DIR)/bad_revision.log,xprop_tb,$(XPROP_DIR)/bad_revision.f, \
	  +lane_revision=$$(( $(R20_LANE_REVISION) + 1 )),XPROP PASS,LANE_INFO of lane 0 .* not revision)

# A COUNT MASK THAT RESETS TO 0xB
xprop-bad-mask: checks-tools $(CHECK_CELLS)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH) $(R20_SRC)/tests/cases/xprop_mask_reset.sv \
	  > $(XPROP_DIR)/bad_mask.f
	$(call expect_fail,xprop-bad-mask,$(XPROP_DIR)/bad_mask.log,xprop_tb,$(XPROP_DIR)/bad_mask.f, \
	  $(call sim_define,XPROP_FAULT) $(XPROP_ARGS),XPROP PASS,SAT_MASK of lane 6 after power-up reads 0000000b)
