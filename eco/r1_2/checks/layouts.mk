# PROJECT CHECKS ON THE 1.2 LAYOUTS
# A makefile of its own, which eco/r1_2/checks/checks.mk runs for every 1.2
# check. It takes the check rules of the patched copy in R12_SRC and gives
# them the 1.2 layouts, constraints, RTL and result folders, so that no 1.0
# or 1.1 flow rule or folder is in reach of a 1.2 check.
SHELL := /bin/bash
.DEFAULT_GOAL := phase

include tools/tools.mk

# A check that makes its parts in turn calls make again, which must come
# back to this file.
override MAKE := $(MAKE) -f eco/r1_2/checks/layouts.mk

R12_SRC ?= build/r1_2/src
R12_LANE_PNR ?= build/r1_2/dfe_lane/pnr
R12_TOP_PNR ?= build/r1_2/panaca_dfe/pnr
R12_CHECKS ?= build/r1_2/checks
R12_HANDOFF ?= build/handoff/r1_2
R12_LANE_VIEW ?= dfe_lane_1_2
R12_LANE_REVISION ?= 2
R12_RUN ?=

OPENROAD ?= openroad
YOSYS ?= yosys

# DESIGNS
design_list = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(value if isinstance(value, str) else " ".join(value))' $(1) $(2))

LANE_RTL := $(call design_list,$(R12_SRC)/designs/dfe_lane.json,files)
TOP_RTL := $(call design_list,$(R12_SRC)/designs/panaca_dfe.json,files)

# LAYOUTS AND CONSTRAINTS
LANE_PNR_DIR := $(R12_LANE_PNR)
TOP_PNR_DIR := $(R12_TOP_PNR)
LANE_SDC_FUNC := $(R12_SRC)/constraints/dfe_lane.func.sdc
LANE_SDC_SHIFT := $(R12_SRC)/constraints/dfe_lane.shift.sdc
TOP_SDC_FUNC := $(R12_SRC)/constraints/panaca_dfe.func.sdc
TOP_SDC_SHIFT := $(R12_SRC)/constraints/panaca_dfe.shift.sdc

# SIMULATIONS
# Only the final layouts count, the lane's delays come from its 1.2 views,
# and the lanes must read back the release that they claim.
CHECK_TOP_PNR := $(R12_TOP_PNR)
CHECK_LANE_PNR := $(R12_LANE_PNR)
CHECK_FINAL_ONLY := 1
PHASE_LANE_VIEW := $(R12_LANE_VIEW)
XPROP_ARGS := +lane_revision=$(R12_LANE_REVISION)
override CHECKS_DIR := $(R12_CHECKS)
override SCAN_STAGES := 5_final
override PHASE_BENCH := $(addprefix $(R12_SRC)/scripts/phase/,phase_monitor.sv branch_monitor.sv phase_tb.sv)
override XPROP_BENCH := $(R12_SRC)/scripts/xprop/xprop_tb.sv

# TIMING
# Both levels at their final stage alone. A missing database fails the stamp
# instead of falling back to an earlier stage.
override TIMING_DIR := $(R12_CHECKS)/timing
override TIMING_SCRIPTS := $(R12_SRC)/scripts/timing
override TIMING_LANE_STAGE := 5_final
override TIMING_TOP_STAGE := 5_final
override TIMING_LANE_DB := $(R12_LANE_PNR)/5_final.odb
override TIMING_TOP_DB := $(R12_TOP_PNR)/5_final.odb
TIMING_SIZE_CASE_FROM := $(R12_LANE_PNR)/5_final.odb
TIMING_SIZE_CASE_SCRIPT := $(R12_SRC)/tests/cases/timing_lane_spoiled.tcl

# The report of release 1.2 goes with the 1.2 checks' results. It names the
# release, the run and the target of the main makefile that writes it. The
# 1.2 timing scripts and constraints are patched copies, so the commit is
# marked when the committed originals or the patches differ from it, new
# patches that are not committed yet included.
override RATIO_REPORT := $(R12_CHECKS)/ratio_report.rst
RATIO_RELEASE := 1.2
RATIO_RUN := $(R12_RUN)
RATIO_TARGET := ratio-report-1.2
override RATIO_COMMIT = $$(git rev-parse --short HEAD)$$([ -z "$$(git status --porcelain -- scripts/timing constraints eco)" ] \
  || echo ' with changes to the timing scripts$(comma) the constraints or the patches of eco/')
ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_1_2

# HAND-OFF
HANDOFF_DIR := $(R12_HANDOFF)
LANE_HANDOFF := $(HANDOFF_DIR)/dfe_lane
TOP_HANDOFF := $(HANDOFF_DIR)/panaca_dfe
TOP_HANDOFF_WORK := $(HANDOFF_DIR)/work/panaca_dfe
override HANDOFF_VIEWS_SDC_dfe_lane = $(R12_LANE_PNR)/$(R12_LANE_VIEW).views_$(1).sdc

include $(R12_SRC)/scripts/checks.mk
include $(R12_SRC)/scripts/timing.mk
include $(R12_SRC)/scripts/handoff/handoff.mk

# ESTIMATOR GATE ONE CYCLE LATE
# The leaf of every gated branch is judged against its parent tree, so the
# check must fail when lane 5's estimator gate passes clk_h one clk_smp
# cycle late. The fault file is the one of release 1.1, since the clock
# network did not change.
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
.PHONY: xprop-bad-revision xprop-bad-mask
xprop-bad-revision: checks-tools $(CHECK_CELLS)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH) > $(XPROP_DIR)/bad_revision.f
	$(call expect_fail,xprop-bad-revision,$(XPROP_DIR)/bad_revision.log,xprop_tb,$(XPROP_DIR)/bad_revision.f, \
	  +lane_revision=$$(( $(R12_LANE_REVISION) + 1 )),XPROP PASS,LANE_INFO of lane 0 .* not revision)

# A COUNT MASK THAT RESETS TO 0xB
xprop-bad-mask: checks-tools $(CHECK_CELLS)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH) $(R12_SRC)/tests/cases/xprop_mask_reset.sv \
	  > $(XPROP_DIR)/bad_mask.f
	$(call expect_fail,xprop-bad-mask,$(XPROP_DIR)/bad_mask.log,xprop_tb,$(XPROP_DIR)/bad_mask.f, \
	  $(call sim_define,XPROP_FAULT) $(XPROP_ARGS),XPROP PASS,SAT_MASK of lane 6 after power-up reads 0000000b)

# SCAN CHAINS OF THE START
# The metal-only change leaves every chain as it was in the 1.1 lane. Each
# chain must hold the same flops and lockup latches in the same order, and
# every spare flop that the connection list gives a new D must be on one.
R12_START_PNR ?= build/r1_1/dfe_lane/pnr
R12_REWIRE ?= flow/lane_eco_1_2/rewire.txt
R12_CHAINS_SAME = python3 eco/r1_2/checks/chains_same.py --scan-scripts scripts/scan --rewire $(R12_REWIRE) \
  --start $(SCAN_DIR)/start/dfe_lane.v

.PHONY: scan-chains scan-chains-bad
scan-chains: PNR_THREADS := 2
scan-chains: checks-tools
	$(call db_netlist,$(R12_START_PNR)/5_final.odb,$(SCAN_DIR)/start/dfe_lane.v)
	$(call db_netlist,$(R12_LANE_PNR)/5_final.odb,$(SCAN_DIR)/final/dfe_lane.v)
	$(R12_CHAINS_SAME) --final $(SCAN_DIR)/final/dfe_lane.v

# The first mask flop of the list with its SI on the net of its D, as if a
# connection meant for D had been made on SI.
R12_LIFTED_FLOP = $(firstword $(shell awk '$$1 == "connect" && $$3 == "D" && $$2 ~ /_flop$$/ {print $$2}' $(R12_REWIRE)))

scan-chains-bad: PNR_THREADS := 2
scan-chains-bad: checks-tools
	@[ -n "$(R12_LIFTED_FLOP)" ] || { echo "scan-chains-bad: $(R12_REWIRE) moves the D pin of no flop"; exit 1; }
	$(call db_netlist,$(R12_START_PNR)/5_final.odb,$(SCAN_DIR)/start/dfe_lane.v)
	$(call db_netlist,$(R12_LANE_PNR)/5_final.odb,$(SCAN_DIR)/final/dfe_lane.v)
	python3 eco/r1_2/checks/mask_flop_lifted.py $(SCAN_DIR)/final/dfe_lane.v $(SCAN_DIR)/final/lifted.v $(R12_LIFTED_FLOP)
	@if $(R12_CHAINS_SAME) --final $(SCAN_DIR)/final/lifted.v > $(SCAN_DIR)/final/lifted.log 2>&1; then \
	  cat $(SCAN_DIR)/final/lifted.log; echo "scan-chains-bad: the check passed a bad input"; exit 1; \
	elif ! grep -q '^FAIL $(R12_LIFTED_FLOP): on no traced chain' $(SCAN_DIR)/final/lifted.log; then \
	  cat $(SCAN_DIR)/final/lifted.log; echo "scan-chains-bad: the check failed$(comma) but not on the fault"; exit 1; \
	else \
	  grep '^FAIL' $(SCAN_DIR)/final/lifted.log; echo "scan-chains-bad: the check failed on the fault$(comma) as it must"; \
	fi
