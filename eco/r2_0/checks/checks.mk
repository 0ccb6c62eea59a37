# CHECKS ON THE 2.0 LAYOUTS
# Every project check runs on the 2.0 layouts, through a make of its own
# (eco/r2_0/checks/layouts.mk) that sees only 2.0 folders and the scripts of
# the 2.0 copy. The layouts are read as they stand, and no target here starts
# a layout run, so the 2.0 lane with its views and the final 2.0 top must be
# built first. Each check writes a record in R20_CHECKS/records that names
# every database it read with its checksum. A folder variable may name
# other layouts, for a trial.
R20_CHECK_LANE_PNR ?= $(R20_DIR)/dfe_lane/pnr
R20_CHECK_TOP_PNR ?= $(R20_DIR)/panaca_dfe/pnr
R20_CHECKS ?= $(R20_DIR)/checks
R20_HANDOFF ?= $(HANDOFF_DIR)/r2_0
R20_ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_2_0
R20_CHECK_LANE_VIEW ?= dfe_lane_2_0
R20_VIEWS_SDC_NAME ?= dfe_lane
R20_LANE_REVISION ?= 2

# The lane of 2.0 keeps the pins and outline of 1.2, and its register-bus
# pins the clocks of the 1.0 views.
R20_PINS_PNR ?= $(R12_DIR)/dfe_lane/pnr
R20_PINS_VIEW ?= dfe_lane_1_2
R20_REGBUS_1_0 ?= build/dfe_lane/pnr/dfe_lane

# The release run passes its name, which the ratio report prints.
R20_RUN ?=

# Simulations and router sessions that run side by side, each on one
# thread. The thread count is part of the timing stamps, so every 2.0 check
# must give the router the same one.
R20_CHECK_JOBS ?= 4
R20_PNR_THREADS ?= 1
R20_TOP_THREADS ?= 4

R20_RECORDS := $(R20_CHECKS)/records
R20_LANE_DB := $(R20_CHECK_LANE_PNR)/5_final.odb
R20_TOP_DB := $(R20_CHECK_TOP_PNR)/5_final.odb
R20_CORNERS := ss tt ff

R20_MAKE = $(MAKE) --no-print-directory -f eco/r2_0/checks/layouts.mk R20_SRC=$(R20_SRC) \
  R20_LANE_PNR=$(R20_CHECK_LANE_PNR) R20_TOP_PNR=$(R20_CHECK_TOP_PNR) R20_CHECKS=$(R20_CHECKS) \
  R20_HANDOFF=$(R20_HANDOFF) R20_LANE_VIEW=$(R20_CHECK_LANE_VIEW) R20_LANE_REVISION=$(R20_LANE_REVISION) \
  R20_VIEWS_SDC_NAME=$(R20_VIEWS_SDC_NAME) R20_RUN=$(R20_RUN) ENDPOINT_SIGNOFF=$(R20_ENDPOINT_SIGNOFF) \
  PNR_THREADS=$(R20_PNR_THREADS)

# $(call r20_check,NAME,FILES READ,COMMAND) runs one check and keeps its
# output in the record NAME.log, after a line for each file that it reads.
define r20_check
	@mkdir -p $(R20_RECORDS)
	@test -f $(R20_SRC)/applied || { echo "FAIL $(1): no patched sources in $(R20_SRC) (make src-2.0)"; exit 1; }
	@{ echo "$(1) on the release 2.0 layouts$(if $(strip $(2)),, (no layout file read: the case files alone))"; \
	  for file in $(2); do \
	    if [ -f $$file ]; then echo "read $$(sha256sum $$file)"; else echo "read $$file: missing"; fi; \
	  done; } | tee $(R20_RECORDS)/$(1).log
	@set -o pipefail; { $(3); } 2>&1 | tee -a $(R20_RECORDS)/$(1).log
endef

# $(call r20_expect_fail,NAME,LOG,PATTERN,COMMAND,SUMMARY) passes only
# when the command fails and prints a line that matches the pattern, and no
# other failing line than a summary that matches SUMMARY.
define r20_expect_fail
if ( $(4) ) > $(strip $(2)) 2>&1; then \
  cat $(2); echo "$(1): the check passed a bad input"; exit 1; \
elif ! grep -Eq '$(strip $(3))' $(2); then \
  cat $(2); echo "$(1): the check failed$(comma) but not on the fault"; exit 1; \
elif [ "$$(grep '^FAIL' $(2) | grep -Evc '$(or $(strip $(5)),^$$)')" -ne 1 ]; then \
  grep '^FAIL' $(2); echo "$(1): the check failed on more than the fault"; exit 1; \
else \
  grep -E '^FAIL' $(2); echo "$(1): the check failed on the fault alone$(comma) as it must"; \
fi
endef

# $(call r20_timed,TARGETS) runs the targets side by side and ends with the
# wall time.
define r20_timed
start=$$(date +%s); status=0; \
$(R20_MAKE) -j $(R20_CHECK_JOBS) -Otarget SIM_THREADS=1 $(1) || status=1; \
echo "wall time $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s for $(words $(1)) targets, $(R20_CHECK_JOBS) jobs"; \
[ $$status -eq 0 ]
endef

# HAND-OFF 2.0
# The lane's 2.0 views under the names of the 1.0 hand-off, and the top's
# views written from its final database with the lane's 2.0 views, in
# R20_HANDOFF. A source is summed before it is copied, so a copy follows
# content and never starts the layout run that wrote the source.
R20_LANE_HANDOFF := $(R20_HANDOFF)/dfe_lane
R20_TOP_HANDOFF := $(R20_HANDOFF)/panaca_dfe
R20_TOP_HANDOFF_WORK := $(R20_HANDOFF)/work/panaca_dfe
R20_STAMPS := $(R20_HANDOFF)/work/stamps

R20_LANE_HANDOFF_SOURCES := dfe_lane.gds:$(R20_CHECK_LANE_PNR)/5_final.gds \
  dfe_lane.lef:$(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).lef dfe_lane.v:$(R20_CHECK_LANE_PNR)/dfe_lane.final.v \
  dfe_lane.func.sdc:$(R20_SRC)/constraints/dfe_lane.func.sdc dfe_lane.shift.sdc:$(R20_SRC)/constraints/dfe_lane.shift.sdc \
  $(foreach corner,$(R20_CORNERS),dfe_lane.$(corner).lib:$(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).$(corner).lib \
    dfe_lane.$(corner).spef:$(R20_CHECK_LANE_PNR)/dfe_lane.$(corner).spef)
R20_TOP_HANDOFF_SOURCES := panaca_dfe.gds:$(R20_CHECK_TOP_PNR)/5_final.gds \
  panaca_dfe.func.sdc:$(R20_SRC)/constraints/panaca_dfe.func.sdc \
  panaca_dfe.shift.sdc:$(R20_SRC)/constraints/panaca_dfe.shift.sdc \
  $(foreach corner,$(R20_CORNERS),panaca_dfe.$(corner).spef:$(R20_CHECK_TOP_PNR)/5_final.spef)

# $(call r20_copy_rule,TARGET,SOURCE)
define r20_copy_rule
$(eval $(call timing_stamp_rule,$(R20_STAMPS)/$(notdir $(1)).sum,$(2),cp))
$(1): $(R20_STAMPS)/$(notdir $(1)).sum
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach pair,$(R20_LANE_HANDOFF_SOURCES),$(eval $(call r20_copy_rule, \
  $(R20_LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(foreach pair,$(R20_TOP_HANDOFF_SOURCES),$(eval $(call r20_copy_rule, \
  $(R20_TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# TOP VIEWS
R20_HANDOFF_SCRIPTS := $(R20_SRC)/scripts/handoff
r20_upper = $(shell echo $(1) | tr a-z A-Z)

$(foreach corner,$(R20_CORNERS),$(eval $(call timing_stamp_rule,$(R20_TOP_HANDOFF_WORK)/views_sdc_$(corner).sum, \
  $(R20_TOP_DB) $(R20_SRC)/constraints/panaca_dfe.func.sdc $(R20_LANE_HANDOFF)/dfe_lane.$(corner).lib \
  $(addprefix $(R20_HANDOFF_SCRIPTS)/,views_sdc.tcl procs.tcl check_sdc.py),$(PNR))))
$(foreach corner,$(R20_CORNERS),$(eval $(call timing_stamp_rule,$(R20_TOP_HANDOFF_WORK)/views_$(corner).sum, \
  $(R20_TOP_DB) $(R20_CHECK_TOP_PNR)/5_final.spef $(R20_TOP_HANDOFF_WORK)/panaca_dfe.views_$(corner).sdc \
  $(R20_LANE_HANDOFF)/dfe_lane.$(corner).lib $(addprefix $(TOP_FLOW)/,views.tcl libraries.tcl),$(PNR))))
$(eval $(call timing_stamp_rule,$(R20_TOP_HANDOFF_WORK)/abstract.sum,$(R20_TOP_DB) $(TOP_FLOW)/abstract.tcl,$(PNR)))

$(foreach corner,$(R20_CORNERS),$(eval $(R20_TOP_HANDOFF_WORK)/views_sdc_$(corner).sum: \
  $(R20_LANE_HANDOFF)/dfe_lane.$(corner).lib))
$(foreach corner,$(R20_CORNERS),$(eval $(R20_TOP_HANDOFF_WORK)/views_$(corner).sum: \
  $(R20_TOP_HANDOFF_WORK)/panaca_dfe.views_$(corner).sdc $(R20_LANE_HANDOFF)/dfe_lane.$(corner).lib))

$(R20_TOP_HANDOFF_WORK)/panaca_dfe.views_%.sdc: $(R20_TOP_HANDOFF_WORK)/views_sdc_%.sum
	HANDOFF_CORNER=$(call r20_upper,$*) HANDOFF_DB=$(R20_TOP_DB) HANDOFF_SDC=$(R20_SRC)/constraints/panaca_dfe.func.sdc \
	  HANDOFF_BLOCK_LIB=$(R20_LANE_HANDOFF)/dfe_lane.$*.lib HANDOFF_VIEWS_SDC=$@.new \
	  $(PNR) $(R20_HANDOFF_SCRIPTS)/views_sdc.tcl > $(R20_TOP_HANDOFF_WORK)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(R20_TOP_HANDOFF_WORK)/views_sdc_$*.log; exit 1; }
	@grep '^VIEWS SDC' $(R20_TOP_HANDOFF_WORK)/views_sdc_$*.log
	python3 $(R20_HANDOFF_SCRIPTS)/check_sdc.py $@.new --clocks clk_smp clk_cfg clk_h clk_q
	mv $@.new $@

# The top's libraries take the lane view of SS from LANE_LIB and that of
# another corner from LANE_LIB_<corner>, so both name the view of this one.
$(R20_TOP_HANDOFF)/panaca_dfe.%.lib: $(R20_TOP_HANDOFF_WORK)/views_%.sum
	@mkdir -p $(@D)
	TOP_THREADS=$(R20_TOP_THREADS) TOP_VIEW_CORNER=$(call r20_upper,$*) LANE_LIB=$(R20_LANE_HANDOFF)/dfe_lane.$*.lib \
	  LANE_LIB_$(call r20_upper,$*)=$(R20_LANE_HANDOFF)/dfe_lane.$*.lib TOP_VIEWS_FROM=$(R20_TOP_DB) \
	  TOP_VIEWS_SDC=$(R20_TOP_HANDOFF_WORK)/panaca_dfe.views_$*.sdc TOP_VIEWS_SPEF=$(R20_CHECK_TOP_PNR)/5_final.spef \
	  TOP_VIEW=$@ $(PNR) $(TOP_FLOW)/views.tcl > $(R20_TOP_HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(R20_TOP_HANDOFF_WORK)/views_$*.log; exit 1; }

$(R20_TOP_HANDOFF)/panaca_dfe.lef: $(R20_TOP_HANDOFF_WORK)/abstract.sum
	@mkdir -p $(@D)
	TOP_ABSTRACT_FROM=$(R20_TOP_DB) TOP_ABSTRACT=$@ TOP_NETLIST_OUT=$(R20_TOP_HANDOFF)/panaca_dfe.v \
	  $(PNR) $(TOP_FLOW)/abstract.tcl > $(R20_TOP_HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(R20_TOP_HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^ABSTRACT' $(R20_TOP_HANDOFF_WORK)/abstract.log

$(R20_TOP_HANDOFF)/panaca_dfe.v: $(R20_TOP_HANDOFF)/panaca_dfe.lef
	@test -f $@ || { echo "the abstract step wrote no $@"; exit 1; }

R20_HANDOFF_VIEWS := $(foreach pair,$(R20_LANE_HANDOFF_SOURCES),$(R20_LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair)))) \
  $(foreach pair,$(R20_TOP_HANDOFF_SOURCES),$(R20_TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair)))) \
  $(addprefix $(R20_TOP_HANDOFF)/panaca_dfe.,lef v) $(foreach corner,$(R20_CORNERS),$(R20_TOP_HANDOFF)/panaca_dfe.$(corner).lib)

.PHONY: handoff-2.0
handoff-2.0: src-2.0
	$(MAKE) --no-print-directory $(R20_HANDOFF_VIEWS)
	@mkdir -p $(R20_RECORDS)
	@{ echo "handoff-2.0 from $(R20_CHECK_LANE_PNR) and $(R20_CHECK_TOP_PNR)"; \
	  cat $(R20_STAMPS)/*.sum | grep -E '^[0-9a-f]{64} ' | sort -k2 -u; \
	  cd $(R20_HANDOFF) && sha256sum dfe_lane/* panaca_dfe/*; } > $(R20_RECORDS)/handoff-2.0.log
	@echo "handoff-2.0: $(words $(R20_HANDOFF_VIEWS)) views in $(R20_HANDOFF), record $(R20_RECORDS)/handoff-2.0.log"

# CLOCK PHASE
# The timed runs take most of the time, so all runs of one target go side
# by side in a single make, which writes the netlists and delay files once.
R20_PHASE_TIMED := phase-timed-ss-1 phase-timed-ss-2 phase-timed-ss-3 phase-timed-ff-1
R20_PHASE_READS := $(R20_TOP_DB) $(R20_CHECK_TOP_PNR)/5_final.spef $(R20_LANE_DB) \
  $(R20_CHECK_LANE_PNR)/dfe_lane.ss.spef $(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).ss.lib \
  $(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).ff.lib

.PHONY: phase-2.0 phase-timed-2.0 phase-bad-2.0
phase-2.0: src-2.0
	$(call r20_check,$@,$(R20_PHASE_READS),$(call r20_timed,phase-rtl phase-netlist $(R20_PHASE_TIMED)))

phase-timed-2.0: src-2.0
	$(call r20_check,$@,$(R20_PHASE_READS),$(call r20_timed,$(R20_PHASE_TIMED)))

phase-bad-2.0: src-2.0
	$(call r20_check,$@,$(R20_PHASE_READS),$(call r20_timed,phase-bad-rtl phase-bad-timed phase-bad-late phase-bad-branch))

# FOUR-STATE RESET
# SAT_MASK must read 0xF after every reset and LANE_INFO revision 2, as in
# 1.2. The failing cases are the RTL read as revision 3, lane 6's mask reset
# to 0xB and the shut estimator gate of release 1.0.
.PHONY: xprop-2.0 xprop-bad-2.0
xprop-2.0: src-2.0
	$(call r20_check,$@,$(R20_TOP_DB) $(R20_LANE_DB),$(call r20_timed,xprop-rtl xprop-netlist))

xprop-bad-2.0: src-2.0
	$(call r20_check,$@,,$(call r20_timed,xprop-bad xprop-bad-revision xprop-bad-mask))

# SCAN SHIFT
# chains.py counts every scan flop of a level and fails those that no chain
# reaches. The 2.0 lane is stitched afresh, so its chains are not compared
# with those of an earlier release.
.PHONY: scan-2.0 scan-bad-2.0
scan-2.0: src-2.0
	$(call r20_check,$@,$(R20_TOP_DB) $(R20_LANE_DB),$(call r20_timed,scan-lane scan-top))

scan-bad-2.0: src-2.0
	$(call r20_check,$@,$(R20_LANE_DB),$(R20_MAKE) scan-bad)

# TIMING
# The flat sessions read the netlists and parasitics that the first session
# of each level writes from its database, so the record names both
# databases, the constraints and the derived files' stamps.
R20_TIMING_READS := $(R20_LANE_DB) $(R20_TOP_DB) $(addprefix $(R20_SRC)/constraints/, \
  dfe_lane.func.sdc dfe_lane.shift.sdc panaca_dfe.func.sdc panaca_dfe.shift.sdc)
R20_FLAT_RESULTS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(R20_CHECKS)/timing/flat_$(corner)_$(mode).txt))

.PHONY: timing-sessions-2.0
timing-sessions-2.0: src-2.0
	$(call r20_check,$@,$(R20_TIMING_READS),$(R20_MAKE) -j $(R20_CHECK_JOBS) $(R20_FLAT_RESULTS) \
	  && cat $(R20_CHECKS)/timing/dfe_lane.sum $(R20_CHECKS)/timing/panaca_dfe.sum)

.PHONY: $(addsuffix -2.0,timing-lag timing-flat timing-clocks timing-ports timing-ratio ratio-report timing-size \
  timing-lag-bad timing-nb-bad timing-flat-bad timing-clocks-bad timing-ports-bad timing-ratio-bad ratio-report-bad \
  timing-size-bad \
  timing-endpoints timing-endpoints-bad)
$(addsuffix -2.0,timing-lag timing-flat timing-clocks timing-ports timing-ratio ratio-report): timing-sessions-2.0
	$(call r20_check,$@,$(R20_TIMING_READS),$(R20_MAKE) $(subst -2.0,,$@))

timing-size-2.0: src-2.0
	$(call r20_check,$@,$(R20_LANE_DB) $(R20_TOP_DB),$(R20_MAKE) timing-size)

# The lag, nb and port cases must fail on their one line alone, which the
# rules of the copy check. The others fail on the items that their case
# spoils.
$(addsuffix -2.0,timing-lag-bad timing-nb-bad timing-ports-bad timing-clocks-bad timing-ratio-bad ratio-report-bad): src-2.0
	$(call r20_check,$@,,$(R20_MAKE) $(subst -2.0,,$@))

timing-flat-bad-2.0: timing-sessions-2.0
	$(call r20_check,$@,$(R20_TIMING_READS),$(R20_MAKE) timing-flat-bad)

timing-size-bad-2.0: src-2.0
	$(call r20_check,$@,$(R20_LANE_DB),$(R20_MAKE) timing-size-bad)

# The top's endpoints are timed from the files of its 2.0 sign-off run.
timing-endpoints-2.0: src-2.0
	$(call r20_check,$@,$(R20_ENDPOINT_SIGNOFF)/layout/final.odb $(R20_TOP_DB) \
	  $(foreach corner,$(R20_CORNERS),$(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).$(corner).lib),$(R20_MAKE) timing-endpoints)

timing-endpoints-bad-2.0: src-2.0
	$(call r20_check,$@,$(R20_ENDPOINT_SIGNOFF)/layout/final.odb,$(R20_MAKE) timing-endpoints-bad)

# RATIO REPORT OF RELEASE 2.0
# The report of the 2.0 layouts, committed as doc/ratio_report_2_0.rst with
# a first line that names its target and run. It is written also when an
# entry is negative, and the step then fails as the ratio check does.
R20_RATIO_DOC := doc/ratio_report_2_0.rst

.PHONY: ratio-report-doc-2.0
ratio-report-doc-2.0: timing-sessions-2.0
	@rm -f $(R20_CHECKS)/ratio_report.rst
	@$(R20_MAKE) ratio-report > $(R20_CHECKS)/ratio_report.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(R20_CHECKS)/ratio_report.log; \
	test -f $(R20_CHECKS)/ratio_report.rst || { tail -5 $(R20_CHECKS)/ratio_report.log; echo "FAIL ratio: no report written"; exit 1; }; \
	{ echo "Release 2.0 report, generated by \`\`make ratio-report-doc-2.0\`\`$(if $(R20_RUN), in run $(R20_RUN),)"; \
	  echo "from the 2.0 layouts named under Source."; echo; cat $(R20_CHECKS)/ratio_report.rst; } > $(R20_RATIO_DOC); \
	echo "ratio report: $(R20_RATIO_DOC)"; \
	exit $$status

# LMS LOOP
# Every run of the 2.0 bench gives the longest loop from a lane's input
# register to its coefficient register, which must be at most 24 clk_smp
# cycles in every run. The failing case is the workload run's log with its
# figure raised to 25.
R20_LOOP_LOGS = $(wildcard $(R20_DIR)/bench/build/sim/*.log)
R20_LOOP_CHECK := python3 eco/r2_0/checks/lms_loop.py --bound 24 --runs $(R20_DIR)/bench/plusargs.txt

.PHONY: lms-loop-2.0 lms-loop-bad-2.0
lms-loop-2.0: src-2.0
	$(call r20_check,$@,, \
	  $(MAKE) --no-print-directory bench-2.0; \
	  $(R20_LOOP_CHECK) --logs $(R20_DIR)/bench/build/sim)

lms-loop-bad-2.0: src-2.0
	$(call r20_check,$@,, \
	  rm -rf $(R20_CHECKS)/loop && mkdir -p $(R20_CHECKS)/loop \
	  && cp $(R20_DIR)/bench/build/sim/*.log $(R20_CHECKS)/loop/ \
	  && sed -i -E 's/^LMS loop [0-9]+ clk_smp cycles/LMS loop 25 clk_smp cycles/' $(R20_CHECKS)/loop/test=workload$(comma)*.log \
	  && $(call r20_expect_fail,lms-loop-bad-2.0,$(R20_CHECKS)/loop/case.log,^FAIL test=workload: LMS loop 25, \
	       $(R20_LOOP_CHECK) --logs $(R20_CHECKS)/loop))

# LANE ABSTRACT
# The lane of 2.0 keeps the pins and outline of 1.2. Each pin must have the
# direction, use and shapes of the 1.2 LEF, and no pin may be added. The
# obstructions follow the 2.0 routing and are not compared. The failing case
# is the 1.2 LEF with clk_smp one M5 track to the east, which must fail on
# that pin alone.
R20_LEF := $(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).lef
R20_PINS_LEF := $(R20_PINS_PNR)/$(R20_PINS_VIEW).lef
R20_LEF_CHECK := python3 eco/r2_0/checks/lef_pins.py

.PHONY: lef-2.0 lef-bad-2.0
lef-2.0:
	$(call r20_check,$@,$(R20_PINS_LEF) $(R20_LEF),$(R20_LEF_CHECK) $(R20_PINS_LEF) $(R20_LEF))

lef-bad-2.0:
	$(call r20_check,$@,$(R20_PINS_LEF), \
	  mkdir -p $(R20_CHECKS)/lef \
	  && python3 tests/cases/handoff_pin_moved.py $(R20_PINS_LEF) $(R20_CHECKS)/lef/case_pin_moved.lef clk_smp 0.216 \
	  && $(call r20_expect_fail,lef-bad-2.0,$(R20_CHECKS)/lef/case_pin_moved.log,^FAIL pin clk_smp: shapes differ, \
	       $(R20_LEF_CHECK) $(R20_PINS_LEF) $(R20_CHECKS)/lef/case_pin_moved.lef))

# HAND-OFF CHECKS
R20_HANDOFF_READS := $(R20_LANE_DB) $(R20_CHECK_LANE_PNR)/5_final.def $(R20_CHECK_TOP_PNR)/5_final.def \
  $(foreach corner,$(R20_CORNERS),$(R20_CHECK_LANE_PNR)/$(R20_VIEWS_SDC_NAME).views_$(corner).sdc) $(R20_HANDOFF_VIEWS)

.PHONY: handoff-check-2.0 handoff-check-bad-2.0
# Every check runs, so that one failure does not hide the others.
handoff-check-2.0: src-2.0
	$(call r20_check,$@,$(R20_HANDOFF_READS),$(R20_MAKE) -k -j $(R20_CHECK_JOBS) -Otarget \
	  handoff-sdc-case handoff-arcs handoff-abstracts handoff-ports handoff-spef)

handoff-check-bad-2.0: src-2.0
	$(call r20_check,$@,$(R20_CHECK_LANE_PNR)/5_final.def $(addprefix $(R20_LANE_HANDOFF)/,dfe_lane.ss.lib dfe_lane.lef \
	  dfe_lane.v dfe_lane.ss.spef),$(R20_MAKE) -k -j $(R20_CHECK_JOBS) -Otarget \
	  handoff-sdc-bad handoff-arcs-bad handoff-abstract-bad handoff-ports-bad handoff-spef-bad)

# REGISTER-BUS ARCS
# No register-bus input of the 2.0 lane may gain a setup or hold arc to a
# clock that the 1.0 view of the same corner does not time it against. The
# failing case is the 2.0 SS view with a clk_smp setup arc added to
# reg_wdata[5].
R20_REGBUS_PINS := reg_sel reg_wr 'reg_addr*' 'reg_wdata*'
R20_REGBUS_CASE := $(R20_CHECKS)/regbus/$(R20_CHECK_LANE_VIEW).ss.case.lib

.PHONY: regbus-arcs-2.0 regbus-arcs-bad-2.0
regbus-arcs-2.0: $(foreach corner,$(R20_CORNERS),$(R20_REGBUS_1_0).$(corner).lib)
	$(call r20_check,$@,$(foreach corner,$(R20_CORNERS),$(R20_REGBUS_1_0).$(corner).lib \
	  $(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).$(corner).lib),failed=0; \
	  for corner in $(R20_CORNERS); do \
	    python3 scripts/r1_1/regbus_arcs.py $(R20_REGBUS_1_0).$$corner.lib \
	      $(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).$$corner.lib --pins $(R20_REGBUS_PINS) || failed=1; \
	  done; \
	  exit $$failed)

regbus-arcs-bad-2.0:
	$(call r20_check,$@,$(R20_REGBUS_1_0).ss.lib $(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).ss.lib, \
	  mkdir -p $(dir $(R20_REGBUS_CASE)) \
	  && python3 scripts/r1_1/regbus_case.py $(R20_CHECK_LANE_PNR)/$(R20_CHECK_LANE_VIEW).ss.lib $(R20_REGBUS_CASE) \
	       'reg_wdata[5]' clk_smp \
	  && $(call r20_expect_fail,regbus-arcs-bad-2.0,$(R20_CHECKS)/regbus/case.log,^FAIL reg_wdata\[5\]: .*clk_smp, \
	       python3 scripts/r1_1/regbus_arcs.py $(R20_REGBUS_1_0).ss.lib $(R20_REGBUS_CASE) --pins $(R20_REGBUS_PINS), \
	       ^FAIL register-bus arcs: 1 failures))

# ALL 2.0 CHECKS
# Each check and failing case in turn, then the count, as make signoff ends.
# The release run can add check-2.0-layouts, or the steps themselves, to its
# list.
R20_CHECK_STEPS := phase-2.0 xprop-2.0 scan-2.0 timing-lag-2.0 timing-flat-2.0 timing-clocks-2.0 timing-ports-2.0 \
  timing-ratio-2.0 timing-size-2.0 ratio-report-doc-2.0 timing-endpoints-2.0 lms-loop-2.0 lef-2.0 handoff-2.0 \
  handoff-check-2.0 regbus-arcs-2.0 \
  phase-bad-2.0 xprop-bad-2.0 scan-bad-2.0 timing-lag-bad-2.0 timing-nb-bad-2.0 timing-flat-bad-2.0 \
  timing-clocks-bad-2.0 timing-ports-bad-2.0 timing-ratio-bad-2.0 timing-size-bad-2.0 ratio-report-bad-2.0 \
  timing-endpoints-bad-2.0 lms-loop-bad-2.0 lef-bad-2.0 handoff-check-bad-2.0 regbus-arcs-bad-2.0

.PHONY: check-2.0-layouts
check-2.0-layouts:
	@$(call count_steps,$(R20_CHECK_STEPS))
