# TIMING AND SIZE CHECKS
# Each check judges the latest stage that has a database at each level.
TIMING_DIR     := build/timing
TIMING_SCRIPTS := scripts/timing
TIMING_LOGS    := $(TIMING_DIR)/logs

timing_stage = $(or $(firstword $(foreach stage,5_final 4_route 3_cts 2_place, \
  $(if $(wildcard $(1)/$(stage).odb),$(stage)))),2_place)
TIMING_LANE_STAGE := $(call timing_stage,$(LANE_PNR_DIR))
TIMING_TOP_STAGE  := $(call timing_stage,$(TOP_PNR_DIR))
TIMING_LANE_DB    := $(LANE_PNR_DIR)/$(TIMING_LANE_STAGE).odb
TIMING_TOP_DB     := $(TOP_PNR_DIR)/$(TIMING_TOP_STAGE).odb

# CONTENT STAMPS
# As the stamps of the flow, but the databases are read as they stand and
# never remade from here, so that a check does not start a layout run. A
# missing database fails the stamp.
define timing_stamp_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new || { rm -f $$@.new; echo "missing input of $$@"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: timing timing-lag timing-lag-bad timing-flat timing-clocks timing-ratio timing-size \
        timing-flat-bad timing-clocks-bad timing-ratio-bad timing-size-bad

# NETLISTS AND PARASITICS
# $(call timing_level_rule,LEVEL,DATABASE,STAGE,SDC) writes the level's
# netlist and SPEF from its database.
define timing_level_rule
$(eval $(call timing_stamp_rule,$(TIMING_DIR)/$(1).sum,$(2) $(4) $(TIMING_SCRIPTS)/parasitics.tcl,$(PNR) $(3)))
$(TIMING_DIR)/$(1).spef: $(TIMING_DIR)/$(1).sum
	@test -n "$(PNR)" || { echo "FAIL timing: tools/tools.mk defines no PNR"; exit 1; }
	@mkdir -p $(TIMING_LOGS)
	TIMING_STAGE=$(3) TIMING_DB=$(2) TIMING_SDC=$(4) TIMING_SPEF=$$@ TIMING_NETLIST=$(TIMING_DIR)/$(1).v \
	  $(PNR) $(TIMING_SCRIPTS)/parasitics.tcl > $(TIMING_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(TIMING_LOGS)/$(1).log; exit 1; }
	@grep '^PARASITICS' $(TIMING_LOGS)/$(1).log
endef

$(eval $(call timing_level_rule,dfe_lane,$(TIMING_LANE_DB),$(TIMING_LANE_STAGE),$(LANE_SDC_FUNC)))
$(eval $(call timing_level_rule,panaca_dfe,$(TIMING_TOP_DB),$(TIMING_TOP_STAGE),$(TOP_SDC_FUNC)))

# FLAT SESSIONS
# $(call timing_flat_rule,CORNER,MODE,SDC) times the whole design in one
# session and writes its results and report.
TIMING_STAGES := $(TIMING_LANE_STAGE) $(TIMING_TOP_STAGE)
TIMING_FLAT_ENV := TIMING_LANE_STAGE=$(TIMING_LANE_STAGE) TIMING_TOP_STAGE=$(TIMING_TOP_STAGE) \
  TIMING_LANE_NETLIST=$(TIMING_DIR)/dfe_lane.v TIMING_LANE_SPEF=$(TIMING_DIR)/dfe_lane.spef \
  TIMING_TOP_NETLIST=$(TIMING_DIR)/panaca_dfe.v TIMING_TOP_SPEF=$(TIMING_DIR)/panaca_dfe.spef
TIMING_FLAT_INPUTS := $(TIMING_DIR)/dfe_lane.spef $(TIMING_DIR)/panaca_dfe.spef \
  $(addprefix $(TIMING_SCRIPTS)/,flat.tcl clock_report.tcl ratio_report.tcl)

define timing_flat_rule
$(eval $(call timing_stamp_rule,$(TIMING_DIR)/flat_$(1)_$(2).sum,$(TIMING_FLAT_INPUTS) $(3),$(PNR) $(TIMING_STAGES)))
$(TIMING_DIR)/flat_$(1)_$(2).sum: $(TIMING_DIR)/dfe_lane.spef $(TIMING_DIR)/panaca_dfe.spef
$(TIMING_DIR)/flat_$(1)_$(2).txt: $(TIMING_DIR)/flat_$(1)_$(2).sum
	TIMING_CORNER=$(1) TIMING_MODE=$(2) TIMING_SDC=$(3) $(TIMING_FLAT_ENV) \
	  TIMING_RESULTS=$$@ TIMING_REPORT=$(TIMING_DIR)/flat_$(1)_$(2).rpt \
	  $(PNR) $(TIMING_SCRIPTS)/flat.tcl > $(TIMING_LOGS)/flat_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(TIMING_LOGS)/flat_$(1)_$(2).log; exit 1; }
endef

$(foreach corner,SS TT FF, \
  $(eval $(call timing_flat_rule,$(corner),func,$(TOP_SDC_FUNC))) \
  $(eval $(call timing_flat_rule,$(corner),shift,$(TOP_SDC_SHIFT))))

TIMING_FUNC_RESULTS := $(TIMING_DIR)/flat_SS_func.txt $(TIMING_DIR)/flat_FF_func.txt
TIMING_ALL_RESULTS := $(TIMING_FUNC_RESULTS) $(TIMING_DIR)/flat_SS_shift.txt $(TIMING_DIR)/flat_FF_shift.txt

# CHECKS
TIMING_JUDGE := python3 $(TIMING_SCRIPTS)/judge.py

# The divided clocks' lag behind clk_smp at the lane pins, in each corner and
# mode, which the lane's constraints take as their source latency.
TIMING_LAG_RESULTS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(TIMING_DIR)/flat_$(corner)_$(mode).txt))
TIMING_LAG_CHECK := python3 $(TIMING_SCRIPTS)/lag_check.py --func-sdc $(LANE_SDC_FUNC) --shift-sdc $(LANE_SDC_SHIFT)
timing-lag: $(TIMING_LAG_RESULTS)
	$(TIMING_LAG_CHECK) $^

timing-flat: $(TIMING_ALL_RESULTS)
	$(TIMING_JUDGE) flat $^

timing-clocks: $(TIMING_FUNC_RESULTS)
	$(TIMING_JUDGE) clocks $^

timing-ratio: $(TIMING_FUNC_RESULTS)
	$(TIMING_JUDGE) ratio $^ --table $(TIMING_DIR)/ratio.rst

# Both levels are checked, whatever the first one gives.
timing-size:
	@mkdir -p $(TIMING_LOGS)
	@failed=0; \
	for level in dfe_lane:$(TIMING_LANE_STAGE):$(TIMING_LANE_DB) panaca_dfe:$(TIMING_TOP_STAGE):$(TIMING_TOP_DB); do \
	  IFS=: read -r name stage database <<< "$$level"; \
	  TIMING_LEVEL=$$name TIMING_STAGE=$$stage TIMING_DB=$$database \
	    $(PNR) $(TIMING_SCRIPTS)/size.tcl > $(TIMING_LOGS)/size_$$name.log 2>&1 || failed=1; \
	  grep -E '^(SIZE|PASS|FAIL|NOTE)' $(TIMING_LOGS)/size_$$name.log \
	    || { tail -20 $(TIMING_LOGS)/size_$$name.log; failed=1; }; \
	done; \
	exit $$failed

# Every check runs, so that one failure does not hide the others.
timing:
	@failed=0; \
	for check in timing-flat timing-clocks timing-ratio timing-size; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "timing checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# FAILING CASES
# Each check must fail on its bad input, and on the item that the input
# spoils. $(call timing_expect_failure,LOG,PATTERN,COMMAND) runs the command,
# which must exit non-zero and print a line that matches the pattern.
define timing_expect_failure
	@mkdir -p $(TIMING_LOGS)
	@if $(3) > $(1) 2>&1; then \
	  cat $(1); echo "the check passed a bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $(1); then \
	  cat $(1); echo "the check failed, but not on '$(2)'"; exit 1; \
	else \
	  grep -E '$(2)' $(1); echo "the check failed on its bad input, as it must"; \
	fi
endef

# Flat timing with a setup uncertainty of 900 ps on clk_smp, which no clk_smp
# path can meet.
$(TIMING_DIR)/case_uncertainty.txt: $(TIMING_FLAT_INPUTS) tests/cases/timing_uncertainty.sdc FORCE
	TIMING_CORNER=SS TIMING_MODE=func TIMING_SDC=$(TOP_SDC_FUNC) $(TIMING_FLAT_ENV) \
	  TIMING_CASE_SDC=tests/cases/timing_uncertainty.sdc \
	  TIMING_RESULTS=$@ TIMING_REPORT=$(TIMING_DIR)/case_uncertainty.rpt \
	  $(PNR) $(TIMING_SCRIPTS)/flat.tcl > $(TIMING_LOGS)/case_uncertainty.log 2>&1 \
	  || { rm -f $@; tail -20 $(TIMING_LOGS)/case_uncertainty.log; exit 1; }

timing-flat-bad: $(TIMING_DIR)/case_uncertainty.txt
	$(call timing_expect_failure,$(TIMING_LOGS)/case_flat.log,^FAIL SS func setup,$(TIMING_JUDGE) flat $<)

# FF func results whose clk_h reaches the lane pins 80 ps after clk_smp at
# the latest.
timing-lag-bad:
	$(call timing_expect_failure,$(TIMING_LOGS)/case_lag.log,^FAIL FF func clk_h,$(TIMING_LAG_CHECK) tests/cases/timing_lag_late.txt)

# Results of a session with late lane clocks, and of one that stopped early.
timing-clocks-bad:
	$(call timing_expect_failure,$(TIMING_LOGS)/case_clocks.log,^FAIL SS func insertion clk_h,$(TIMING_JUDGE) clocks tests/cases/timing_late_clocks.txt)
	$(call timing_expect_failure,$(TIMING_LOGS)/case_clocks_cut.log,^FAIL .* ends early,$(TIMING_JUDGE) clocks tests/cases/timing_cut_short.txt)

# Results without the rows of u_lane5 and with a hold miss in u_lane2.
timing-ratio-bad:
	$(call timing_expect_failure,$(TIMING_LOGS)/case_ratio.log,^FAIL SS func ratio u_lane5 .*missing,$(TIMING_JUDGE) ratio tests/cases/timing_ratio_gaps.txt --table $(TIMING_DIR)/case_ratio.rst)

# The placed lane with half of its LVT cells on SLVT, one M6 band taken away
# and one lane wire drawn on M6 across another band.
$(TIMING_DIR)/case_lane.odb: tests/cases/timing_lane_spoiled.tcl FORCE
	@mkdir -p $(TIMING_LOGS)
	TIMING_CASE_FROM=$(LANE_PNR_DIR)/2_place.odb TIMING_CASE=$@ $(PNR) tests/cases/timing_lane_spoiled.tcl \
	  > $(TIMING_LOGS)/case_lane.log 2>&1 || { tail -20 $(TIMING_LOGS)/case_lane.log; exit 1; }

TIMING_CASE_SIZE = TIMING_LEVEL=dfe_lane TIMING_STAGE=case TIMING_DB=$< $(PNR) $(TIMING_SCRIPTS)/size.tcl

timing-size-bad: $(TIMING_DIR)/case_lane.odb
	$(call timing_expect_failure,$(TIMING_LOGS)/case_size.log,^FAIL (SLVT share|M6 bands|M6 wires),$(TIMING_CASE_SIZE))
	@for item in 'SLVT share' 'M6 bands' 'M6 wires'; do \
	  grep -q "^FAIL $$item" $(TIMING_LOGS)/case_size.log || { echo "no failure on $$item"; exit 1; }; \
	done

# RATIO REPORT
# The ratio table as a document for chip integration, with the commit and
# the layout databases that it was made from. The commit is marked when the
# timing scripts or the top's constraints differ from it. The document is
# written also when an entry is negative, and the target then fails.
RATIO_REPORT := doc/ratio_report.rst
RATIO_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(TIMING_SCRIPTS) $(TOP_SDC_FUNC) \
  || echo ' with changes to the timing scripts or the top constraints')

.PHONY: ratio-report ratio-report-bad
ratio-report: $(TIMING_FUNC_RESULTS)
	$(TIMING_JUDGE) ratio $^ --table $(RATIO_REPORT) --target $@ --commit "$(RATIO_COMMIT)" \
	  --stamp $(TIMING_DIR)/dfe_lane.sum --stamp $(TIMING_DIR)/panaca_dfe.sum

# The results without u_lane5 and with a hold miss in u_lane2 must fail on
# both, and the document must still be written.
ratio-report-bad:
	$(call timing_expect_failure,$(TIMING_LOGS)/case_ratio_report.log,^FAIL SS func ratio,$(TIMING_JUDGE) ratio tests/cases/timing_ratio_gaps.txt --table $(TIMING_DIR)/case_ratio_report.rst)
	@for item in 'ratio u_lane5 .*: missing' 'ratio: 1 negative entries u_lane2'; do \
	  grep -Eq "^FAIL SS func $$item" $(TIMING_LOGS)/case_ratio_report.log || { echo "no failure on $$item"; exit 1; }; \
	done
	@grep -q '^u_lane5 .* missing' $(TIMING_DIR)/case_ratio_report.rst || { echo "the document does not mark u_lane5 missing"; exit 1; }

# SETUP AT REGISTER ENDPOINTS
# The worst setup slack at flops and SRAMs in each mode and corner, and the
# lockup latches that borrow, with their borrowed time. A latch that borrows
# reads zero, which hides the margin of the registers. The top is timed from
# the database, parasitics and Liberty list of its last sign-off run, by the
# open timer that sign-off runs, since the router's timer cannot read that
# database and gives less reconvergence credit where a path launches and
# captures on opposite edges. ENDPOINT_VIEWS names a folder of block views
# that replace those in the list, for a layout whose blocks have moved on
# since the run. The flat design is timed by the flat session.
ENDPOINT_DIR := $(TIMING_DIR)/endpoints
ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe
ENDPOINT_VIEWS ?=
ENDPOINT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

endpoint_mode = $(word 1,$(subst _, ,$(1)))
endpoint_corner = $(word 2,$(subst _, ,$(1)))
endpoint_sdc = $(if $(filter func,$(call endpoint_mode,$(1))),$(TOP_SDC_FUNC),$(TOP_SDC_SHIFT))

# $(call endpoint_top,MODE_CORNER,NAME) and $(call endpoint_flat,MODE_CORNER,NAME)
# are the commands of one session, which writes ENDPOINT_DIR/NAME.txt and .rpt.
endpoint_top = ENDPOINT_MODE=$(call endpoint_mode,$(1)) ENDPOINT_CORNER=$(call endpoint_corner,$(1)) \
  ENDPOINT_SDC=$(call endpoint_sdc,$(1)) ENDPOINT_SIGNOFF=$(ENDPOINT_SIGNOFF) ENDPOINT_VIEWS=$(ENDPOINT_VIEWS) \
  ENDPOINT_RESULTS=$(ENDPOINT_DIR)/$(2).txt ENDPOINT_REPORT=$(ENDPOINT_DIR)/$(2).rpt \
  $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) $(TIMING_SCRIPTS)/endpoint_top.tcl

endpoint_flat = TIMING_CORNER=$(call endpoint_corner,$(1)) TIMING_MODE=$(call endpoint_mode,$(1)) \
  TIMING_SDC=$(call endpoint_sdc,$(1)) $(TIMING_FLAT_ENV) \
  TIMING_RESULTS=$(ENDPOINT_DIR)/$(2).session.txt TIMING_REPORT=$(ENDPOINT_DIR)/$(2).session.rpt \
  ENDPOINT_RESULTS=$(ENDPOINT_DIR)/$(2).txt ENDPOINT_REPORT=$(ENDPOINT_DIR)/$(2).rpt \
  $(PNR) $(TIMING_SCRIPTS)/endpoint_flat.tcl

# $(call endpoint_run,NAME,COMMAND) runs one session, prints its verdicts and
# sets failed=1 when it fails.
endpoint_run = $(2) > $(ENDPOINT_DIR)/$(1).log 2>&1 || failed=1; \
  grep -E '^(PASS|FAIL)' $(ENDPOINT_DIR)/$(1).log || { tail -20 $(ENDPOINT_DIR)/$(1).log; failed=1; };

.PHONY: timing-endpoints timing-endpoints-flat timing-endpoints-bad
timing-endpoints:
	@mkdir -p $(ENDPOINT_DIR)
	@failed=0; \
	$(foreach session,$(ENDPOINT_SESSIONS),$(call endpoint_run,top_$(session),$(call endpoint_top,$(session),top_$(session)))) \
	exit $$failed

timing-endpoints-flat: $(TIMING_DIR)/dfe_lane.spef $(TIMING_DIR)/panaca_dfe.spef
	@mkdir -p $(ENDPOINT_DIR)
	@failed=0; \
	$(foreach session,$(ENDPOINT_SESSIONS),$(call endpoint_run,flat_$(session),$(call endpoint_flat,$(session),flat_$(session)))) \
	exit $$failed

# The top at SS in func mode with ten times the setup uncertainty of clk_smp,
# which no register path on clk_smp can meet.
timing-endpoints-bad:
	@mkdir -p $(ENDPOINT_DIR)
	$(call timing_expect_failure,$(TIMING_LOGS)/case_endpoints.log,^FAIL panaca_dfe func SS setup at flops and SRAMs,ENDPOINT_CASE_SDC=tests/cases/timing_endpoints_tight.sdc $(call endpoint_top,func_SS,case_tight))
