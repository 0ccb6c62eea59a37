# CHECKS ON THE 2.2 LAYOUTS
# The 2.2 top with the 2.2 lane, judged by the 2.1 checks. The 2.0 checks
# run through their own make (eco/r2_0/checks/layouts.mk) with the 2.2
# sources and folders, and the floorplan, capture, clock-shift and loop
# checks reuse the 2.1 scripts. No target here starts a layout run, so the
# 2.2 lane with its views and the final 2.2 top must be built first. Each
# check writes a record in R22_CHECKS/records that names every database it
# read with its checksum. The sources and lane follow T22_INPUTS, and a
# folder variable may name other layouts, for a trial.
R22_CHECK_SRC := $(T22_SRC)
R22_CHECK_SRC_TARGET := $(T22_SRC_TARGET)
R22_CHECK_TOP_PNR ?= $(R22_DIR)/panaca_dfe/pnr
R22_CHECK_LANE_PNR ?= $(T22_LANE_DIR)
R22_CHECK_LANE_VIEW ?= $(T22_LANE_VIEW)
R22_CHECKS ?= $(R22_DIR)/checks
R22_HANDOFF ?= $(HANDOFF_DIR)/r2_2
R22_ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_2_2

# The pins and lane columns of 2.2 are judged against the final 2.0 top, as
# those of 2.1 are.
R22_REFERENCE_DEF ?= $(R20_DIR)/panaca_dfe/pnr/5_final.def
R22_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The release run passes its name, which the ratio report prints.
R22_RUN ?=

# Sessions and simulations side by side, each on one thread. The thread
# count is part of the timing stamps.
R22_CHECK_JOBS ?= 4
R22_PNR_THREADS ?= 1
R22_TOP_THREADS ?= 4

R22_RECORDS := $(R22_CHECKS)/records
R22_LANE_DB := $(R22_CHECK_LANE_PNR)/5_final.odb
R22_TOP_DB := $(R22_CHECK_TOP_PNR)/5_final.odb
R22_TOP_DEF := $(R22_CHECK_TOP_PNR)/5_final.def
R22_SCRIPTS := eco/r2_1/checks

R22_MAKE = $(MAKE) --no-print-directory -f eco/r2_0/checks/layouts.mk R20_SRC=$(R22_CHECK_SRC) \
  R20_LANE_PNR=$(R22_CHECK_LANE_PNR) R20_TOP_PNR=$(R22_CHECK_TOP_PNR) R20_CHECKS=$(R22_CHECKS) \
  R20_HANDOFF=$(R22_HANDOFF) R20_LANE_VIEW=$(R22_CHECK_LANE_VIEW) R20_LANE_REVISION=2 R20_VIEWS_SDC_NAME=dfe_lane \
  R20_RUN=$(R22_RUN) ENDPOINT_SIGNOFF=$(R22_ENDPOINT_SIGNOFF) PNR_THREADS=$(R22_PNR_THREADS) \
  RATIO_RELEASE=2.2 RATIO_TARGET=ratio-report-doc-2.2

# $(call r22_check,NAME,FILES READ,COMMAND) runs one check and keeps its
# output in the record NAME.log, after a line for each file that it reads.
define r22_check
	@mkdir -p $(R22_RECORDS)
	@test -f $(R22_CHECK_SRC)/applied \
	  || { echo "FAIL $(1): no patched sources in $(R22_CHECK_SRC) (make $(R22_CHECK_SRC_TARGET))"; exit 1; }
	@{ echo "$(1) on the release 2.2 layouts$(if $(strip $(2)),, (no layout file read: the case files alone))"; \
	  for file in $(2); do \
	    if [ -f $$file ]; then echo "read $$(sha256sum $$file)"; else echo "read $$file: missing"; fi; \
	  done; } | tee $(R22_RECORDS)/$(1).log
	@set -o pipefail; { $(3); } 2>&1 | tee -a $(R22_RECORDS)/$(1).log
endef

# $(call r22_timed,TARGETS) runs targets of the 2.0 check make side by side
# and ends with the wall time.
define r22_timed
start=$$(date +%s); status=0; \
$(R22_MAKE) -j $(R22_CHECK_JOBS) -Otarget SIM_THREADS=1 $(1) || status=1; \
echo "wall time $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s for $(words $(1)) targets, $(R22_CHECK_JOBS) jobs"; \
[ $$status -eq 0 ]
endef

# CLOCK PHASE
# clk_h and clk_q after every reset on RTL and on the final netlists, timed
# with the layout delays of the 2.2 top and of each of the eight lanes.
R22_PHASE_TIMED := phase-timed-ss-1 phase-timed-ss-2 phase-timed-ss-3 phase-timed-ff-1
R22_PHASE_READS := $(R22_TOP_DB) $(R22_CHECK_TOP_PNR)/5_final.spef $(R22_LANE_DB) \
  $(R22_CHECK_LANE_PNR)/dfe_lane.ss.spef $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).ss.lib \
  $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).ff.lib

.PHONY: phase-2.2 phase-bad-2.2
phase-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_PHASE_READS),$(call r22_timed,phase-rtl phase-netlist $(R22_PHASE_TIMED)))

phase-bad-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_PHASE_READS),$(call r22_timed,phase-bad-rtl phase-bad-timed phase-bad-late phase-bad-branch))

# FOUR-STATE RESET AND SCAN SHIFT
.PHONY: xprop-2.2 xprop-bad-2.2 scan-2.2 scan-bad-2.2
xprop-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_TOP_DB) $(R22_LANE_DB),$(call r22_timed,xprop-rtl xprop-netlist))

xprop-bad-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,,$(call r22_timed,xprop-bad xprop-bad-revision xprop-bad-mask))

scan-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_TOP_DB) $(R22_LANE_DB),$(call r22_timed,scan-lane scan-top))

scan-bad-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_LANE_DB),$(R22_MAKE) scan-bad)

# FLAT TIMING
# The six flat sessions of the 2.0 checks on the 2.2 layouts, and the
# judges of their results.
R22_TIMING := $(R22_CHECKS)/timing
R22_TIMING_READS := $(R22_LANE_DB) $(R22_TOP_DB) $(addprefix $(R22_CHECK_SRC)/constraints/, \
  dfe_lane.func.sdc dfe_lane.shift.sdc panaca_dfe.func.sdc panaca_dfe.shift.sdc)
R22_FLAT_RESULTS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(R22_TIMING)/flat_$(corner)_$(mode).txt))

.PHONY: timing-sessions-2.2
timing-sessions-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_TIMING_READS),$(R22_MAKE) -j $(R22_CHECK_JOBS) $(R22_FLAT_RESULTS) \
	  && cat $(R22_TIMING)/dfe_lane.sum $(R22_TIMING)/panaca_dfe.sum)

R22_TIMING_CHECKS := timing-lag timing-flat timing-clocks timing-ports timing-ratio
R22_TIMING_CASES := timing-lag-bad timing-nb-bad timing-ports-bad timing-clocks-bad timing-ratio-bad ratio-report-bad

.PHONY: $(addsuffix -2.2,$(R22_TIMING_CHECKS) $(R22_TIMING_CASES) timing-flat-bad timing-size timing-size-bad \
  timing-endpoints timing-endpoints-bad)
$(addsuffix -2.2,$(R22_TIMING_CHECKS)): timing-sessions-2.2
	$(call r22_check,$@,$(R22_TIMING_READS),$(R22_MAKE) $(subst -2.2,,$@))

# These cases are results files or cases of the source copy, and read no
# layout.
$(addsuffix -2.2,$(R22_TIMING_CASES)): $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,,$(R22_MAKE) $(subst -2.2,,$@))

timing-flat-bad-2.2: timing-sessions-2.2
	$(call r22_check,$@,$(R22_TIMING_READS),$(R22_MAKE) timing-flat-bad)

timing-size-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_LANE_DB) $(R22_TOP_DB),$(R22_MAKE) timing-size)

timing-size-bad-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_LANE_DB),$(R22_MAKE) timing-size-bad)

# The top's endpoints are timed from the files of its 2.2 sign-off run.
timing-endpoints-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_ENDPOINT_SIGNOFF)/layout/final.odb $(R22_TOP_DB) \
	  $(foreach corner,ss tt ff,$(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).$(corner).lib),$(R22_MAKE) timing-endpoints)

timing-endpoints-bad-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_ENDPOINT_SIGNOFF)/layout/final.odb,$(R22_MAKE) timing-endpoints-bad)

# RATIO REPORT OF RELEASE 2.2
# Committed as doc/ratio_report_2_2.rst, with a first line that names its
# target and run. It is written also when an entry is negative, and the
# step then fails as the ratio check does.
R22_RATIO_DOC := doc/ratio_report_2_2.rst

.PHONY: ratio-report-doc-2.2
ratio-report-doc-2.2: timing-sessions-2.2
	@rm -f $(R22_CHECKS)/ratio_report.rst
	@$(R22_MAKE) ratio-report > $(R22_CHECKS)/ratio_report.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(R22_CHECKS)/ratio_report.log; \
	test -f $(R22_CHECKS)/ratio_report.rst || { tail -5 $(R22_CHECKS)/ratio_report.log; echo "FAIL ratio: no report written"; exit 1; }; \
	{ echo "Release 2.2 report, generated by \`\`make ratio-report-doc-2.2\`\`$(if $(R22_RUN), in run $(R22_RUN),)"; \
	  echo "from the 2.2 layouts named under Source."; echo; cat $(R22_CHECKS)/ratio_report.rst; } > $(R22_RATIO_DOC); \
	echo "ratio report: $(R22_RATIO_DOC)"; \
	exit $$status

# LANE CAPTURE ENDPOINTS
# The worst setup and hold of every lane's u_lms.cap_* registers, flat, in
# each corner and mode, from the netlists and parasitics of the flat
# sessions.
R22_CAP := $(R22_CHECKS)/cap
R22_CAP_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))
R22_CAP_RESULTS := $(foreach run,$(R22_CAP_RUNS),$(R22_CAP)/cap_$(run).txt)
R22_CAP_SPEF := $(R22_TIMING)/dfe_lane.spef $(R22_TIMING)/panaca_dfe.spef
r22_sdc = $(R22_CHECK_SRC)/constraints/panaca_dfe.$(1).sdc

define r22_cap_rule
$(eval $(call timing_stamp_rule,$(R22_CAP)/cap_$(1)_$(2).sum,$(R22_CAP_SPEF) $(R22_TIMING)/dfe_lane.v \
  $(R22_TIMING)/panaca_dfe.v $(call r22_sdc,$(2)) $(R22_SCRIPTS)/cap_endpoints.tcl $(R22_SCRIPTS)/flat_design.tcl, \
  $(PNR)))
$(R22_CAP)/cap_$(1)_$(2).txt: $(R22_CAP)/cap_$(1)_$(2).sum
	TIMING_CORNER=$(1) TIMING_MODE=$(2) TIMING_SDC=$(call r22_sdc,$(2)) \
	  TIMING_LANE_NETLIST=$(R22_TIMING)/dfe_lane.v TIMING_LANE_SPEF=$(R22_TIMING)/dfe_lane.spef \
	  TIMING_TOP_NETLIST=$(R22_TIMING)/panaca_dfe.v TIMING_TOP_SPEF=$(R22_TIMING)/panaca_dfe.spef \
	  CAP_RESULTS=$$@.new $(PNR) $(R22_SCRIPTS)/cap_endpoints.tcl > $(R22_CAP)/cap_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(R22_CAP)/cap_$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,SS TT FF,$(foreach mode,func shift,$(eval $(call r22_cap_rule,$(corner),$(mode)))))

R22_JUDGE := python3 $(R22_SCRIPTS)/judge.py

.PHONY: timing-cap-2.2 timing-cap-bad-2.2
timing-cap-2.2: timing-sessions-2.2
	$(call r22_check,$@,$(R22_TIMING_READS) $(R22_CAP_SPEF),$(MAKE) --no-print-directory -j $(R22_CHECK_JOBS) \
	  PNR_THREADS=$(R22_PNR_THREADS) $(R22_CAP_RESULTS) && $(R22_JUDGE) cap $(R22_CAP_RESULTS))

# The FF shift results with lane 4's hold at -1.2 ps, and the SS func
# results without lane 5, must each fail on that line alone.
timing-cap-bad-2.2:
	$(call r22_check,$@,$(R22_CAP)/cap_FF_shift.txt $(R22_CAP)/cap_SS_func.txt, \
	  mkdir -p $(R22_CAP)/cases \
	  && sed -E '/^cap u_lane4 /s/ hold [-0-9.]+ / hold -1.2 /' $(R22_CAP)/cap_FF_shift.txt > $(R22_CAP)/cases/hold_miss.txt \
	  && sed -E '/^cap u_lane5 /d' $(R22_CAP)/cap_SS_func.txt > $(R22_CAP)/cases/lane_missing.txt \
	  && $(call r20_expect_fail,timing-cap-bad-2.2,$(R22_CAP)/cases/hold_miss.log,^FAIL FF shift cap u_lane4 hold, \
	       $(R22_JUDGE) cap $(R22_CAP)/cases/hold_miss.txt,^FAIL lane capture: ) \
	  && $(call r20_expect_fail,timing-cap-bad-2.2,$(R22_CAP)/cases/lane_missing.log,^FAIL SS func cap u_lane5: missing, \
	       $(R22_JUDGE) cap $(R22_CAP)/cases/lane_missing.txt,^FAIL lane capture: ))

# CLOCK REPORT IN SHIFT
# For each tree in shift its skew and insertion at lane flops, and for the
# registers of every functional crossing the difference of their shift
# latencies, at SS, TT and FF.
R22_SHIFT := $(R22_CHECKS)/clocks_shift
R22_SHIFT_RESULTS := $(foreach corner,SS TT FF,$(R22_SHIFT)/clocks_$(corner).txt)

define r22_shift_rule
$(eval $(call timing_stamp_rule,$(R22_SHIFT)/clocks_$(1).sum,$(R22_CAP_SPEF) $(R22_TIMING)/dfe_lane.v \
  $(R22_TIMING)/panaca_dfe.v $(call r22_sdc,func) $(call r22_sdc,shift) $(R22_SCRIPTS)/clock_shift.tcl \
  $(R22_SCRIPTS)/flat_design.tcl,$(PNR)))
$(R22_SHIFT)/clocks_$(1).txt: $(R22_SHIFT)/clocks_$(1).sum
	TIMING_CORNER=$(1) TIMING_SDC_FUNC=$(call r22_sdc,func) TIMING_SDC_SHIFT=$(call r22_sdc,shift) \
	  TIMING_LANE_NETLIST=$(R22_TIMING)/dfe_lane.v TIMING_LANE_SPEF=$(R22_TIMING)/dfe_lane.spef \
	  TIMING_TOP_NETLIST=$(R22_TIMING)/panaca_dfe.v TIMING_TOP_SPEF=$(R22_TIMING)/panaca_dfe.spef \
	  SHIFT_RESULTS=$$@.new $(PNR) $(R22_SCRIPTS)/clock_shift.tcl > $(R22_SHIFT)/clocks_$(1).log 2>&1 \
	  || { tail -20 $(R22_SHIFT)/clocks_$(1).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach corner,SS TT FF,$(eval $(call r22_shift_rule,$(corner))))

.PHONY: timing-clocks-shift-2.2 timing-clocks-shift-bad-2.2
timing-clocks-shift-2.2: timing-sessions-2.2
	$(call r22_check,$@,$(R22_TIMING_READS) $(R22_CAP_SPEF),$(MAKE) --no-print-directory -j $(R22_CHECK_JOBS) \
	  PNR_THREADS=$(R22_PNR_THREADS) $(R22_SHIFT_RESULTS) && $(R22_JUDGE) shift $(R22_SHIFT_RESULTS))

# SS results whose clk_q crossing differs by 154 ps in shift must fail on
# that line alone.
timing-clocks-shift-bad-2.2:
	$(call r22_check,$@,$(R22_SHIFT)/clocks_SS.txt, \
	  mkdir -p $(R22_SHIFT)/cases \
	  && sed -E '/^crossing clk_smp clk_q /s/^crossing clk_smp clk_q [-0-9.]+ /crossing clk_smp clk_q 154.0 /' \
	       $(R22_SHIFT)/clocks_SS.txt > $(R22_SHIFT)/cases/crossing_wide.txt \
	  && $(call r20_expect_fail,timing-clocks-shift-bad-2.2,$(R22_SHIFT)/cases/crossing_wide.log, \
	       ^FAIL SS shift crossing clk_smp clk_q,$(R22_JUDGE) shift $(R22_SHIFT)/cases/crossing_wide.txt, \
	       ^FAIL clocks in shift: ))

# FLOORPLAN AND PINS
# The final 2.2 DEF against the final 2.0 DEF and the 2.2 lane's abstract,
# as for 2.1.
R22_FLOORPLAN_CHECK = python3 $(R22_SCRIPTS)/floorplan.py --reference-def $(R22_REFERENCE_DEF) \
  --lane-lef $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).lef --tech-lef $(R22_TECH_LEF)
R22_FLOORPLAN_READS := $(R22_TOP_DEF) $(R22_REFERENCE_DEF) $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).lef

.PHONY: floorplan-2.2 floorplan-bad-2.2
floorplan-2.2:
	$(call r22_check,$@,$(R22_FLOORPLAN_READS),$(R22_FLOORPLAN_CHECK) --def $(R22_TOP_DEF))

# Each case is a copy of the 2.2 DEF with one fault, and the check must fail
# on it with the line of that fault. The last case is the lane's abstract
# with one M6 band narrowed, which must fail the share over every lane.
R22_FLOORPLAN_CASES := \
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

floorplan-bad-2.2:
	$(call r22_check,$@,$(R22_FLOORPLAN_READS), \
	  mkdir -p $(R22_CHECKS)/floorplan && failed=0; \
	  for entry in $(R22_FLOORPLAN_CASES); do \
	    case=$${entry%%:*}; pattern=$${entry#*:}; \
	    python3 $(R22_SCRIPTS)/floorplan_case.py $(R22_TOP_DEF) $(R22_CHECKS)/floorplan/$$case.def $$case || exit 1; \
	    if $(R22_FLOORPLAN_CHECK) --def $(R22_CHECKS)/floorplan/$$case.def > $(R22_CHECKS)/floorplan/$$case.log 2>&1; then \
	      echo "FAIL floorplan case $$case: the check passed it"; failed=1; \
	    elif ! grep -Eq "$$pattern" $(R22_CHECKS)/floorplan/$$case.log; then \
	      grep '^FAIL' $(R22_CHECKS)/floorplan/$$case.log; \
	      echo "FAIL floorplan case $$case: the check failed$(comma) but not on the fault"; failed=1; \
	    else \
	      grep -E "$$pattern" $(R22_CHECKS)/floorplan/$$case.log; echo "floorplan case $$case failed on its fault"; \
	    fi; \
	  done; \
	  python3 $(R22_SCRIPTS)/floorplan_case.py $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).lef \
	    $(R22_CHECKS)/floorplan/band_narrowed.lef band_narrowed || exit 1; \
	  $(call r20_expect_fail,floorplan-bad-2.2,$(R22_CHECKS)/floorplan/band_narrowed.log,^FAIL M6 share over u_lane0: , \
	    $(R22_FLOORPLAN_CHECK) --def $(R22_TOP_DEF) --lane-lef $(R22_CHECKS)/floorplan/band_narrowed.lef, \
	    ^FAIL M6 (share over u_lane[1-7]|bands over u_lane[0-7]): ) || failed=1; \
	  exit $$failed)

# LMS LOOP
# The bench of the source copy, on the RTL alone. With the 2.2 estimators a
# lane counts 22 to 24 clk_smp cycles, 24 for the older set of lanes 0 and
# 7, and every run's longest loop must be within the bound of 24. The
# failing case is the workload run's log with its figure raised to 25.
R22_LOOP_CHECK := python3 eco/r2_0/checks/lms_loop.py --bound 24 --runs $(T22_BENCH_DIR)/plusargs.txt

.PHONY: lms-loop-2.2 lms-loop-bad-2.2
lms-loop-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,, \
	  $(MAKE) --no-print-directory $(T22_BENCH_TARGET); \
	  $(R22_LOOP_CHECK) --logs $(T22_BENCH_DIR)/build/sim)

lms-loop-bad-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,, \
	  rm -rf $(R22_CHECKS)/loop && mkdir -p $(R22_CHECKS)/loop \
	  && cp $(T22_BENCH_DIR)/build/sim/*.log $(R22_CHECKS)/loop/ \
	  && sed -i -E 's/^LMS loop [0-9]+ clk_smp cycles/LMS loop 25 clk_smp cycles/' $(R22_CHECKS)/loop/test=workload$(comma)*.log \
	  && $(call r20_expect_fail,lms-loop-bad-2.2,$(R22_CHECKS)/loop/case.log,^FAIL test=workload: LMS loop 25, \
	       $(R22_LOOP_CHECK) --logs $(R22_CHECKS)/loop))

# HAND-OFF 2.2
# The views of the 2.0 hand-off, written by its rules with the 2.2 sources,
# lane and top: the lane's views, and the top's GDS, LEF, netlist, Liberty
# and SPEF of each corner and constraints of each mode, in R22_HANDOFF.
# That make takes the 2.2 copy in place of the 2.0 one, and -o keeps it
# from remaking the copy by the 2.0 rule.
R22_HANDOFF_MAKE = $(MAKE) --no-print-directory -o $(R22_CHECK_SRC)/applied R20_SRC=$(R22_CHECK_SRC) \
  R20_CHECK_TOP_PNR=$(R22_CHECK_TOP_PNR) R20_CHECK_LANE_PNR=$(R22_CHECK_LANE_PNR) \
  R20_CHECK_LANE_VIEW=$(R22_CHECK_LANE_VIEW) R20_HANDOFF=$(R22_HANDOFF) R20_CHECKS=$(R22_CHECKS)/handoff \
  R20_TOP_THREADS=$(R22_TOP_THREADS)
R22_HANDOFF_READS := $(R22_LANE_DB) $(R22_CHECK_LANE_PNR)/5_final.def $(R22_TOP_DB) $(R22_TOP_DEF) \
  $(R22_CHECK_TOP_PNR)/5_final.gds $(R22_CHECK_TOP_PNR)/5_final.spef \
  $(foreach corner,ss tt ff,$(R22_CHECK_LANE_PNR)/dfe_lane.views_$(corner).sdc)

.PHONY: handoff-2.2 handoff-check-2.2 handoff-check-bad-2.2
handoff-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_HANDOFF_READS),$(R22_HANDOFF_MAKE) handoff-2.0 \
	  && sed 1d $(R22_CHECKS)/handoff/records/handoff-2.0.log)

# Every check runs, so that one failure does not hide the others.
handoff-check-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_HANDOFF_READS),$(R22_MAKE) -k -j $(R22_CHECK_JOBS) -Otarget \
	  handoff-sdc-case handoff-arcs handoff-abstracts handoff-ports handoff-spef)

# The cases of the 2.0 hand-off on the lane's views, and the 2.2 top's
# abstract with adc_data[30] one M7 track to the east, which must fail
# against the 2.2 DEF on that pin.
R22_TOP_LEF_CASE := $(R22_CHECKS)/handoff_cases/panaca_dfe_pin_moved.lef

handoff-check-bad-2.2: $(R22_CHECK_SRC_TARGET)
	$(call r22_check,$@,$(R22_CHECK_LANE_PNR)/5_final.def $(R22_TOP_DEF) $(R22_HANDOFF)/panaca_dfe/panaca_dfe.lef, \
	  $(R22_MAKE) -k -j $(R22_CHECK_JOBS) -Otarget \
	    handoff-sdc-bad handoff-arcs-bad handoff-abstract-bad handoff-ports-bad handoff-spef-bad \
	  && mkdir -p $(dir $(R22_TOP_LEF_CASE)) \
	  && python3 tests/cases/handoff_pin_moved.py $(R22_HANDOFF)/panaca_dfe/panaca_dfe.lef $(R22_TOP_LEF_CASE) \
	       'adc_data[30]' 0.064 \
	  && $(call r20_expect_fail,handoff-check-bad-2.2,$(R22_TOP_LEF_CASE:.lef=.log), \
	       ^FAIL pin adc_data\[30\]: shapes differ,python3 $(R22_CHECK_SRC)/scripts/handoff/check_abstract.py \
	       $(R22_TOP_LEF_CASE) $(R22_TOP_DEF),^FAIL .*: [0-9]+ pins against))

# ALL 2.2 CHECKS
# Each check and failing case in turn, then the count. The release run
# calls them after the sign-off of panaca_dfe_2_2, whose files
# timing-endpoints-2.2 reads.
R22_CHECK_STEPS := phase-2.2 xprop-2.2 scan-2.2 timing-lag-2.2 timing-flat-2.2 timing-cap-2.2 timing-clocks-2.2 \
  timing-clocks-shift-2.2 timing-ports-2.2 timing-ratio-2.2 timing-size-2.2 ratio-report-doc-2.2 \
  timing-endpoints-2.2 lms-loop-2.2 floorplan-2.2 handoff-2.2 handoff-check-2.2 \
  phase-bad-2.2 xprop-bad-2.2 scan-bad-2.2 timing-lag-bad-2.2 timing-nb-bad-2.2 timing-flat-bad-2.2 \
  timing-cap-bad-2.2 timing-clocks-bad-2.2 timing-clocks-shift-bad-2.2 timing-ports-bad-2.2 timing-ratio-bad-2.2 \
  timing-size-bad-2.2 ratio-report-bad-2.2 timing-endpoints-bad-2.2 lms-loop-bad-2.2 floorplan-bad-2.2 \
  handoff-check-bad-2.2

.PHONY: check-2.2-layouts
check-2.2-layouts:
	@$(call count_steps,$(R22_CHECK_STEPS))
