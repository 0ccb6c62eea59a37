# RELEASE 1.1 CHECKS
# The 1.1 top is a checked copy of the 1.0 final top with the 1.1 lane GDS
# merged in. Every project check runs again on the 1.1 layouts, through a
# make of its own (scripts/r1_1/layouts.mk) that sees only 1.1 folders. The
# layouts are read as they stand, and no target here starts a layout run,
# so the lane ECO and the 1.0 top must be built first. Each check writes a
# record in R11_CHECKS/records that names every database it read with its
# checksum. A folder variable may name copies elsewhere, for a trial.
R11_LANE_PNR ?= $(R11_DIR)/dfe_lane/pnr
R11_TOP_PNR ?= $(R11_DIR)/panaca_dfe/pnr
R11_TOP_SYNTH ?= $(R11_DIR)/panaca_dfe/synth
R11_CHECKS ?= $(R11_DIR)/checks
R11_HANDOFF ?= $(HANDOFF_DIR)/r1_1
R11_RELEASE_SUMS ?= eco/release_1_0.sha256
R11_ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_1_1
R11_LANE_REVISION ?= 1

# Simulations and router sessions that run side by side. Each of them takes
# one thread. The thread count is part of the timing stamps, so every 1.1
# check must give the router the same one.
R11_CHECK_JOBS ?= 4
R11_PNR_THREADS ?= 1
R11_TOP_THREADS ?= 4

R11_RECORDS := $(R11_CHECKS)/records
R11_LANE_DB := $(R11_LANE_PNR)/5_final.odb
R11_TOP_DB := $(R11_TOP_PNR)/5_final.odb

R11_MAKE = $(MAKE) --no-print-directory -f scripts/r1_1/layouts.mk R11_SRC=$(R11_SRC) \
  R11_LANE_PNR=$(R11_LANE_PNR) R11_TOP_PNR=$(R11_TOP_PNR) R11_CHECKS=$(R11_CHECKS) R11_HANDOFF=$(R11_HANDOFF) \
  R11_LANE_REVISION=$(R11_LANE_REVISION) ENDPOINT_SIGNOFF=$(R11_ENDPOINT_SIGNOFF) PNR_THREADS=$(R11_PNR_THREADS)

# $(call r11_check,NAME,FILES READ,COMMAND) runs one check and keeps its
# output in the record NAME.log, after a line for each file that it reads.
define r11_check
	@mkdir -p $(R11_RECORDS)
	@test -f $(R11_SRC)/applied || { echo "FAIL $(1): no patched sources in $(R11_SRC) (make eco-src)"; exit 1; }
	@{ echo "$(1) on the release 1.1 layouts$(if $(strip $(2)),, (no layout file read: the case files alone))"; \
	  for file in $(2); do \
	    if [ -f $$file ]; then echo "read $$(sha256sum $$file)"; else echo "read $$file: missing"; fi; \
	  done; } | tee $(R11_RECORDS)/$(1).log
	@set -o pipefail; { $(3); } 2>&1 | tee -a $(R11_RECORDS)/$(1).log
endef

# TOP 1.1
# The top does not change in 1.1. Its final database, DEF, parasitics and
# netlists are copied from release 1.0 once the DEF matches the release
# record (run release-1 gives the first 12 digits of its checksum).
R11_TOP_START := build/panaca_dfe/pnr
R11_TOP_RELEASE := 315a827509bf
R11_TOP_COPIES := 5_final.def 5_final.odb 5_final.spef 5_final.v

.PHONY: top-1.1 top-gds-1.1
top-1.1: $(R11_TOP_DB) $(R11_TOP_PNR)/5_final.gds
top-gds-1.1: $(R11_TOP_PNR)/5_final.gds

$(eval $(call timing_stamp_rule,$(R11_TOP_PNR)/start.sum,$(addprefix $(R11_TOP_START)/,$(R11_TOP_COPIES)) \
  build/panaca_dfe/synth/panaca_dfe.v $(R11_RELEASE_SUMS),cp))

$(R11_TOP_DB): $(R11_TOP_PNR)/start.sum
	@expected=$$(awk '$$2 == "$(R11_TOP_START)/5_final.def" {print $$1}' $(R11_RELEASE_SUMS)); \
	case "$$expected" in \
	  $(R11_TOP_RELEASE)*) ;; \
	  *) echo "FAIL top 1.1: $(R11_RELEASE_SUMS) gives '$$expected' for $(R11_TOP_START)/5_final.def," \
	       "not the release's $(R11_TOP_RELEASE)"; exit 1 ;; \
	esac; \
	actual=$$(awk '$$2 == "$(R11_TOP_START)/5_final.def" {print $$1}' $<); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "FAIL top 1.1: $(R11_TOP_START)/5_final.def has sha256 $$actual, the release $$expected"; exit 1; \
	fi
	@mkdir -p $(R11_TOP_PNR)/logs $(R11_TOP_SYNTH)
	@for file in $(R11_TOP_COPIES); do cp $(R11_TOP_START)/$$file $(R11_TOP_PNR)/$$file.new || exit 1; done
	@cp build/panaca_dfe/synth/panaca_dfe.v $(R11_TOP_SYNTH)/panaca_dfe.v.new

# A copy must be the file that the stamp summed, so that a 1.0 layout
# rewritten during the copy cannot slip in.
	@for file in $(R11_TOP_COPIES); do \
	  summed=$$(awk '$$2 == "$(R11_TOP_START)/'$$file'" {print $$1}' $<); \
	  copied=$$(sha256sum < $(R11_TOP_PNR)/$$file.new | cut -d' ' -f1); \
	  [ "$$summed" = "$$copied" ] || { echo "FAIL top 1.1: $(R11_TOP_START)/$$file changed during the copy"; exit 1; }; \
	done
	@for file in $(R11_TOP_COPIES); do mv $(R11_TOP_PNR)/$$file.new $(R11_TOP_PNR)/$$file; done
	@mv $(R11_TOP_SYNTH)/panaca_dfe.v.new $(R11_TOP_SYNTH)/panaca_dfe.v
	@cd $(R11_TOP_PNR) && sha256sum $(R11_TOP_COPIES) > start.txt
	@echo "top 1.1: $(R11_TOP_START) copied to $(R11_TOP_PNR), DEF sha256 $$(cut -c1-12 $(R11_TOP_PNR)/start.txt | head -1)"

$(addprefix $(R11_TOP_PNR)/,5_final.def 5_final.spef 5_final.v) $(R11_TOP_SYNTH)/panaca_dfe.v: $(R11_TOP_DB)
	@test -f $@ || { echo "the top copy wrote no $@"; exit 1; }

# The copy must be refused when the release record gives the top another
# checksum with the same first 12 digits (the last digit changed).
R11_TOP_BAD := $(R11_CHECKS)/top_bad

.PHONY: top-bad-1.1
top-bad-1.1:
	@mkdir -p $(R11_TOP_BAD)
	@awk '$$2 == "$(R11_TOP_START)/5_final.def" { last = substr($$1, 64, 1); $$1 = substr($$1, 1, 63) (last == "0" ? "1" : "0") } \
	  { print $$1 "  " $$2 }' $(R11_RELEASE_SUMS) > $(R11_TOP_BAD)/release.sha256
	@if $(MAKE) --no-print-directory R11_TOP_PNR=$(R11_TOP_BAD)/pnr R11_TOP_SYNTH=$(R11_TOP_BAD)/synth \
	    R11_RELEASE_SUMS=$(R11_TOP_BAD)/release.sha256 $(R11_TOP_BAD)/pnr/5_final.odb > $(R11_TOP_BAD)/copy.log 2>&1; then \
	  cat $(R11_TOP_BAD)/copy.log; echo "top-bad-1.1: the copy passed a wrong checksum"; exit 1; \
	elif ! grep -q '^FAIL top 1.1: $(R11_TOP_START)/5_final.def has sha256' $(R11_TOP_BAD)/copy.log; then \
	  cat $(R11_TOP_BAD)/copy.log; echo "top-bad-1.1: the copy failed$(comma) but not on the checksum"; exit 1; \
	else \
	  grep '^FAIL' $(R11_TOP_BAD)/copy.log; echo "top-bad-1.1: the copy was refused$(comma) as it must"; \
	fi

# The copied top with the 1.1 lane's layout in place of 1.0's, merged as
# the top's flow merges its own.
R11_TOP_GDS_LEFS := $(filter-out $(abspath $(LANE_LEF)),$(TOP_GDS_LEFS)) $(abspath $(R11_LANE_PNR)/dfe_lane_1_1.lef)

$(eval $(call timing_stamp_rule,$(R11_TOP_PNR)/gds.sum,$(R11_TOP_PNR)/5_final.def $(R11_LANE_PNR)/5_final.gds \
  $(R11_LANE_PNR)/dfe_lane_1_1.lef $(TOP_CELL_GDS) $(TOP_FLOW)/merge_gds.py,$(KLAYOUT)))
$(R11_TOP_PNR)/gds.sum: $(R11_TOP_DB)

$(R11_TOP_PNR)/5_final.gds: $(R11_TOP_PNR)/gds.sum
	$(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py -rd design_def=$(R11_TOP_PNR)/5_final.def -rd top=panaca_dfe \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(R11_TOP_GDS_LEFS)" \
	  -rd gds="$(abspath $(R11_LANE_PNR)/5_final.gds) $(TOP_CELL_GDS)" -rd allow_empty='fakeregfile_128x64|fakeram_256x64' \
	  -rd out=$@ > $(R11_TOP_PNR)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(R11_TOP_PNR)/logs/gds.log; exit 1; }
	@grep '^GDS' $(R11_TOP_PNR)/logs/gds.log

# HAND-OFF 1.1
# The lane's 1.1 views under the names of the 1.0 hand-off, and the top's
# views written again from the top copy with the 1.1 lane views, in
# R11_HANDOFF. A source is summed before it is copied, so a copy follows
# content and never starts the layout run that wrote the source.
R11_LANE_HANDOFF := $(R11_HANDOFF)/dfe_lane
R11_TOP_HANDOFF := $(R11_HANDOFF)/panaca_dfe
R11_TOP_HANDOFF_WORK := $(R11_HANDOFF)/work/panaca_dfe
R11_STAMPS := $(R11_HANDOFF)/work/stamps
R11_CORNERS := ss tt ff

R11_LANE_HANDOFF_SOURCES := dfe_lane.gds:$(R11_LANE_PNR)/5_final.gds dfe_lane.lef:$(R11_LANE_PNR)/dfe_lane_1_1.lef \
  dfe_lane.v:$(R11_LANE_PNR)/dfe_lane.final.v dfe_lane.func.sdc:$(R11_SRC)/constraints/dfe_lane.func.sdc \
  dfe_lane.shift.sdc:$(R11_SRC)/constraints/dfe_lane.shift.sdc \
  $(foreach corner,$(R11_CORNERS),dfe_lane.$(corner).lib:$(R11_LANE_PNR)/dfe_lane_1_1.$(corner).lib \
    dfe_lane.$(corner).spef:$(R11_LANE_PNR)/dfe_lane.$(corner).spef)
R11_TOP_HANDOFF_SOURCES := panaca_dfe.gds:$(R11_TOP_PNR)/5_final.gds \
  panaca_dfe.func.sdc:$(R11_SRC)/constraints/panaca_dfe.func.sdc \
  panaca_dfe.shift.sdc:$(R11_SRC)/constraints/panaca_dfe.shift.sdc \
  $(foreach corner,$(R11_CORNERS),panaca_dfe.$(corner).spef:$(R11_TOP_PNR)/5_final.spef)

# $(call r11_copy_rule,TARGET,SOURCE)
define r11_copy_rule
$(eval $(call timing_stamp_rule,$(R11_STAMPS)/$(notdir $(1)).sum,$(2),cp))
$(1): $(R11_STAMPS)/$(notdir $(1)).sum
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach pair,$(R11_LANE_HANDOFF_SOURCES),$(eval $(call r11_copy_rule, \
  $(R11_LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(foreach pair,$(R11_TOP_HANDOFF_SOURCES),$(eval $(call r11_copy_rule, \
  $(R11_TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# The top's sources are this file's own targets, so they are made first.
$(R11_STAMPS)/panaca_dfe.gds.sum: $(R11_TOP_PNR)/5_final.gds
$(foreach corner,$(R11_CORNERS),$(R11_STAMPS)/panaca_dfe.$(corner).spef.sum): $(R11_TOP_DB)

# TOP VIEWS
R11_HANDOFF_SCRIPTS := $(R11_SRC)/scripts/handoff
r11_upper = $(shell echo $(1) | tr a-z A-Z)

$(foreach corner,$(R11_CORNERS),$(eval $(call timing_stamp_rule,$(R11_TOP_HANDOFF_WORK)/views_sdc_$(corner).sum, \
  $(R11_TOP_DB) $(R11_SRC)/constraints/panaca_dfe.func.sdc $(R11_LANE_HANDOFF)/dfe_lane.$(corner).lib \
  $(addprefix $(R11_HANDOFF_SCRIPTS)/,views_sdc.tcl procs.tcl check_sdc.py),$(PNR))))
$(foreach corner,$(R11_CORNERS),$(eval $(call timing_stamp_rule,$(R11_TOP_HANDOFF_WORK)/views_$(corner).sum, \
  $(R11_TOP_DB) $(R11_TOP_PNR)/5_final.spef $(R11_TOP_HANDOFF_WORK)/panaca_dfe.views_$(corner).sdc \
  $(R11_LANE_HANDOFF)/dfe_lane.$(corner).lib $(addprefix $(TOP_FLOW)/,views.tcl libraries.tcl),$(PNR))))
$(eval $(call timing_stamp_rule,$(R11_TOP_HANDOFF_WORK)/abstract.sum,$(R11_TOP_DB) $(TOP_FLOW)/abstract.tcl,$(PNR)))

$(foreach corner,$(R11_CORNERS),$(eval $(R11_TOP_HANDOFF_WORK)/views_sdc_$(corner).sum: \
  $(R11_TOP_DB) $(R11_LANE_HANDOFF)/dfe_lane.$(corner).lib))
$(foreach corner,$(R11_CORNERS),$(eval $(R11_TOP_HANDOFF_WORK)/views_$(corner).sum: \
  $(R11_TOP_HANDOFF_WORK)/panaca_dfe.views_$(corner).sdc $(R11_LANE_HANDOFF)/dfe_lane.$(corner).lib))
$(R11_TOP_HANDOFF_WORK)/abstract.sum: $(R11_TOP_DB)

$(R11_TOP_HANDOFF_WORK)/panaca_dfe.views_%.sdc: $(R11_TOP_HANDOFF_WORK)/views_sdc_%.sum
	HANDOFF_CORNER=$(call r11_upper,$*) HANDOFF_DB=$(R11_TOP_DB) HANDOFF_SDC=$(R11_SRC)/constraints/panaca_dfe.func.sdc \
	  HANDOFF_BLOCK_LIB=$(R11_LANE_HANDOFF)/dfe_lane.$*.lib HANDOFF_VIEWS_SDC=$@.new \
	  $(PNR) $(R11_HANDOFF_SCRIPTS)/views_sdc.tcl > $(R11_TOP_HANDOFF_WORK)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(R11_TOP_HANDOFF_WORK)/views_sdc_$*.log; exit 1; }
	@grep '^VIEWS SDC' $(R11_TOP_HANDOFF_WORK)/views_sdc_$*.log
	python3 $(R11_HANDOFF_SCRIPTS)/check_sdc.py $@.new --clocks clk_smp clk_cfg clk_h clk_q
	mv $@.new $@

# The top's libraries take the lane view of SS from LANE_LIB and that of
# another corner from LANE_LIB_<corner>, so both name the view of this one.
$(R11_TOP_HANDOFF)/panaca_dfe.%.lib: $(R11_TOP_HANDOFF_WORK)/views_%.sum
	@mkdir -p $(@D)
	TOP_THREADS=$(R11_TOP_THREADS) TOP_VIEW_CORNER=$(call r11_upper,$*) LANE_LIB=$(R11_LANE_HANDOFF)/dfe_lane.$*.lib \
	  LANE_LIB_$(call r11_upper,$*)=$(R11_LANE_HANDOFF)/dfe_lane.$*.lib TOP_VIEWS_FROM=$(R11_TOP_DB) \
	  TOP_VIEWS_SDC=$(R11_TOP_HANDOFF_WORK)/panaca_dfe.views_$*.sdc TOP_VIEWS_SPEF=$(R11_TOP_PNR)/5_final.spef \
	  TOP_VIEW=$@ $(PNR) $(TOP_FLOW)/views.tcl > $(R11_TOP_HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(R11_TOP_HANDOFF_WORK)/views_$*.log; exit 1; }

$(R11_TOP_HANDOFF)/panaca_dfe.lef: $(R11_TOP_HANDOFF_WORK)/abstract.sum
	@mkdir -p $(@D)
	TOP_ABSTRACT_FROM=$(R11_TOP_DB) TOP_ABSTRACT=$@ TOP_NETLIST_OUT=$(R11_TOP_HANDOFF)/panaca_dfe.v \
	  $(PNR) $(TOP_FLOW)/abstract.tcl > $(R11_TOP_HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(R11_TOP_HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^ABSTRACT' $(R11_TOP_HANDOFF_WORK)/abstract.log

$(R11_TOP_HANDOFF)/panaca_dfe.v: $(R11_TOP_HANDOFF)/panaca_dfe.lef
	@test -f $@ || { echo "the abstract step wrote no $@"; exit 1; }

R11_HANDOFF_VIEWS := $(foreach pair,$(R11_LANE_HANDOFF_SOURCES),$(R11_LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair)))) \
  $(foreach pair,$(R11_TOP_HANDOFF_SOURCES),$(R11_TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair)))) \
  $(addprefix $(R11_TOP_HANDOFF)/panaca_dfe.,lef v) $(foreach corner,$(R11_CORNERS),$(R11_TOP_HANDOFF)/panaca_dfe.$(corner).lib)

.PHONY: handoff-1.1
handoff-1.1: $(R11_HANDOFF_VIEWS)
	@mkdir -p $(R11_RECORDS)
	@{ echo "handoff-1.1 from $(R11_LANE_PNR) and $(R11_TOP_PNR)"; \
	  cat $(R11_STAMPS)/*.sum | grep -E '^[0-9a-f]{64} ' | sort -k2 -u; \
	  cd $(R11_HANDOFF) && sha256sum dfe_lane/* panaca_dfe/*; } > $(R11_RECORDS)/handoff-1.1.log
	@echo "handoff-1.1: $(words $(R11_HANDOFF_VIEWS)) views in $(R11_HANDOFF), record $(R11_RECORDS)/handoff-1.1.log"

# CLOCK PHASE
# The timed runs take most of the time, so all runs of one target go side
# by side in a single make, which writes the netlists and delay files once.
# The record gives the wall time.
R11_PHASE_TIMED := phase-timed-ss-1 phase-timed-ss-2 phase-timed-ss-3 phase-timed-ff-1
R11_PHASE_READS := $(R11_TOP_DB) $(R11_TOP_PNR)/5_final.spef $(R11_LANE_DB) $(R11_LANE_PNR)/dfe_lane.ss.spef \
  $(R11_LANE_PNR)/dfe_lane_1_1.ss.lib $(R11_LANE_PNR)/dfe_lane_1_1.ff.lib

# $(call r11_timed,TARGETS) runs the targets side by side and ends with the
# wall time.
define r11_timed
start=$$(date +%s); status=0; \
$(R11_MAKE) -j $(R11_CHECK_JOBS) -Otarget SIM_THREADS=1 $(1) || status=1; \
echo "wall time $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s for $(words $(1)) targets, $(R11_CHECK_JOBS) jobs"; \
[ $$status -eq 0 ]
endef

.PHONY: phase-1.1 phase-timed-1.1 phase-bad-1.1
phase-1.1:
	$(call r11_check,$@,$(R11_PHASE_READS),$(call r11_timed,phase-rtl phase-netlist $(R11_PHASE_TIMED)))

phase-timed-1.1:
	$(call r11_check,$@,$(R11_PHASE_READS),$(call r11_timed,$(R11_PHASE_TIMED)))

$(addprefix phase-timed-1.1-,ss-1 ss-2 ss-3 ff-1 ff-2 ff-3):
	$(call r11_check,$@,$(R11_PHASE_READS),$(R11_MAKE) SIM_THREADS=1 $(subst -1.1,,$@))

phase-bad-1.1:
	$(call r11_check,$@,$(R11_PHASE_READS),$(call r11_timed,phase-bad-rtl phase-bad-timed phase-bad-late phase-bad-branch))

# FOUR-STATE RESET
.PHONY: xprop-1.1 xprop-bad-1.1
xprop-1.1:
	$(call r11_check,$@,$(R11_TOP_DB) $(R11_LANE_DB),$(call r11_timed,xprop-rtl xprop-netlist))

xprop-bad-1.1:
	$(call r11_check,$@,,$(call r11_timed,xprop-bad xprop-bad-revision))

# SCAN SHIFT
# chains.py counts every scan flop of a level and fails those that no chain
# reaches, so the ECO's new flops and the spares are held to the shift too.
.PHONY: scan-1.1 scan-bad-1.1
scan-1.1:
	$(call r11_check,$@,$(R11_TOP_DB) $(R11_LANE_DB),$(call r11_timed,scan-lane scan-top) \
	  && echo "scan flops in the lane: $$(grep -c '^ *SDF' $(R11_CHECKS)/scan/lane/dfe_lane.v) in 1.1$(comma)" \
	     "$$(grep -c '^ *SDF' $(LANE_PNR_DIR)/dfe_lane.final.v) in 1.0 ($(LANE_PNR_DIR)/dfe_lane.final.v)")

scan-bad-1.1:
	$(call r11_check,$@,$(R11_LANE_DB),$(R11_MAKE) scan-bad)

# TIMING
# The flat sessions read the netlists and parasitics that the first session
# of each level writes from its database, so the record names both
# databases, the constraints and the derived files' stamps.
R11_TIMING_READS := $(R11_LANE_DB) $(R11_TOP_DB) $(addprefix $(R11_SRC)/constraints/, \
  dfe_lane.func.sdc dfe_lane.shift.sdc panaca_dfe.func.sdc panaca_dfe.shift.sdc)
R11_TIMING_CHECKS := timing-lag timing-flat timing-clocks timing-ratio timing-size ratio-report
R11_TIMING_CASES := timing-lag-bad timing-flat-bad timing-clocks-bad timing-ratio-bad timing-size-bad ratio-report-bad

.PHONY: $(addsuffix -1.1,$(R11_TIMING_CHECKS) $(R11_TIMING_CASES) timing-endpoints timing-endpoints-bad)

# The flat results are shared, so they are made once before the judges.
R11_FLAT_RESULTS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(R11_CHECKS)/timing/flat_$(corner)_$(mode).txt))

.PHONY: timing-sessions-1.1
timing-sessions-1.1:
	$(call r11_check,$@,$(R11_TIMING_READS),$(R11_MAKE) -j $(R11_CHECK_JOBS) $(R11_FLAT_RESULTS) \
	  && cat $(R11_CHECKS)/timing/dfe_lane.sum $(R11_CHECKS)/timing/panaca_dfe.sum)

$(addsuffix -1.1,timing-lag timing-flat timing-clocks timing-ratio ratio-report): timing-sessions-1.1
	$(call r11_check,$@,$(R11_TIMING_READS),$(R11_MAKE) $(subst -1.1,,$@))

timing-size-1.1:
	$(call r11_check,$@,$(R11_LANE_DB) $(R11_TOP_DB),$(R11_MAKE) timing-size)

$(addsuffix -1.1,timing-lag-bad timing-clocks-bad timing-ratio-bad ratio-report-bad):
	$(call r11_check,$@,,$(R11_MAKE) $(subst -1.1,,$@))

timing-flat-bad-1.1: timing-sessions-1.1
	$(call r11_check,$@,$(R11_TIMING_READS),$(R11_MAKE) timing-flat-bad)

timing-size-bad-1.1:
	$(call r11_check,$@,$(R11_LANE_DB),$(R11_MAKE) timing-size-bad)

# The top's endpoints are timed from the files of its 1.1 sign-off run.
timing-endpoints-1.1:
	$(call r11_check,$@,$(R11_ENDPOINT_SIGNOFF)/layout/final.odb $(R11_TOP_DB) \
	  $(foreach corner,$(R11_CORNERS),$(R11_LANE_PNR)/dfe_lane_1_1.$(corner).lib),$(R11_MAKE) timing-endpoints)

timing-endpoints-bad-1.1:
	$(call r11_check,$@,$(R11_ENDPOINT_SIGNOFF)/layout/final.odb,$(R11_MAKE) timing-endpoints-bad)

# HAND-OFF CHECKS
R11_HANDOFF_READS := $(R11_LANE_DB) $(R11_LANE_PNR)/5_final.def $(R11_TOP_PNR)/5_final.def \
  $(foreach corner,$(R11_CORNERS),$(R11_LANE_PNR)/dfe_lane_1_1.views_$(corner).sdc) \
  $(foreach view,$(R11_HANDOFF_VIEWS),$(view))

.PHONY: handoff-check-1.1 handoff-check-bad-1.1
# Every check runs, so that one failure does not hide the others.
handoff-check-1.1:
	$(call r11_check,$@,$(R11_HANDOFF_READS),$(R11_MAKE) -k -j $(R11_CHECK_JOBS) -Otarget \
	  handoff-sdc-case handoff-arcs handoff-abstracts handoff-ports handoff-spef)

handoff-check-bad-1.1:
	$(call r11_check,$@,$(R11_LANE_PNR)/5_final.def $(addprefix $(R11_LANE_HANDOFF)/,dfe_lane.ss.lib dfe_lane.lef \
	  dfe_lane.v dfe_lane.ss.spef),$(R11_MAKE) -k -j $(R11_CHECK_JOBS) -Otarget \
	  handoff-sdc-bad handoff-arcs-bad handoff-abstract-bad handoff-ports-bad handoff-spef-bad)

# REGISTER-BUS ARCS
# No register-bus input of the lane may gain a setup or hold arc to a clock
# that the 1.0 view of the same corner does not time it against. The failing
# case is the 1.1 SS view with a clk_smp setup arc added to reg_wdata[5].
R11_REGBUS_1_0 ?= build/dfe_lane/pnr/dfe_lane
R11_REGBUS_PINS := reg_sel reg_wr 'reg_addr*' 'reg_wdata*'
R11_REGBUS_CASE := $(R11_CHECKS)/regbus/dfe_lane_1_1.ss.case.lib

.PHONY: regbus-arcs-1.1 regbus-arcs-bad-1.1
regbus-arcs-1.1: $(foreach corner,$(R11_CORNERS),$(R11_REGBUS_1_0).$(corner).lib)
	$(call r11_check,$@,$(foreach corner,$(R11_CORNERS),$(R11_REGBUS_1_0).$(corner).lib \
	  $(R11_LANE_PNR)/dfe_lane_1_1.$(corner).lib),failed=0; \
	  for corner in $(R11_CORNERS); do \
	    python3 scripts/r1_1/regbus_arcs.py $(R11_REGBUS_1_0).$$corner.lib $(R11_LANE_PNR)/dfe_lane_1_1.$$corner.lib \
	      --pins $(R11_REGBUS_PINS) || failed=1; \
	  done; \
	  exit $$failed)

regbus-arcs-bad-1.1:
	$(call r11_check,$@,$(R11_REGBUS_1_0).ss.lib $(R11_LANE_PNR)/dfe_lane_1_1.ss.lib, \
	  mkdir -p $(dir $(R11_REGBUS_CASE)) \
	  && python3 scripts/r1_1/regbus_case.py $(R11_LANE_PNR)/dfe_lane_1_1.ss.lib $(R11_REGBUS_CASE) 'reg_wdata[5]' clk_smp \
	  && if python3 scripts/r1_1/regbus_arcs.py $(R11_REGBUS_1_0).ss.lib $(R11_REGBUS_CASE) --pins $(R11_REGBUS_PINS) \
	       > $(R11_CHECKS)/regbus/case.log 2>&1; then \
	       cat $(R11_CHECKS)/regbus/case.log; echo "regbus-arcs-bad-1.1: the check passed a bad input"; exit 1; \
	     elif ! grep -q '^FAIL reg_wdata\[5\]: .*clk_smp' $(R11_CHECKS)/regbus/case.log; then \
	       cat $(R11_CHECKS)/regbus/case.log; echo "regbus-arcs-bad-1.1: the check failed$(comma) but not on the fault"; exit 1; \
	     else \
	       grep '^FAIL' $(R11_CHECKS)/regbus/case.log; echo "regbus-arcs-bad-1.1: the check failed on the fault$(comma) as it must"; \
	     fi)

# ALL 1.1 CHECKS
# Each check and failing case in turn, then the count, as make signoff ends.
R11_CHECK_STEPS := top-1.1 phase-1.1 xprop-1.1 scan-1.1 timing-lag-1.1 timing-flat-1.1 timing-clocks-1.1 \
  timing-ratio-1.1 timing-size-1.1 ratio-report-1.1 timing-endpoints-1.1 handoff-1.1 handoff-check-1.1 \
  regbus-arcs-1.1 \
  phase-bad-1.1 xprop-bad-1.1 scan-bad-1.1 timing-lag-bad-1.1 timing-flat-bad-1.1 timing-clocks-bad-1.1 \
  timing-ratio-bad-1.1 timing-size-bad-1.1 ratio-report-bad-1.1 timing-endpoints-bad-1.1 handoff-check-bad-1.1 \
  regbus-arcs-bad-1.1 top-bad-1.1

.PHONY: check-1.1-layouts
check-1.1-layouts:
	@$(call count_steps,$(R11_CHECK_STEPS))
