SHELL := /bin/bash
.DEFAULT_GOAL := synth

include tools/tools.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

# $(call count_steps,TARGETS) makes each target in turn and ends with the
# count of those that passed and failed.
define count_steps
passed=0; failed=0; \
for step in $(1); do \
  echo "=== $$step"; \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# $(call count_steps_beside,BESIDE,IN TURN,HELD) starts the BESIDE targets
# in the background, each into its own log under CHECKS_LOGS, and makes the
# IN TURN targets one after another meanwhile. The makes of the BESIDE
# targets never remake the stamp HELD. Each step ends with its wall time,
# the BESIDE logs are printed once their makes end, and the closing line
# counts every step, as count_steps does.
CHECKS_LOGS := build/checks

define count_steps_beside
mkdir -p $(CHECKS_LOGS); \
for step in $(1); do \
  rm -f $(CHECKS_LOGS)/$$step.status; \
  ( start=$$(date +%s); \
    $(MAKE) --no-print-directory -o $(3) $$step > $(CHECKS_LOGS)/$$step.log 2>&1; \
    echo "$$? $$(( $$(date +%s) - start ))" > $(CHECKS_LOGS)/$$step.status ) & \
done; \
passed=0; failed=0; \
for step in $(2); do \
  echo "=== $$step"; start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
  else failed=$$((failed + 1)); result=FAILED; fi; \
  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
done; \
wait; \
for step in $(1); do \
  echo "=== $$step (beside the others, log $(CHECKS_LOGS)/$$step.log)"; \
  cat $(CHECKS_LOGS)/$$step.log; \
  status=1; seconds=unknown; \
  if [ -f $(CHECKS_LOGS)/$$step.status ]; then read status seconds < $(CHECKS_LOGS)/$$step.status; fi; \
  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); result=passed; \
  else failed=$$((failed + 1)); result=FAILED; fi; \
  echo "=== $$step $$result in $$seconds s"; \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# DESIGNS
# $(call design_list,JSON,KEYS) prints the list under those keys.
design_list = $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda d, k: d[k], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(value if isinstance(value, str) else " ".join(value))' $(1) $(2))

LANE_RTL := $(call design_list,designs/dfe_lane.json,files)
TOP_RTL := $(call design_list,designs/panaca_dfe.json,files)
BENCH_TOP := $(call design_list,designs/panaca_dfe.json,bench top)
BENCH_FILES := $(call design_list,designs/panaca_dfe.json,bench files)

LANE_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TOP_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: build/dfe_lane/synth/dfe_lane.v
synth-top: build/panaca_dfe/synth/panaca_dfe.v

$(eval $(call synth_rule,dfe_lane,constraints/dfe_lane.func.sdc,$(LANE_SRAM_LIB),,$(LANE_RTL)))
$(eval $(call synth_rule,panaca_dfe,constraints/panaca_dfe.func.sdc,$(LANE_SRAM_LIB) $(TOP_SRAM_LIB),dfe_lane,$(TOP_RTL)))

# LAYOUT
include flow/lane/lane.mk
include flow/top/top.mk

# PROJECT CHECKS
include scripts/checks.mk
include scripts/timing.mk
include tb/tb.mk

# EQUIVALENCE
# The placed lane netlist, scan chains stitched, against the lane RTL.
EQUIV_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(LANE_SRAM_LIB)

build/dfe_lane/pnr/2_place.v: build/dfe_lane/pnr/2_place.odb
	$(call pnr_netlist,$<,$@,build/dfe_lane/pnr/logs/2_place_netlist.log)

$(eval $(call equiv_rule,dfe_lane,build/dfe_lane/equiv,$(LANE_RTL),build/dfe_lane/pnr/2_place.v, \
  build/dfe_lane/synth/stages,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),0))

# The check must find a netlist with one AND gate turned into an OR unequal.
build/dfe_lane/equiv_bad/2_place_bad.v: build/dfe_lane/pnr/2_place.v tests/cases/equiv_gate_swap.py
	@mkdir -p $(@D)
	python3 tests/cases/equiv_gate_swap.py $< $@

$(eval $(call equiv_rule,dfe_lane,build/dfe_lane/equiv_bad/run,$(LANE_RTL),build/dfe_lane/equiv_bad/2_place_bad.v, \
  build/dfe_lane/synth/stages,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),1))

.PHONY: equiv-lane equiv-lane-bad
equiv-lane: build/dfe_lane/equiv/verdict.txt
equiv-lane-bad: build/dfe_lane/equiv_bad/run/verdict.txt

# BENCH
# The top's bench with the RTL, one run for each of its plusargs entries. The
# simulator gets the SRAM models and the bench's models of the kit cells that
# the RTL places, which sign-off brings itself.
.PHONY: bench
bench:
	@mkdir -p build/sim
	printf '%s\n' $(wildcard rtl/macros/*.sv tb/cells/*.sv) $(TOP_RTL) $(BENCH_FILES) > build/sim/files.f
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' \
	  designs/panaca_dfe.json > build/sim/plusargs.txt
	$(call bench_recipe,$(BENCH_TOP),build/sim/files.f,build/sim/plusargs.txt)

# HAND-OFF
# GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF of each
# corner and the constraints of each mode, for the lane in
# build/handoff/dfe_lane and for the top in build/handoff/panaca_dfe, and
# the views of releases 1.1 and 1.2 in build/handoff/r1_1 and r1_2.
# handoff-check compares each view with what it describes, and
# handoff-check-bad runs the checks on their failing cases.
.PHONY: handoff
handoff: lane-handoff top-handoff lane-eco top-1.1
	$(MAKE) --no-print-directory handoff-1.1
	$(MAKE) --no-print-directory lane-eco-1.2 top-1.2
	$(MAKE) --no-print-directory handoff-1.2

include scripts/handoff/handoff.mk

# RELEASE 1.1
include eco/eco.mk

# RELEASE 1.2
include eco/r1_2/r1_2.mk
include flow/lane_eco_1_2/logic.mk
include flow/lane_eco_1_2/lane_eco_1_2.mk
include eco/r1_2/bench.mk
include eco/r1_2/checks/checks.mk
include eco/r1_2/count_seen/count_seen.mk

# RELEASE 2.0
include eco/r2_0/r2_0.mk
include flow/lane_2_0/lane.mk
include flow/top_2_0/top.mk
include eco/r2_0/bench.mk
include eco/r2_0/checks/checks.mk

# RELEASE 2.1
include flow/top_2_1/top.mk
include eco/r2_1/checks/checks.mk
include eco/r2_1/nb/nb.mk
include eco/r2_1/hold/hold.mk

# RELEASE 2.2
include eco/r2_2/r2_2.mk
include flow/lane_2_2/lane.mk
include eco/r2_2/bench.mk
include eco/r2_2/bench_bad.mk
include flow/top_2_2/top.mk
include eco/r2_2/checks/checks.mk
include eco/r2_2/lane_checks.mk

# SIGN-OFF
# Early sign-off judges constraints and taps: the lane on its placed DEF, the
# top, which CI does not place, on its synthesized netlist.
.PHONY: early early-lane early-top function-lane function-top signoff
early: early-lane early-top
early-lane: build/dfe_lane/pnr/2_place.odb
	$(SIGNOFF) run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --early build/dfe_lane/pnr/2_place.def \
	  --out build/signoff/dfe_lane.early
early-top: build/panaca_dfe/synth/panaca_dfe.v
	$(SIGNOFF) run signoff/panaca_dfe.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/panaca_dfe.early

function-lane:
	$(SIGNOFF) run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/dfe_lane.function
function-top:
	$(SIGNOFF) run signoff/panaca_dfe.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/panaca_dfe.function

# The same on the patched 1.1 and 1.2 copies.
.PHONY: function-lane-1.1 function-top-1.1 function-lane-1.2 function-top-1.2
function-lane-1.2: eco-src-1.2
	$(SIGNOFF) run signoff/dfe_lane_1_2.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/dfe_lane_1_2.function
function-top-1.2: eco-src-1.2
	$(SIGNOFF) run signoff/panaca_dfe_1_2.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/panaca_dfe_1_2.function
function-lane-1.1: eco-src
	$(SIGNOFF) run signoff/dfe_lane_1_1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/dfe_lane_1_1.function
function-top-1.1: eco-src
	$(SIGNOFF) run signoff/panaca_dfe_1_1.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/panaca_dfe_1_1.function

# FROZEN RELEASES
# The function sign-offs, bench cases and early checks of releases 1.0, 1.1
# and 1.2, which the release run makes and CI leaves out.
FROZEN_CHECKS := function-lane function-top bench-random bench-bound-bad lane-place lane-check-floorplan \
  lane-check-floorplan-bad equiv-lane equiv-lane-bad early-lane early-top \
  function-lane-1.1 function-top-1.1 bench-random-1.1 bench-monitor-bad-1.1 bench-monitor-reset-bad-1.1 \
  function-lane-1.2 function-top-1.2 bench-random-1.2 bench-mask-bad-1.2 bench-mask-count-bad-1.2 \
  bench-mask-reset-bad-1.2 bench-mask-write-bad-1.2

.PHONY: check-frozen
check-frozen:
	@$(call count_steps,$(FROZEN_CHECKS))

# RELEASE 1.0 SIGN-OFF
# The whole sign-off of the 1.0 layouts, lane first because the top reads
# its views, then the project's own checks and their failing cases.
# SIGNOFF_FLAGS passes --release or --record to both levels' runs.
SIGNOFF_STEPS_1_0 := signoff-lane signoff-top phase xprop scan timing-lag timing-flat timing-clocks timing-ratio \
  timing-size ratio-report timing-endpoints handoff handoff-check \
  phase-bad xprop-bad scan-bad timing-lag-bad timing-flat-bad timing-clocks-bad timing-ratio-bad timing-size-bad \
  ratio-report-bad timing-endpoints-bad handoff-check-bad
SIGNOFF_FLAGS ?=

.PHONY: signoff-lane signoff-top signoff-1.0
signoff-lane: build/dfe_lane/pnr/5_final.gds
	$(SIGNOFF) run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-top: build/panaca_dfe/pnr/5_final.gds lane-handoff
	$(SIGNOFF) run signoff/panaca_dfe.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-1.0:
	@$(call count_steps,$(SIGNOFF_STEPS_1_0))

# RELEASE 1.1 SIGN-OFF
# The 1.0 layouts are rebuilt and checked against the release record, the
# lane ECO runs on a copy of the 1.0 lane, and both levels' 1.1
# configurations are signed off, then every project check runs on the 1.1
# layouts with its failing case.
SIGNOFF_STEPS_1_1 := release-1.0-rebuilt lane-eco-start-bad lane-eco-logic-equiv lane-eco-logic-equiv-bad \
  signoff-lane-1.1 signoff-top-1.1 $(R11_CHECK_STEPS)

.PHONY: release-1.0-rebuilt signoff-lane-1.1 signoff-top-1.1 signoff-1.1
release-1.0-rebuilt: build/dfe_lane/pnr/5_final.def build/panaca_dfe/pnr/5_final.def
	sha256sum -c eco/release_1_0.sha256
signoff-lane-1.1: lane-eco
	$(SIGNOFF) run signoff/dfe_lane_1_1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-top-1.1: top-1.1 lane-eco
	$(SIGNOFF) run signoff/panaca_dfe_1_1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-1.1:
	@$(call count_steps,$(SIGNOFF_STEPS_1_1))

# RELEASE 1.2 SIGN-OFF
# The 1.0 layouts and the 1.1 lane with its abstract are rebuilt and checked
# against their release records, the metal-only ECO runs on a copy of the 1.1 lane, and
# both levels' 1.2 configurations are signed off, then every project check
# runs on the 1.2 layouts with its failing case.
SIGNOFF_STEPS_1_2 := release-1.0-rebuilt release-1.1-rebuilt lane-eco-start-bad lane-eco-logic-equiv \
  lane-eco-logic-equiv-bad lane-eco-1.2 lane-eco-1.2-start-bad lane-eco-1.2-held-bad lane-eco-1.2-route-bad \
  lane-eco-1.2-splice-bad lane-eco-1.2-final-bad lane-eco-1.2-equiv lane-eco-1.2-equiv-bad \
  count-seen-proof count-seen-proof-bad signoff-lane-1.2 signoff-top-1.2 $(R12_CHECK_STEPS) $(FROZEN_CHECKS)

.PHONY: release-1.1-rebuilt signoff-lane-1.2 signoff-top-1.2 signoff-1.2
release-1.1-rebuilt: build/r1_1/dfe_lane/pnr/5_final.def build/r1_1/dfe_lane/pnr/dfe_lane_1_1.lef
	sha256sum -c eco/release_1_1.sha256
signoff-lane-1.2: lane-eco-1.2
	$(SIGNOFF) run signoff/dfe_lane_1_2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-top-1.2: top-1.2 lane-eco-1.2
	$(SIGNOFF) run signoff/panaca_dfe_1_2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-1.2:
	@$(call count_steps,$(SIGNOFF_STEPS_1_2))

# RELEASE 2.0 SIGN-OFF
# The 1.0, 1.1 and 1.2 layouts are rebuilt and checked against their release
# records, both 2.0 levels are implemented from synthesis and signed off, the
# top on the 2.0 lane's views, then every project check runs on the 2.0
# layouts with its failing case.
SIGNOFF_STEPS_2_0 := release-1.0-rebuilt release-1.1-rebuilt release-1.2-rebuilt signoff-lane-2.0 signoff-top-2.0 \
  top-vt-check-2.0 top-vt-check-bad-2.0 \
  $(R20_CHECK_STEPS)

.PHONY: release-1.2-rebuilt signoff-lane-2.0 signoff-top-2.0 signoff-2.0
release-1.2-rebuilt: lane-eco-1.2 top-1.2
	sha256sum -c eco/release_1_2.sha256
signoff-lane-2.0: lane-views-2.0
	$(SIGNOFF) run signoff/dfe_lane_2_0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
signoff-top-2.0: top-gds-2.0 lane-views-2.0
	$(SIGNOFF) run signoff/panaca_dfe_2_0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-2.0:
	@$(call count_steps,$(SIGNOFF_STEPS_2_0))

# The 2.0 layouts of both levels against the record of release 2.0.
.PHONY: release-2.0-rebuilt
release-2.0-rebuilt: lane-views-2.0 top-gds-2.0
	sha256sum -c eco/release_2_0.sha256

# RELEASE 2.1 SIGN-OFF
# The 1.0, 1.1, 1.2 and 2.0 layouts are rebuilt and checked against their
# release records, the 2.0 lane is signed off again, and the 2.1 top is laid
# out in its own outline on the 2.0 lane's views and signed off beside it.
# Then come the top's own reports and every project check on the 2.1
# layout, each with its failing case.
SIGNOFF_STEPS_2_1 := release-1.0-rebuilt release-1.1-rebuilt release-1.2-rebuilt release-2.0-rebuilt \
  signoff-lane-2.0 signoff-top-2.1 top-diff-check-2.1 top-vt-check-2.1 top-vt-check-bad-2.1 top-lane-lag-2.1 \
  top-nb-arrival-2.1 top-hold-classes-2.1 $(R21_CHECK_STEPS)

.PHONY: signoff-top-2.1 signoff-2.1 signoff
signoff-top-2.1: top-gds-2.1 lane-views-2.0
	$(SIGNOFF) run signoff/panaca_dfe_2_1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-2.1:
	@$(call count_steps,$(SIGNOFF_STEPS_2_1))

signoff:
	@$(call count_steps,$(SIGNOFF_STEPS))

# RELEASE 2.2 SIGN-OFF
# The 2.2 lane is laid out anew from the 2.2 sources and signed off, then
# the 2.2 top is laid out on its views and signed off beside it. The top's
# own reports, the lane's pin and register-bus checks against the 2.0 lane,
# the tests of the three repaired faults on the 2.2 RTL and on the 2.0 RTL
# (where each must fail on its own verdict), the failing case of the top
# read edge and every project check on the 2.2 layouts follow, each with its
# failing case. The top's frozen pin
# order and the floorplan check read the final 2.0 top, and the hold-class
# report the final 2.1 top, which these steps build from synthesis. Make
# signoff is release 2.2, and the earlier releases' steps run at their own
# commits.
SIGNOFF_STEPS_2_2 := signoff-lane-2.2 references-2.2 signoff-top-2.2 top-vt-check-2.2 top-vt-check-bad-2.2 top-lane-lag-2.2 \
  top-nb-arrival-2.2 top-hold-classes-2.2 $(R22_LANE_CHECK_STEPS) bench-faults-2.2 bench-faults-bad-2.0 \
  bench-read-edge-bad-2.2 $(R22_CHECK_STEPS)
SIGNOFF_STEPS := $(SIGNOFF_STEPS_2_2)

.PHONY: signoff-lane-2.2
signoff-lane-2.2: lane-views-2.2
	$(SIGNOFF) run signoff/dfe_lane_2_2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The 2.0 lane and top and the 2.1 top, from synthesis, which the 2.2 top's
# frozen pin table, the floorplan, lane-pin and register-bus checks and the
# hold-class report compare with. The 2.0 top needs the 2.0 lane's views
# first.
.PHONY: references-2.2
references-2.2: lane-views-2.0
	$(MAKE) --no-print-directory top-gds-2.0 top-gds-2.1

.PHONY: signoff-top-2.2 signoff-2.2
signoff-top-2.2: top-gds-2.2 $(T22_LANE_TARGET) references-2.2
	$(SIGNOFF) run signoff/panaca_dfe_2_2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-2.2:
	@$(call count_steps,$(SIGNOFF_STEPS_2_2))

# CI SET
# Release 2.2: function sign-off of both levels, the bench at 1.0 ns as well
# and its failing cases (edge check, response bounds, top read edge), the
# tests of the three repaired faults with their failing cases on the 2.0
# RTL, lane synthesis and placement with the floorplan and scan check, the
# proof of the placed lane, and the early sign-off of the lane and the top. Each step is a make of its own, so one
# failure does not hide the others. The closing line counts them.
CHECKS := function-lane-2.2 function-top-2.2 bench-random-2.2 bench-2.2-at-1.0 bench-edge-bad-2.2 \
  bench-bound-bad-2.2 bench-read-edge-bad-2.2 bench-faults-2.2 bench-faults-bad-2.0 lane-place-2.2 \
  lane-check-floorplan-2.2 lane-check-floorplan-bad-2.2 equiv-lane-2.2 equiv-lane-bad-2.2 early-lane-2.2 \
  early-top-2.2

# The 2.0 and 2.1 set, as CI ran it up to release 2.1.
CHECKS_2_1 := function-lane-2.0 function-top-2.0 bench-random-2.0 bench-2.0-at-1.0 bench-edge-bad-2.0 \
  bench-bound-bad-2.0 lane-place-2.0 lane-check-floorplan-2.0 lane-check-floorplan-bad-2.0 equiv-lane-2.0 \
  equiv-lane-bad-2.0 early-lane-2.0 early-top-2.0 early-top-2.1 top-diff-check-2.1

.PHONY: bench-2.0-at-1.0 bench-2.2-at-1.0
bench-2.0-at-1.0:
	$(MAKE) --no-print-directory bench-2.0-at PERIOD=1.0
bench-2.2-at-1.0:
	$(MAKE) --no-print-directory bench-2.2-at PERIOD=1.0

# The two function sign-offs take nearly all of CI's time, most of it in
# compiling the bench, which keeps one core busy for each of their three
# builds. They read only the 2.2 source copy, so once the copy is made they
# run beside the other steps, which keep their order. The copy's stamp is
# held in their makes, because two makes that compare and rewrite one stamp
# at the same moment can remake the copy while a sign-off reads it. If the
# copy cannot be made, every step runs in turn and fails on its own.
CHECKS_BESIDE := function-lane-2.2 function-top-2.2
CHECKS_SOURCE := src-2.2
CHECKS_SOURCE_STAMP := $(R22_DIR)/src.sum
CHECKS_BESIDE_RUN := $(filter $(CHECKS_BESIDE),$(CHECKS))
CHECKS_IN_TURN := $(filter-out $(CHECKS_BESIDE),$(CHECKS))

.PHONY: check
check:
	@if $(MAKE) --no-print-directory $(CHECKS_SOURCE); then \
	  $(call count_steps_beside,$(CHECKS_BESIDE_RUN),$(CHECKS_IN_TURN),$(CHECKS_SOURCE_STAMP)); \
	else \
	  echo "=== $(CHECKS_SOURCE) FAILED, so the steps run in turn"; \
	  $(call count_steps,$(CHECKS)); \
	fi
