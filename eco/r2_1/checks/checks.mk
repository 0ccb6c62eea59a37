# CHECKS ON THE 2.1 LAYOUTS
# The 2.1 top with the signed-off 2.0 lane. The 2.0 checks run through their
# own make (eco/r2_0/checks/layouts.mk) with the 2.1 folders, and the
# floorplan and pin check, the lane capture endpoints and the clock report
# in shift are new. No target here starts a layout run, so the 2.0 lane with
# its views and the final 2.1 top must be built first. Each check writes a
# record in R21_CHECKS/records that names every database it read with its
# checksum. A folder variable may name other layouts, for a trial.
R21_DIR ?= build/r2_1
R21_CHECK_TOP_PNR ?= $(R21_DIR)/panaca_dfe/pnr
R21_CHECK_LANE_PNR ?= $(R20_DIR)/dfe_lane/pnr
R21_CHECKS ?= $(R21_DIR)/checks
R21_HANDOFF ?= $(HANDOFF_DIR)/r2_1
R21_ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_2_1
R21_CHECK_LANE_VIEW := dfe_lane_2_0

# The pins and lane columns of 2.1 are judged against the final 2.0 top.
R21_REFERENCE_DEF ?= $(R20_DIR)/panaca_dfe/pnr/5_final.def
R21_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The release run passes its name, which the ratio report prints.
R21_RUN ?=

# Sessions and simulations side by side, each on one thread, as for 2.0.
# The thread count is part of the timing stamps.
R21_CHECK_JOBS ?= 4
R21_PNR_THREADS ?= 1
R21_TOP_THREADS ?= 4

R21_RECORDS := $(R21_CHECKS)/records
R21_LANE_DB := $(R21_CHECK_LANE_PNR)/5_final.odb
R21_TOP_DB := $(R21_CHECK_TOP_PNR)/5_final.odb
R21_TOP_DEF := $(R21_CHECK_TOP_PNR)/5_final.def
R21_SCRIPTS := eco/r2_1/checks

R21_MAKE = $(MAKE) --no-print-directory -f eco/r2_0/checks/layouts.mk R20_SRC=$(R20_SRC) \
  R20_LANE_PNR=$(R21_CHECK_LANE_PNR) R20_TOP_PNR=$(R21_CHECK_TOP_PNR) R20_CHECKS=$(R21_CHECKS) \
  R20_HANDOFF=$(R21_HANDOFF) R20_LANE_VIEW=$(R21_CHECK_LANE_VIEW) R20_LANE_REVISION=2 R20_VIEWS_SDC_NAME=dfe_lane \
  R20_RUN=$(R21_RUN) ENDPOINT_SIGNOFF=$(R21_ENDPOINT_SIGNOFF) PNR_THREADS=$(R21_PNR_THREADS) \
  RATIO_RELEASE=2.1 RATIO_TARGET=ratio-report-doc-2.1

# $(call r21_check,NAME,FILES READ,COMMAND) runs one check and keeps its
# output in the record NAME.log, after a line for each file that it reads.
define r21_check
	@mkdir -p $(R21_RECORDS)
	@test -f $(R20_SRC)/applied || { echo "FAIL $(1): no patched sources in $(R20_SRC) (make src-2.0)"; exit 1; }
	@{ echo "$(1) on the release 2.1 layouts$(if $(strip $(2)),, (no layout file read: the case files alone))"; \
	  for file in $(2); do \
	    if [ -f $$file ]; then echo "read $$(sha256sum $$file)"; else echo "read $$file: missing"; fi; \
	  done; } | tee $(R21_RECORDS)/$(1).log
	@set -o pipefail; { $(3); } 2>&1 | tee -a $(R21_RECORDS)/$(1).log
endef

# $(call r21_timed,TARGETS) runs targets of the 2.0 check make side by side
# and ends with the wall time.
define r21_timed
start=$$(date +%s); status=0; \
$(R21_MAKE) -j $(R21_CHECK_JOBS) -Otarget SIM_THREADS=1 $(1) || status=1; \
echo "wall time $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s for $(words $(1)) targets, $(R21_CHECK_JOBS) jobs"; \
[ $$status -eq 0 ]
endef

# CLOCK PHASE
# clk_h and clk_q after every reset on RTL and on the final netlists, timed
# with the layout delays of the 2.1 top and of each of the eight lanes.
R21_PHASE_TIMED := phase-timed-ss-1 phase-timed-ss-2 phase-timed-ss-3 phase-timed-ff-1
R21_PHASE_READS := $(R21_TOP_DB) $(R21_CHECK_TOP_PNR)/5_final.spef $(R21_LANE_DB) \
  $(R21_CHECK_LANE_PNR)/dfe_lane.ss.spef $(R21_CHECK_LANE_PNR)/$(R21_CHECK_LANE_VIEW).ss.lib \
  $(R21_CHECK_LANE_PNR)/$(R21_CHECK_LANE_VIEW).ff.lib

.PHONY: phase-2.1 phase-bad-2.1
phase-2.1: src-2.0
	$(call r21_check,$@,$(R21_PHASE_READS),$(call r21_timed,phase-rtl phase-netlist $(R21_PHASE_TIMED)))

phase-bad-2.1: src-2.0
	$(call r21_check,$@,$(R21_PHASE_READS),$(call r21_timed,phase-bad-rtl phase-bad-timed phase-bad-late phase-bad-branch))

# FOUR-STATE RESET AND SCAN SHIFT
.PHONY: xprop-2.1 xprop-bad-2.1 scan-2.1 scan-bad-2.1
xprop-2.1: src-2.0
	$(call r21_check,$@,$(R21_TOP_DB) $(R21_LANE_DB),$(call r21_timed,xprop-rtl xprop-netlist))

xprop-bad-2.1: src-2.0
	$(call r21_check,$@,,$(call r21_timed,xprop-bad xprop-bad-revision xprop-bad-mask))

scan-2.1: src-2.0
	$(call r21_check,$@,$(R21_TOP_DB) $(R21_LANE_DB),$(call r21_timed,scan-lane scan-top))

scan-bad-2.1: src-2.0
	$(call r21_check,$@,$(R21_LANE_DB),$(R21_MAKE) scan-bad)

# FLAT TIMING
# The six flat sessions of the 2.0 checks on the 2.1 top, and the judges of
# their results.
R21_TIMING := $(R21_CHECKS)/timing
R21_TIMING_READS := $(R21_LANE_DB) $(R21_TOP_DB) $(addprefix $(R20_SRC)/constraints/, \
  dfe_lane.func.sdc dfe_lane.shift.sdc panaca_dfe.func.sdc panaca_dfe.shift.sdc)
R21_FLAT_RESULTS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(R21_TIMING)/flat_$(corner)_$(mode).txt))

.PHONY: timing-sessions-2.1
timing-sessions-2.1: src-2.0
	$(call r21_check,$@,$(R21_TIMING_READS),$(R21_MAKE) -j $(R21_CHECK_JOBS) $(R21_FLAT_RESULTS) \
	  && cat $(R21_TIMING)/dfe_lane.sum $(R21_TIMING)/panaca_dfe.sum)

R21_TIMING_CHECKS := timing-lag timing-flat timing-clocks timing-ports timing-ratio
R21_TIMING_CASES := timing-lag-bad timing-nb-bad timing-ports-bad timing-clocks-bad timing-ratio-bad ratio-report-bad

.PHONY: $(addsuffix -2.1,$(R21_TIMING_CHECKS) $(R21_TIMING_CASES) timing-flat-bad timing-size timing-size-bad \
  timing-endpoints timing-endpoints-bad)
$(addsuffix -2.1,$(R21_TIMING_CHECKS)): timing-sessions-2.1
	$(call r21_check,$@,$(R21_TIMING_READS),$(R21_MAKE) $(subst -2.1,,$@))

# These cases are results files or cases of the 2.0 copy, and read no layout.
$(addsuffix -2.1,$(R21_TIMING_CASES)): src-2.0
	$(call r21_check,$@,,$(R21_MAKE) $(subst -2.1,,$@))

timing-flat-bad-2.1: timing-sessions-2.1
	$(call r21_check,$@,$(R21_TIMING_READS),$(R21_MAKE) timing-flat-bad)

timing-size-2.1: src-2.0
	$(call r21_check,$@,$(R21_LANE_DB) $(R21_TOP_DB),$(R21_MAKE) timing-size)

timing-size-bad-2.1: src-2.0
	$(call r21_check,$@,$(R21_LANE_DB),$(R21_MAKE) timing-size-bad)

# The top's endpoints are timed from the files of its 2.1 sign-off run.
timing-endpoints-2.1: src-2.0
	$(call r21_check,$@,$(R21_ENDPOINT_SIGNOFF)/layout/final.odb $(R21_TOP_DB) \
	  $(foreach corner,ss tt ff,$(R21_CHECK_LANE_PNR)/$(R21_CHECK_LANE_VIEW).$(corner).lib),$(R21_MAKE) timing-endpoints)

timing-endpoints-bad-2.1: src-2.0
	$(call r21_check,$@,$(R21_ENDPOINT_SIGNOFF)/layout/final.odb,$(R21_MAKE) timing-endpoints-bad)

# RATIO REPORT OF RELEASE 2.1
# Committed as doc/ratio_report_2_1.rst from the release run, with a first
# line that names its target and run. It is written also when an entry is
# negative, and the step then fails as the ratio check does.
R21_RATIO_DOC := doc/ratio_report_2_1.rst

.PHONY: ratio-report-doc-2.1
ratio-report-doc-2.1: timing-sessions-2.1
	@rm -f $(R21_CHECKS)/ratio_report.rst
	@$(R21_MAKE) ratio-report > $(R21_CHECKS)/ratio_report.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(R21_CHECKS)/ratio_report.log; \
	test -f $(R21_CHECKS)/ratio_report.rst || { tail -5 $(R21_CHECKS)/ratio_report.log; echo "FAIL ratio: no report written"; exit 1; }; \
	{ echo "Release 2.1 report, generated by \`\`make ratio-report-doc-2.1\`\`$(if $(R21_RUN), in run $(R21_RUN),)"; \
	  echo "from the 2.1 layouts named under Source."; echo; cat $(R21_CHECKS)/ratio_report.rst; } > $(R21_RATIO_DOC); \
	echo "ratio report: $(R21_RATIO_DOC)"; \
	exit $$status

# LANE CAPTURE ENDPOINTS
# The worst setup and hold of every lane's u_lms.cap_* registers, flat, in
# each corner and mode, named by endpoint. These capture nb_data and nb_valid
# on clk_h, the paths that the lane's nb_data -min budget covers. The
# sessions read the netlists and parasitics of the flat sessions.
R21_CAP := $(R21_CHECKS)/cap
R21_CAP_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))
R21_CAP_RESULTS := $(foreach run,$(R21_CAP_RUNS),$(R21_CAP)/cap_$(run).txt)
R21_CAP_SPEF := $(R21_TIMING)/dfe_lane.spef $(R21_TIMING)/panaca_dfe.spef
r21_sdc = $(R20_SRC)/constraints/panaca_dfe.$(1).sdc

define r21_cap_rule
$(eval $(call timing_stamp_rule,$(R21_CAP)/cap_$(1)_$(2).sum,$(R21_CAP_SPEF) $(R21_TIMING)/dfe_lane.v \
  $(R21_TIMING)/panaca_dfe.v $(call r21_sdc,$(2)) $(R21_SCRIPTS)/cap_endpoints.tcl $(R21_SCRIPTS)/flat_design.tcl, \
  $(PNR)))
$(R21_CAP)/cap_$(1)_$(2).txt: $(R21_CAP)/cap_$(1)_$(2).sum
	TIMING_CORNER=$(1) TIMING_MODE=$(2) TIMING_SDC=$(call r21_sdc,$(2)) \
	  TIMING_LANE_NETLIST=$(R21_TIMING)/dfe_lane.v TIMING_LANE_SPEF=$(R21_TIMING)/dfe_lane.spef \
	  TIMING_TOP_NETLIST=$(R21_TIMING)/panaca_dfe.v TIMING_TOP_SPEF=$(R21_TIMING)/panaca_dfe.spef \
	  CAP_RESULTS=$$@.new $(PNR) $(R21_SCRIPTS)/cap_endpoints.tcl > $(R21_CAP)/cap_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(R21_CAP)/cap_$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,SS TT FF,$(foreach mode,func shift,$(eval $(call r21_cap_rule,$(corner),$(mode)))))

R21_JUDGE := python3 $(R21_SCRIPTS)/judge.py

.PHONY: timing-cap-2.1 timing-cap-bad-2.1
timing-cap-2.1: timing-sessions-2.1
	$(call r21_check,$@,$(R21_TIMING_READS) $(R21_CAP_SPEF),$(MAKE) --no-print-directory -j $(R21_CHECK_JOBS) \
	  PNR_THREADS=$(R21_PNR_THREADS) $(R21_CAP_RESULTS) && $(R21_JUDGE) cap $(R21_CAP_RESULTS))

# The FF shift results with lane 4's hold at -1.2 ps, and the SS func
# results without lane 5, must each fail on that line alone.
timing-cap-bad-2.1:
	$(call r21_check,$@,$(R21_CAP)/cap_FF_shift.txt $(R21_CAP)/cap_SS_func.txt, \
	  mkdir -p $(R21_CAP)/cases \
	  && sed -E '/^cap u_lane4 /s/ hold [-0-9.]+ / hold -1.2 /' $(R21_CAP)/cap_FF_shift.txt > $(R21_CAP)/cases/hold_miss.txt \
	  && sed -E '/^cap u_lane5 /d' $(R21_CAP)/cap_SS_func.txt > $(R21_CAP)/cases/lane_missing.txt \
	  && $(call r20_expect_fail,timing-cap-bad-2.1,$(R21_CAP)/cases/hold_miss.log,^FAIL FF shift cap u_lane4 hold, \
	       $(R21_JUDGE) cap $(R21_CAP)/cases/hold_miss.txt,^FAIL lane capture: ) \
	  && $(call r20_expect_fail,timing-cap-bad-2.1,$(R21_CAP)/cases/lane_missing.log,^FAIL SS func cap u_lane5: missing, \
	       $(R21_JUDGE) cap $(R21_CAP)/cases/lane_missing.txt,^FAIL lane capture: ))

# CLOCK REPORT IN SHIFT
# In shift scan_clk enters the roots of clk_smp, clk_h and clk_q, and each
# tree keeps its functional sinks. For each tree its skew and insertion at
# lane flops, and for the registers of every functional crossing the
# difference of their shift latencies, at SS, TT and FF.
R21_SHIFT := $(R21_CHECKS)/clocks_shift
R21_SHIFT_RESULTS := $(foreach corner,SS TT FF,$(R21_SHIFT)/clocks_$(corner).txt)

define r21_shift_rule
$(eval $(call timing_stamp_rule,$(R21_SHIFT)/clocks_$(1).sum,$(R21_CAP_SPEF) $(R21_TIMING)/dfe_lane.v \
  $(R21_TIMING)/panaca_dfe.v $(call r21_sdc,func) $(call r21_sdc,shift) $(R21_SCRIPTS)/clock_shift.tcl \
  $(R21_SCRIPTS)/flat_design.tcl,$(PNR)))
$(R21_SHIFT)/clocks_$(1).txt: $(R21_SHIFT)/clocks_$(1).sum
	TIMING_CORNER=$(1) TIMING_SDC_FUNC=$(call r21_sdc,func) TIMING_SDC_SHIFT=$(call r21_sdc,shift) \
	  TIMING_LANE_NETLIST=$(R21_TIMING)/dfe_lane.v TIMING_LANE_SPEF=$(R21_TIMING)/dfe_lane.spef \
	  TIMING_TOP_NETLIST=$(R21_TIMING)/panaca_dfe.v TIMING_TOP_SPEF=$(R21_TIMING)/panaca_dfe.spef \
	  SHIFT_RESULTS=$$@.new $(PNR) $(R21_SCRIPTS)/clock_shift.tcl > $(R21_SHIFT)/clocks_$(1).log 2>&1 \
	  || { tail -20 $(R21_SHIFT)/clocks_$(1).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,SS TT FF,$(eval $(call r21_shift_rule,$(corner))))

.PHONY: timing-clocks-shift-2.1 timing-clocks-shift-bad-2.1
timing-clocks-shift-2.1: timing-sessions-2.1
	$(call r21_check,$@,$(R21_TIMING_READS) $(R21_CAP_SPEF),$(MAKE) --no-print-directory -j $(R21_CHECK_JOBS) \
	  PNR_THREADS=$(R21_PNR_THREADS) $(R21_SHIFT_RESULTS) && $(R21_JUDGE) shift $(R21_SHIFT_RESULTS))

# SS results whose clk_q crossing differs by 154 ps in shift, the figure of
# a clk_q advanced to remove the engine's snapshot hold cells, must fail on
# that line alone.
timing-clocks-shift-bad-2.1:
	$(call r21_check,$@,$(R21_SHIFT)/clocks_SS.txt, \
	  mkdir -p $(R21_SHIFT)/cases \
	  && sed -E '/^crossing clk_smp clk_q /s/^crossing clk_smp clk_q [-0-9.]+ /crossing clk_smp clk_q 154.0 /' \
	       $(R21_SHIFT)/clocks_SS.txt > $(R21_SHIFT)/cases/crossing_wide.txt \
	  && $(call r20_expect_fail,timing-clocks-shift-bad-2.1,$(R21_SHIFT)/cases/crossing_wide.log, \
	       ^FAIL SS shift crossing clk_smp clk_q,$(R21_JUDGE) shift $(R21_SHIFT)/cases/crossing_wide.txt, \
	       ^FAIL clocks in shift: ))

# FLOORPLAN AND PINS
# The final 2.1 DEF against the final 2.0 DEF and the lane's abstract: die
# area, column pitch, channels, lane orientation, pin set and sides, ADC and
# output pin offsets within each lane column, the west pins' order, the M6
# tracks over every lane and the routing layers.
R21_FLOORPLAN_CHECK = python3 $(R21_SCRIPTS)/floorplan.py --reference-def $(R21_REFERENCE_DEF) \
  --lane-lef $(R21_CHECK_LANE_PNR)/$(R21_CHECK_LANE_VIEW).lef --tech-lef $(R21_TECH_LEF)
R21_FLOORPLAN_READS := $(R21_TOP_DEF) $(R21_REFERENCE_DEF) $(R21_CHECK_LANE_PNR)/$(R21_CHECK_LANE_VIEW).lef

.PHONY: floorplan-2.1 floorplan-bad-2.1
floorplan-2.1:
	$(call r21_check,$@,$(R21_FLOORPLAN_READS),$(R21_FLOORPLAN_CHECK) --def $(R21_TOP_DEF))

# Each case is a copy of the 2.1 DEF with one fault, and the check must fail
# on it with the line of that fault. The last case is the lane's abstract
# with one M6 band narrowed, which must fail the share over every lane.
R21_FLOORPLAN_CASES := \
  adc_moved:'^FAIL ADC pin offsets: .*adc_data\[30\]' \
  output_moved:'^FAIL output pin offsets: .*out_data\[60\]' \
  west_swapped:'^FAIL west pin order: .*cfg_addr\[(3|4)\]' \
  side_changed:'^FAIL pin sides: cfg_ack south' \
  pin_dropped:'^FAIL pin set: .*missing.*scan_out\[15\]' \
  pin_on_m8:'^FAIL signal pin layers: .*adc_data\[30\] on M8' \
  lanes_apart:'^FAIL channel u_lane2 to u_lane3: ' \
  pitch_changed:'^FAIL column pitch u_lane1 to u_lane2: ' \
  lane_flipped:'^FAIL orientation u_lane5: N' \
  m6_crossing:'^FAIL M6 bands over u_lane2: ' \
  m8_signal:'^FAIL signal routing layers: M8' \
  power_use:'^FAIL M8 and M9 for power only: not power: VSS' \
  die_grown:'^FAIL die area: '

floorplan-bad-2.1:
	$(call r21_check,$@,$(R21_FLOORPLAN_READS), \
	  mkdir -p $(R21_CHECKS)/floorplan && failed=0; \
	  for entry in $(R21_FLOORPLAN_CASES); do \
	    case=$${entry%%:*}; pattern=$${entry#*:}; \
	    python3 $(R21_SCRIPTS)/floorplan_case.py $(R21_TOP_DEF) $(R21_CHECKS)/floorplan/$$case.def $$case || exit 1; \
	    if $(R21_FLOORPLAN_CHECK) --def $(R21_CHECKS)/floorplan/$$case.def > $(R21_CHECKS)/floorplan/$$case.log 2>&1; then \
	      echo "FAIL floorplan case $$case: the check passed it"; failed=1; \
	    elif ! grep -Eq "$$pattern" $(R21_CHECKS)/floorplan/$$case.log; then \
	      grep '^FAIL' $(R21_CHECKS)/floorplan/$$case.log; \
	      echo "FAIL floorplan case $$case: the check failed$(comma) but not on the fault"; failed=1; \
	    else \
	      grep -E "$$pattern" $(R21_CHECKS)/floorplan/$$case.log; echo "floorplan case $$case failed on its fault"; \
	    fi; \
	  done; \
	  python3 $(R21_SCRIPTS)/floorplan_case.py $(R21_CHECK_LANE_PNR)/$(R21_CHECK_LANE_VIEW).lef \
	    $(R21_CHECKS)/floorplan/band_narrowed.lef band_narrowed || exit 1; \
	  $(call r20_expect_fail,floorplan-bad-2.1,$(R21_CHECKS)/floorplan/band_narrowed.log,^FAIL M6 share over u_lane0: , \
	    $(R21_FLOORPLAN_CHECK) --def $(R21_TOP_DEF) --lane-lef $(R21_CHECKS)/floorplan/band_narrowed.lef, \
	    ^FAIL M6 (share over u_lane[1-7]|bands over u_lane[0-7]): ) || failed=1; \
	  exit $$failed)

# LMS LOOP
# The 2.0 bench runs on the RTL, which 2.1 shares, and every run must bring
# the longest loop within 24 clk_smp cycles. The failing case is the
# workload run's log with its figure raised to 25.
R21_LOOP_CHECK := python3 eco/r2_0/checks/lms_loop.py --bound 24 --runs $(R20_DIR)/bench/plusargs.txt

.PHONY: lms-loop-2.1 lms-loop-bad-2.1
lms-loop-2.1: src-2.0
	$(call r21_check,$@,, \
	  $(MAKE) --no-print-directory bench-2.0; \
	  $(R21_LOOP_CHECK) --logs $(R20_DIR)/bench/build/sim)

lms-loop-bad-2.1: src-2.0
	$(call r21_check,$@,, \
	  rm -rf $(R21_CHECKS)/loop && mkdir -p $(R21_CHECKS)/loop \
	  && cp $(R20_DIR)/bench/build/sim/*.log $(R21_CHECKS)/loop/ \
	  && sed -i -E 's/^LMS loop [0-9]+ clk_smp cycles/LMS loop 25 clk_smp cycles/' $(R21_CHECKS)/loop/test=workload$(comma)*.log \
	  && $(call r20_expect_fail,lms-loop-bad-2.1,$(R21_CHECKS)/loop/case.log,^FAIL test=workload: LMS loop 25, \
	       $(R21_LOOP_CHECK) --logs $(R21_CHECKS)/loop))

# HAND-OFF 2.1
# The views of the 2.0 hand-off, written by its rules with the 2.1 top and
# folders: the lane's 2.0 views, and the 2.1 top's GDS, LEF, netlist,
# Liberty and SPEF of each corner and constraints of each mode, in
# R21_HANDOFF.
R21_HANDOFF_MAKE = $(MAKE) --no-print-directory R20_CHECK_TOP_PNR=$(R21_CHECK_TOP_PNR) \
  R20_CHECK_LANE_PNR=$(R21_CHECK_LANE_PNR) R20_HANDOFF=$(R21_HANDOFF) R20_CHECKS=$(R21_CHECKS)/handoff \
  R20_TOP_THREADS=$(R21_TOP_THREADS)
R21_HANDOFF_READS := $(R21_LANE_DB) $(R21_CHECK_LANE_PNR)/5_final.def $(R21_TOP_DB) $(R21_TOP_DEF) \
  $(R21_CHECK_TOP_PNR)/5_final.gds $(R21_CHECK_TOP_PNR)/5_final.spef \
  $(foreach corner,ss tt ff,$(R21_CHECK_LANE_PNR)/dfe_lane.views_$(corner).sdc)

.PHONY: handoff-2.1 handoff-check-2.1 handoff-check-bad-2.1
handoff-2.1: src-2.0
	$(call r21_check,$@,$(R21_HANDOFF_READS),$(R21_HANDOFF_MAKE) handoff-2.0 \
	  && sed 1d $(R21_CHECKS)/handoff/records/handoff-2.0.log)

# Every check runs, so that one failure does not hide the others.
handoff-check-2.1: src-2.0
	$(call r21_check,$@,$(R21_HANDOFF_READS),$(R21_MAKE) -k -j $(R21_CHECK_JOBS) -Otarget \
	  handoff-sdc-case handoff-arcs handoff-abstracts handoff-ports handoff-spef)

# The cases of the 2.0 hand-off on the lane's views, and the 2.1 top's
# abstract with adc_data[30] one M7 track to the east, which must fail
# against the 2.1 DEF on that pin.
R21_TOP_LEF_CASE := $(R21_CHECKS)/handoff_cases/panaca_dfe_pin_moved.lef

handoff-check-bad-2.1: src-2.0
	$(call r21_check,$@,$(R21_CHECK_LANE_PNR)/5_final.def $(R21_TOP_DEF) $(R21_HANDOFF)/panaca_dfe/panaca_dfe.lef, \
	  $(R21_MAKE) -k -j $(R21_CHECK_JOBS) -Otarget \
	    handoff-sdc-bad handoff-arcs-bad handoff-abstract-bad handoff-ports-bad handoff-spef-bad \
	  && mkdir -p $(dir $(R21_TOP_LEF_CASE)) \
	  && python3 tests/cases/handoff_pin_moved.py $(R21_HANDOFF)/panaca_dfe/panaca_dfe.lef $(R21_TOP_LEF_CASE) \
	       'adc_data[30]' 0.064 \
	  && $(call r20_expect_fail,handoff-check-bad-2.1,$(R21_TOP_LEF_CASE:.lef=.log), \
	       ^FAIL pin adc_data\[30\]: shapes differ,python3 $(R20_SRC)/scripts/handoff/check_abstract.py \
	       $(R21_TOP_LEF_CASE) $(R21_TOP_DEF),^FAIL .*: [0-9]+ pins against))

# ALL 2.1 CHECKS
# Each check and failing case in turn, then the count. The release run
# calls them after the sign-off of panaca_dfe_2_1, whose files
# timing-endpoints-2.1 reads.
R21_CHECK_STEPS := phase-2.1 xprop-2.1 scan-2.1 timing-lag-2.1 timing-flat-2.1 timing-cap-2.1 timing-clocks-2.1 \
  timing-clocks-shift-2.1 timing-ports-2.1 timing-ratio-2.1 timing-size-2.1 ratio-report-doc-2.1 \
  timing-endpoints-2.1 lms-loop-2.1 floorplan-2.1 handoff-2.1 handoff-check-2.1 \
  phase-bad-2.1 xprop-bad-2.1 scan-bad-2.1 timing-lag-bad-2.1 timing-nb-bad-2.1 timing-flat-bad-2.1 \
  timing-cap-bad-2.1 timing-clocks-bad-2.1 timing-clocks-shift-bad-2.1 timing-ports-bad-2.1 timing-ratio-bad-2.1 \
  timing-size-bad-2.1 ratio-report-bad-2.1 timing-endpoints-bad-2.1 lms-loop-bad-2.1 floorplan-bad-2.1 \
  handoff-check-bad-2.1

.PHONY: check-2.1-layouts
check-2.1-layouts:
	@$(call count_steps,$(R21_CHECK_STEPS))
