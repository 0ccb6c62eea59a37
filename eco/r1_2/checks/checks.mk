# CHECKS ON THE 1.2 LAYOUTS
# The 1.2 top is a checked copy of the 1.0 final top with the 1.2 lane GDS
# merged in. Every project check runs again on the 1.2 layouts, through a
# make of its own (eco/r1_2/checks/layouts.mk) that sees only 1.2 folders.
# The layouts are read as they stand, and no target here starts a layout
# run, so the metal-only ECO and the 1.0 top must be built first. Each check
# writes a record in R12_CHECKS/records that names every database it read
# with its checksum. A folder variable may name copies elsewhere, for a trial.
R12_LANE_PNR ?= $(R12_DIR)/dfe_lane/pnr
R12_TOP_PNR ?= $(R12_DIR)/panaca_dfe/pnr
R12_TOP_SYNTH ?= $(R12_DIR)/panaca_dfe/synth
R12_CHECKS ?= $(R12_DIR)/checks
R12_HANDOFF ?= $(HANDOFF_DIR)/r1_2
R12_RELEASE_SUMS ?= eco/release_1_0.sha256
R12_ENDPOINT_SIGNOFF ?= build/signoff/panaca_dfe_1_2
R12_LANE_VIEW ?= dfe_lane_1_2
R12_LANE_REVISION ?= 2
R12_START_PNR ?= build/r1_1/dfe_lane/pnr
R12_START_VIEW ?= dfe_lane_1_1

# The release run passes its name, which the ratio report prints.
R12_RUN ?=

# Simulations and router sessions that run side by side. Each of them takes
# one thread. The thread count is part of the timing stamps, so every 1.2
# check must give the router the same one.
R12_CHECK_JOBS ?= 4
R12_PNR_THREADS ?= 1
R12_TOP_THREADS ?= 4

R12_RECORDS := $(R12_CHECKS)/records
R12_LANE_DB := $(R12_LANE_PNR)/5_final.odb
R12_TOP_DB := $(R12_TOP_PNR)/5_final.odb
R12_CORNERS := ss tt ff

R12_MAKE = $(MAKE) --no-print-directory -f eco/r1_2/checks/layouts.mk R12_SRC=$(R12_SRC) \
  R12_LANE_PNR=$(R12_LANE_PNR) R12_TOP_PNR=$(R12_TOP_PNR) R12_CHECKS=$(R12_CHECKS) R12_HANDOFF=$(R12_HANDOFF) \
  R12_LANE_VIEW=$(R12_LANE_VIEW) R12_LANE_REVISION=$(R12_LANE_REVISION) R12_START_PNR=$(R12_START_PNR) \
  R12_RUN=$(R12_RUN) ENDPOINT_SIGNOFF=$(R12_ENDPOINT_SIGNOFF) PNR_THREADS=$(R12_PNR_THREADS)

# $(call r12_check,NAME,FILES READ,COMMAND) runs one check and keeps its
# output in the record NAME.log, after a line for each file that it reads.
define r12_check
	@mkdir -p $(R12_RECORDS)
	@test -f $(R12_SRC)/applied || { echo "FAIL $(1): no patched sources in $(R12_SRC) (make eco-src-1.2)"; exit 1; }
	@{ echo "$(1) on the release 1.2 layouts$(if $(strip $(2)),, (no layout file read: the case files alone))"; \
	  for file in $(2); do \
	    if [ -f $$file ]; then echo "read $$(sha256sum $$file)"; else echo "read $$file: missing"; fi; \
	  done; } | tee $(R12_RECORDS)/$(1).log
	@set -o pipefail; { $(3); } 2>&1 | tee -a $(R12_RECORDS)/$(1).log
endef

# $(call r12_expect_fail,NAME,LOG,PATTERN,COMMAND) passes only when the
# command fails and prints a line that matches the pattern.
define r12_expect_fail
if ( $(4) ) > $(strip $(2)) 2>&1; then \
  cat $(2); echo "$(1): the check passed a bad input"; exit 1; \
elif ! grep -Eq '$(strip $(3))' $(2); then \
  cat $(2); echo "$(1): the check failed$(comma) but not on the fault"; exit 1; \
else \
  grep -E '^FAIL' $(2); echo "$(1): the check failed on the fault$(comma) as it must"; \
fi
endef

# TOP 1.2
# The top does not change in 1.2. Its final database, DEF, parasitics and
# netlists are copied from release 1.0 once the DEF matches the release
# record (run release-1 gives the first 12 digits of its checksum).
R12_TOP_START := build/panaca_dfe/pnr
R12_TOP_RELEASE := 315a827509bf
R12_TOP_COPIES := 5_final.def 5_final.odb 5_final.spef 5_final.v

.PHONY: top-1.2 top-gds-1.2
top-1.2: $(R12_TOP_DB) $(R12_TOP_PNR)/5_final.gds
top-gds-1.2: $(R12_TOP_PNR)/5_final.gds

$(eval $(call timing_stamp_rule,$(R12_TOP_PNR)/start.sum,$(addprefix $(R12_TOP_START)/,$(R12_TOP_COPIES)) \
  build/panaca_dfe/synth/panaca_dfe.v $(R12_RELEASE_SUMS),cp))

$(R12_TOP_DB): $(R12_TOP_PNR)/start.sum
	@expected=$$(awk '$$2 == "$(R12_TOP_START)/5_final.def" {print $$1}' $(R12_RELEASE_SUMS)); \
	case "$$expected" in \
	  $(R12_TOP_RELEASE)*) ;; \
	  *) echo "FAIL top 1.2: $(R12_RELEASE_SUMS) gives '$$expected' for $(R12_TOP_START)/5_final.def," \
	       "not the release's $(R12_TOP_RELEASE)"; exit 1 ;; \
	esac; \
	actual=$$(awk '$$2 == "$(R12_TOP_START)/5_final.def" {print $$1}' $<); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "FAIL top 1.2: $(R12_TOP_START)/5_final.def has sha256 $$actual, the release $$expected"; exit 1; \
	fi
	@mkdir -p $(R12_TOP_PNR)/logs $(R12_TOP_SYNTH)
	@for file in $(R12_TOP_COPIES); do cp $(R12_TOP_START)/$$file $(R12_TOP_PNR)/$$file.new || exit 1; done
	@cp build/panaca_dfe/synth/panaca_dfe.v $(R12_TOP_SYNTH)/panaca_dfe.v.new

# A copy must be the file that the stamp summed, so that a 1.0 layout
# rewritten during the copy cannot slip in.
	@for file in $(R12_TOP_COPIES); do \
	  summed=$$(awk '$$2 == "$(R12_TOP_START)/'$$file'" {print $$1}' $<); \
	  copied=$$(sha256sum < $(R12_TOP_PNR)/$$file.new | cut -d' ' -f1); \
	  [ "$$summed" = "$$copied" ] || { echo "FAIL top 1.2: $(R12_TOP_START)/$$file changed during the copy"; exit 1; }; \
	done
	@for file in $(R12_TOP_COPIES); do mv $(R12_TOP_PNR)/$$file.new $(R12_TOP_PNR)/$$file; done
	@mv $(R12_TOP_SYNTH)/panaca_dfe.v.new $(R12_TOP_SYNTH)/panaca_dfe.v
	@cd $(R12_TOP_PNR) && sha256sum $(R12_TOP_COPIES) > start.txt
	@echo "top 1.2: $(R12_TOP_START) copied to $(R12_TOP_PNR), DEF sha256 $$(cut -c1-12 $(R12_TOP_PNR)/start.txt | head -1)"

$(addprefix $(R12_TOP_PNR)/,5_final.def 5_final.spef 5_final.v) $(R12_TOP_SYNTH)/panaca_dfe.v: $(R12_TOP_DB)
	@test -f $@ || { echo "the top copy wrote no $@"; exit 1; }

# The copy must be refused when the release record gives the top another
# checksum with the same first 12 digits (the last digit changed).
R12_TOP_BAD := $(R12_CHECKS)/top_bad

.PHONY: top-bad-1.2
top-bad-1.2:
	@mkdir -p $(R12_TOP_BAD)
	@awk '$$2 == "$(R12_TOP_START)/5_final.def" { last = substr($$1, 64, 1); $$1 = substr($$1, 1, 63) (last == "0" ? "1" : "0") } \
	  { print $$1 "  " $$2 }' $(R12_RELEASE_SUMS) > $(R12_TOP_BAD)/release.sha256
	@if $(MAKE) --no-print-directory R12_TOP_PNR=$(R12_TOP_BAD)/pnr R12_TOP_SYNTH=$(R12_TOP_BAD)/synth \
	    R12_RELEASE_SUMS=$(R12_TOP_BAD)/release.sha256 $(R12_TOP_BAD)/pnr/5_final.odb > $(R12_TOP_BAD)/copy.log 2>&1; then \
	  cat $(R12_TOP_BAD)/copy.log; echo "top-bad-1.2: the copy passed a wrong checksum"; exit 1; \
	elif ! grep -q '^FAIL top 1.2: $(R12_TOP_START)/5_final.def has sha256' $(R12_TOP_BAD)/copy.log; then \
	  cat $(R12_TOP_BAD)/copy.log; echo "top-bad-1.2: the copy failed$(comma) but not on the checksum"; exit 1; \
	else \
	  grep '^FAIL' $(R12_TOP_BAD)/copy.log; echo "top-bad-1.2: the copy was refused$(comma) as it must"; \
	fi

# The copied top with the 1.2 lane's layout in place of 1.0's, merged as
# the top's flow merges its own.
R12_TOP_GDS_LEFS := $(filter-out $(abspath $(LANE_LEF)),$(TOP_GDS_LEFS)) $(abspath $(R12_LANE_PNR)/$(R12_LANE_VIEW).lef)

$(eval $(call timing_stamp_rule,$(R12_TOP_PNR)/gds.sum,$(R12_TOP_PNR)/5_final.def $(R12_LANE_PNR)/5_final.gds \
  $(R12_LANE_PNR)/$(R12_LANE_VIEW).lef $(TOP_CELL_GDS) $(TOP_FLOW)/merge_gds.py,$(KLAYOUT)))
$(R12_TOP_PNR)/gds.sum: $(R12_TOP_DB)

$(R12_TOP_PNR)/5_final.gds: $(R12_TOP_PNR)/gds.sum
	$(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py -rd design_def=$(R12_TOP_PNR)/5_final.def -rd top=panaca_dfe \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(R12_TOP_GDS_LEFS)" \
	  -rd gds="$(abspath $(R12_LANE_PNR)/5_final.gds) $(TOP_CELL_GDS)" -rd allow_empty='fakeregfile_128x64|fakeram_256x64' \
	  -rd out=$@ > $(R12_TOP_PNR)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(R12_TOP_PNR)/logs/gds.log; exit 1; }
	@grep '^GDS' $(R12_TOP_PNR)/logs/gds.log

# HAND-OFF 1.2
# The lane's 1.2 views under the names of the 1.0 hand-off, and the top's
# views written again from the top copy with the 1.2 lane views, in
# R12_HANDOFF. A source is summed before it is copied, so a copy follows
# content and never starts the layout run that wrote the source.
R12_LANE_HANDOFF := $(R12_HANDOFF)/dfe_lane
R12_TOP_HANDOFF := $(R12_HANDOFF)/panaca_dfe
R12_TOP_HANDOFF_WORK := $(R12_HANDOFF)/work/panaca_dfe
R12_STAMPS := $(R12_HANDOFF)/work/stamps

R12_LANE_HANDOFF_SOURCES := dfe_lane.gds:$(R12_LANE_PNR)/5_final.gds dfe_lane.lef:$(R12_LANE_PNR)/$(R12_LANE_VIEW).lef \
  dfe_lane.v:$(R12_LANE_PNR)/dfe_lane.final.v dfe_lane.func.sdc:$(R12_SRC)/constraints/dfe_lane.func.sdc \
  dfe_lane.shift.sdc:$(R12_SRC)/constraints/dfe_lane.shift.sdc \
  $(foreach corner,$(R12_CORNERS),dfe_lane.$(corner).lib:$(R12_LANE_PNR)/$(R12_LANE_VIEW).$(corner).lib \
    dfe_lane.$(corner).spef:$(R12_LANE_PNR)/dfe_lane.$(corner).spef)
R12_TOP_HANDOFF_SOURCES := panaca_dfe.gds:$(R12_TOP_PNR)/5_final.gds \
  panaca_dfe.func.sdc:$(R12_SRC)/constraints/panaca_dfe.func.sdc \
  panaca_dfe.shift.sdc:$(R12_SRC)/constraints/panaca_dfe.shift.sdc \
  $(foreach corner,$(R12_CORNERS),panaca_dfe.$(corner).spef:$(R12_TOP_PNR)/5_final.spef)

# $(call r12_copy_rule,TARGET,SOURCE)
define r12_copy_rule
$(eval $(call timing_stamp_rule,$(R12_STAMPS)/$(notdir $(1)).sum,$(2),cp))
$(1): $(R12_STAMPS)/$(notdir $(1)).sum
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach pair,$(R12_LANE_HANDOFF_SOURCES),$(eval $(call r12_copy_rule, \
  $(R12_LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(foreach pair,$(R12_TOP_HANDOFF_SOURCES),$(eval $(call r12_copy_rule, \
  $(R12_TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# The top's sources are this file's own targets, so they are made first.
$(R12_STAMPS)/panaca_dfe.gds.sum: $(R12_TOP_PNR)/5_final.gds
$(foreach corner,$(R12_CORNERS),$(R12_STAMPS)/panaca_dfe.$(corner).spef.sum): $(R12_TOP_DB)

# TOP VIEWS
R12_HANDOFF_SCRIPTS := $(R12_SRC)/scripts/handoff
r12_upper = $(shell echo $(1) | tr a-z A-Z)

$(foreach corner,$(R12_CORNERS),$(eval $(call timing_stamp_rule,$(R12_TOP_HANDOFF_WORK)/views_sdc_$(corner).sum, \
  $(R12_TOP_DB) $(R12_SRC)/constraints/panaca_dfe.func.sdc $(R12_LANE_HANDOFF)/dfe_lane.$(corner).lib \
  $(addprefix $(R12_HANDOFF_SCRIPTS)/,views_sdc.tcl procs.tcl check_sdc.py),$(PNR))))
$(foreach corner,$(R12_CORNERS),$(eval $(call timing_stamp_rule,$(R12_TOP_HANDOFF_WORK)/views_$(corner).sum, \
  $(R12_TOP_DB) $(R12_TOP_PNR)/5_final.spef $(R12_TOP_HANDOFF_WORK)/panaca_dfe.views_$(corner).sdc \
  $(R12_LANE_HANDOFF)/dfe_lane.$(corner).lib $(addprefix $(TOP_FLOW)/,views.tcl libraries.tcl),$(PNR))))
$(eval $(call timing_stamp_rule,$(R12_TOP_HANDOFF_WORK)/abstract.sum,$(R12_TOP_DB) $(TOP_FLOW)/abstract.tcl,$(PNR)))

$(foreach corner,$(R12_CORNERS),$(eval $(R12_TOP_HANDOFF_WORK)/views_sdc_$(corner).sum: \
  $(R12_TOP_DB) $(R12_LANE_HANDOFF)/dfe_lane.$(corner).lib))
$(foreach corner,$(R12_CORNERS),$(eval $(R12_TOP_HANDOFF_WORK)/views_$(corner).sum: \
  $(R12_TOP_HANDOFF_WORK)/panaca_dfe.views_$(corner).sdc $(R12_LANE_HANDOFF)/dfe_lane.$(corner).lib))
$(R12_TOP_HANDOFF_WORK)/abstract.sum: $(R12_TOP_DB)

$(R12_TOP_HANDOFF_WORK)/panaca_dfe.views_%.sdc: $(R12_TOP_HANDOFF_WORK)/views_sdc_%.sum
	HANDOFF_CORNER=$(call r12_upper,$*) HANDOFF_DB=$(R12_TOP_DB) HANDOFF_SDC=$(R12_SRC)/constraints/panaca_dfe.func.sdc \
	  HANDOFF_BLOCK_LIB=$(R12_LANE_HANDOFF)/dfe_lane.$*.lib HANDOFF_VIEWS_SDC=$@.new \
	  $(PNR) $(R12_HANDOFF_SCRIPTS)/views_sdc.tcl > $(R12_TOP_HANDOFF_WORK)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(R12_TOP_HANDOFF_WORK)/views_sdc_$*.log; exit 1; }
	@grep '^VIEWS SDC' $(R12_TOP_HANDOFF_WORK)/views_sdc_$*.log
	python3 $(R12_HANDOFF_SCRIPTS)/check_sdc.py $@.new --clocks clk_smp clk_cfg clk_h clk_q
	mv $@.new $@

# The top's libraries take the lane view of SS from LANE_LIB and that of
# another corner from LANE_LIB_<corner>, so both name the view of this one.
$(R12_TOP_HANDOFF)/panaca_dfe.%.lib: $(R12_TOP_HANDOFF_WORK)/views_%.sum
	@mkdir -p $(@D)
	TOP_THREADS=$(R12_TOP_THREADS) TOP_VIEW_CORNER=$(call r12_upper,$*) LANE_LIB=$(R12_LANE_HANDOFF)/dfe_lane.$*.lib \
	  LANE_LIB_$(call r12_upper,$*)=$(R12_LANE_HANDOFF)/dfe_lane.$*.lib TOP_VIEWS_FROM=$(R12_TOP_DB) \
	  TOP_VIEWS_SDC=$(R12_TOP_HANDOFF_WORK)/panaca_dfe.views_$*.sdc TOP_VIEWS_SPEF=$(R12_TOP_PNR)/5_final.spef \
	  TOP_VIEW=$@ $(PNR) $(TOP_FLOW)/views.tcl > $(R12_TOP_HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(R12_TOP_HANDOFF_WORK)/views_$*.log; exit 1; }

$(R12_TOP_HANDOFF)/panaca_dfe.lef: $(R12_TOP_HANDOFF_WORK)/abstract.sum
	@mkdir -p $(@D)
	TOP_ABSTRACT_FROM=$(R12_TOP_DB) TOP_ABSTRACT=$@ TOP_NETLIST_OUT=$(R12_TOP_HANDOFF)/panaca_dfe.v \
	  $(PNR) $(TOP_FLOW)/abstract.tcl > $(R12_TOP_HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(R12_TOP_HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^ABSTRACT' $(R12_TOP_HANDOFF_WORK)/abstract.log

$(R12_TOP_HANDOFF)/panaca_dfe.v: $(R12_TOP_HANDOFF)/panaca_dfe.lef
	@test -f $@ || { echo "the abstract step wrote no $@"; exit 1; }

R12_HANDOFF_VIEWS := $(foreach pair,$(R12_LANE_HANDOFF_SOURCES),$(R12_LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair)))) \
  $(foreach pair,$(R12_TOP_HANDOFF_SOURCES),$(R12_TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair)))) \
  $(addprefix $(R12_TOP_HANDOFF)/panaca_dfe.,lef v) $(foreach corner,$(R12_CORNERS),$(R12_TOP_HANDOFF)/panaca_dfe.$(corner).lib)

.PHONY: handoff-1.2
handoff-1.2: $(R12_HANDOFF_VIEWS)
	@mkdir -p $(R12_RECORDS)
	@{ echo "handoff-1.2 from $(R12_LANE_PNR) and $(R12_TOP_PNR)"; \
	  cat $(R12_STAMPS)/*.sum | grep -E '^[0-9a-f]{64} ' | sort -k2 -u; \
	  cd $(R12_HANDOFF) && sha256sum dfe_lane/* panaca_dfe/*; } > $(R12_RECORDS)/handoff-1.2.log
	@echo "handoff-1.2: $(words $(R12_HANDOFF_VIEWS)) views in $(R12_HANDOFF), record $(R12_RECORDS)/handoff-1.2.log"

# CLOCK PHASE
# The timed runs take most of the time, so all runs of one target go side
# by side in a single make, which writes the netlists and delay files once.
# The record gives the wall time.
R12_PHASE_TIMED := phase-timed-ss-1 phase-timed-ss-2 phase-timed-ss-3 phase-timed-ff-1
R12_PHASE_READS := $(R12_TOP_DB) $(R12_TOP_PNR)/5_final.spef $(R12_LANE_DB) $(R12_LANE_PNR)/dfe_lane.ss.spef \
  $(R12_LANE_PNR)/$(R12_LANE_VIEW).ss.lib $(R12_LANE_PNR)/$(R12_LANE_VIEW).ff.lib

# $(call r12_timed,TARGETS) runs the targets side by side and ends with the
# wall time.
define r12_timed
start=$$(date +%s); status=0; \
$(R12_MAKE) -j $(R12_CHECK_JOBS) -Otarget SIM_THREADS=1 $(1) || status=1; \
echo "wall time $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s for $(words $(1)) targets, $(R12_CHECK_JOBS) jobs"; \
[ $$status -eq 0 ]
endef

.PHONY: phase-1.2 phase-timed-1.2 phase-bad-1.2
phase-1.2:
	$(call r12_check,$@,$(R12_PHASE_READS),$(call r12_timed,phase-rtl phase-netlist $(R12_PHASE_TIMED)))

phase-timed-1.2:
	$(call r12_check,$@,$(R12_PHASE_READS),$(call r12_timed,$(R12_PHASE_TIMED)))

phase-bad-1.2:
	$(call r12_check,$@,$(R12_PHASE_READS),$(call r12_timed,phase-bad-rtl phase-bad-timed phase-bad-late phase-bad-branch))

# FOUR-STATE RESET
# SAT_MASK must read 0xF after every reset and LANE_INFO revision 2. The
# failing cases are the RTL read as revision 3, and lane 6's mask reset to
# 0xB, with the gate of the release 1.0 case.
.PHONY: xprop-1.2 xprop-bad-1.2
xprop-1.2:
	$(call r12_check,$@,$(R12_TOP_DB) $(R12_LANE_DB),$(call r12_timed,xprop-rtl xprop-netlist))

xprop-bad-1.2:
	$(call r12_check,$@,,$(call r12_timed,xprop-bad xprop-bad-revision xprop-bad-mask))

# SCAN SHIFT
# chains.py counts every scan flop of a level and fails those that no chain
# reaches. On top of the shift, the lane's chains must be those of the 1.1
# lane, flop for flop, with the mask flops on them.
R12_SCAN_READS := $(R12_TOP_DB) $(R12_LANE_DB) $(R12_START_PNR)/5_final.odb flow/lane_eco_1_2/rewire.txt

.PHONY: scan-1.2 scan-bad-1.2 scan-chains-bad-1.2
scan-1.2:
	$(call r12_check,$@,$(R12_SCAN_READS),$(call r12_timed,scan-lane scan-top scan-chains) \
	  && echo "scan flops in the lane: $$(grep -c '^ *SDF' $(R12_CHECKS)/scan/lane/dfe_lane.v) in 1.2$(comma)" \
	     "$$(grep -c '^ *SDF' $(R12_CHECKS)/scan/start/dfe_lane.v) in 1.1 ($(R12_START_PNR)/5_final.odb)")

scan-bad-1.2:
	$(call r12_check,$@,$(R12_LANE_DB),$(R12_MAKE) scan-bad)

scan-chains-bad-1.2:
	$(call r12_check,$@,$(R12_LANE_DB) $(R12_START_PNR)/5_final.odb flow/lane_eco_1_2/rewire.txt,$(R12_MAKE) scan-chains-bad)

# TIMING
# The flat sessions read the netlists and parasitics that the first session
# of each level writes from its database, so the record names both
# databases, the constraints and the derived files' stamps.
R12_TIMING_READS := $(R12_LANE_DB) $(R12_TOP_DB) $(addprefix $(R12_SRC)/constraints/, \
  dfe_lane.func.sdc dfe_lane.shift.sdc panaca_dfe.func.sdc panaca_dfe.shift.sdc)
R12_TIMING_CHECKS := timing-lag timing-flat timing-clocks timing-ratio timing-size ratio-report
R12_TIMING_CASES := timing-lag-bad timing-flat-bad timing-clocks-bad timing-ratio-bad timing-size-bad ratio-report-bad

.PHONY: $(addsuffix -1.2,$(R12_TIMING_CHECKS) $(R12_TIMING_CASES) timing-endpoints timing-endpoints-bad)

# The flat results are shared, so they are made once before the judges.
R12_FLAT_RESULTS = $(foreach corner,SS TT FF,$(foreach mode,func shift,$(R12_CHECKS)/timing/flat_$(corner)_$(mode).txt))

.PHONY: timing-sessions-1.2
timing-sessions-1.2:
	$(call r12_check,$@,$(R12_TIMING_READS),$(R12_MAKE) -j $(R12_CHECK_JOBS) $(R12_FLAT_RESULTS) \
	  && cat $(R12_CHECKS)/timing/dfe_lane.sum $(R12_CHECKS)/timing/panaca_dfe.sum)

$(addsuffix -1.2,timing-lag timing-flat timing-clocks timing-ratio ratio-report): timing-sessions-1.2
	$(call r12_check,$@,$(R12_TIMING_READS),$(R12_MAKE) $(subst -1.2,,$@))

timing-size-1.2:
	$(call r12_check,$@,$(R12_LANE_DB) $(R12_TOP_DB),$(R12_MAKE) timing-size)

$(addsuffix -1.2,timing-lag-bad timing-clocks-bad timing-ratio-bad ratio-report-bad):
	$(call r12_check,$@,,$(R12_MAKE) $(subst -1.2,,$@))

timing-flat-bad-1.2: timing-sessions-1.2
	$(call r12_check,$@,$(R12_TIMING_READS),$(R12_MAKE) timing-flat-bad)

timing-size-bad-1.2:
	$(call r12_check,$@,$(R12_LANE_DB),$(R12_MAKE) timing-size-bad)

# The top's endpoints are timed from the files of its 1.2 sign-off run.
timing-endpoints-1.2:
	$(call r12_check,$@,$(R12_ENDPOINT_SIGNOFF)/layout/final.odb $(R12_TOP_DB) \
	  $(foreach corner,$(R12_CORNERS),$(R12_LANE_PNR)/$(R12_LANE_VIEW).$(corner).lib),$(R12_MAKE) timing-endpoints)

timing-endpoints-bad-1.2:
	$(call r12_check,$@,$(R12_ENDPOINT_SIGNOFF)/layout/final.odb,$(R12_MAKE) timing-endpoints-bad)

# CLOCKS AS IN 1.1
# No clock cell or wire moves in 1.2, so the flat sessions must give the
# skew, sink count and insertion of each clock that release run release-4
# gave on the 1.1 layouts (clocks_1_1.txt, written from its results by
# clocks_same.py --write). Sink counts must be equal. Skew and insertion may
# differ by 3.0 ps. The extraction grounds the coupling of a clock wire to
# its neighbours, so the fix wires that pass or cross a tree move these
# figures although the tree's wiring is that of 1.1. The fix is routed at
# three times the minimum spacing from every held wire, and the largest
# difference on the 1.2 layouts was 1.8 ps (SS insertion of clk_h and
# clk_q). The tolerance was set after that measurement, and a fix wire on
# the track beside a trunk (7.3 ps in a trial) fails it. The failing case is
# the 1.2 results with the SS insertion of clk_smp 4.0 ps later.
R12_CLOCKS_REFERENCE := eco/r1_2/checks/clocks_1_1.txt
R12_CLOCKS_TOLERANCE := 3.0
R12_CLOCK_RESULTS = $(foreach corner,SS TT FF,$(R12_CHECKS)/timing/flat_$(corner)_func.txt)
R12_CLOCKS_SAME = python3 eco/r1_2/checks/clocks_same.py --reference $(R12_CLOCKS_REFERENCE) \
  --tolerance $(R12_CLOCKS_TOLERANCE)

.PHONY: clocks-same-1.2 clocks-same-bad-1.2
clocks-same-1.2: timing-sessions-1.2
	$(call r12_check,$@,$(R12_TIMING_READS) $(R12_CLOCK_RESULTS),$(R12_CLOCKS_SAME) $(R12_CLOCK_RESULTS))

clocks-same-bad-1.2: timing-sessions-1.2
	$(call r12_check,$@,$(R12_CLOCK_RESULTS), \
	  mkdir -p $(R12_CHECKS)/clocks \
	  && awk '$$1 == "insertion" && $$2 == "clk_smp" { $$3 = sprintf("%.1f"$(comma) $$3 + 4.0) } { print }' \
	       $(R12_CHECKS)/timing/flat_SS_func.txt > $(R12_CHECKS)/clocks/case_late_SS_func.txt \
	  && $(call r12_expect_fail,clocks-same-bad-1.2,$(R12_CHECKS)/clocks/case_late.log, \
	       ^FAIL SS func insertion clk_smp, \
	       $(R12_CLOCKS_SAME) $(R12_CHECKS)/clocks/case_late_SS_func.txt $(filter-out %_SS_func.txt,$(R12_CLOCK_RESULTS))))

# LANE ABSTRACT
# The lane's ports, outline, pins and M6 bands do not change in 1.2, so its
# LEF must be the 1.1 LEF byte for byte. The failing case is the 1.1 LEF with
# the first M5 obstruction of the abstract 0.1 um wider, which must fail on
# that line alone.
R12_LEF := $(R12_LANE_PNR)/$(R12_LANE_VIEW).lef
R12_START_LEF := $(R12_START_PNR)/$(R12_START_VIEW).lef
r12_lef_same = cmp $(2) $(1) && echo "PASS lef: $(2) equals $(1) byte for byte" \
  || { diff $(1) $(2) | head -20; echo "FAIL lef: $(2) differs from $(1) in $$(diff $(1) $(2) | grep -c '^[<>]') lines"; exit 1; }

.PHONY: lef-1.2 lef-bad-1.2
lef-1.2:
	$(call r12_check,$@,$(R12_START_LEF) $(R12_LEF),$(call r12_lef_same,$(R12_START_LEF),$(R12_LEF)))

lef-bad-1.2:
	$(call r12_check,$@,$(R12_START_LEF), \
	  mkdir -p $(R12_CHECKS)/lef \
	  && awk '/^  OBS/ { obs = 1 } obs && /LAYER M5 ;/ { m5 = 1; print; next } \
	       m5 && /RECT/ && !done { printf "     RECT  %s %s %g %s ;\n"$(comma) $$2$(comma) $$3$(comma) $$4 + 0.1$(comma) $$5; \
	         done = 1; next } { print }' \
	       $(R12_START_LEF) > $(R12_CHECKS)/lef/case_wide_obs.lef \
	  && $(call r12_expect_fail,lef-bad-1.2,$(R12_CHECKS)/lef/case_wide_obs.log,^FAIL lef: .* in 2 lines, \
	       $(call r12_lef_same,$(R12_START_LEF),$(R12_CHECKS)/lef/case_wide_obs.lef)))

# HAND-OFF CHECKS
R12_HANDOFF_READS := $(R12_LANE_DB) $(R12_LANE_PNR)/5_final.def $(R12_TOP_PNR)/5_final.def \
  $(foreach corner,$(R12_CORNERS),$(R12_LANE_PNR)/$(R12_LANE_VIEW).views_$(corner).sdc) \
  $(foreach view,$(R12_HANDOFF_VIEWS),$(view))

.PHONY: handoff-check-1.2 handoff-check-bad-1.2
# Every check runs, so that one failure does not hide the others.
handoff-check-1.2:
	$(call r12_check,$@,$(R12_HANDOFF_READS),$(R12_MAKE) -k -j $(R12_CHECK_JOBS) -Otarget \
	  handoff-sdc-case handoff-arcs handoff-abstracts handoff-ports handoff-spef)

handoff-check-bad-1.2:
	$(call r12_check,$@,$(R12_LANE_PNR)/5_final.def $(addprefix $(R12_LANE_HANDOFF)/,dfe_lane.ss.lib dfe_lane.lef \
	  dfe_lane.v dfe_lane.ss.spef),$(R12_MAKE) -k -j $(R12_CHECK_JOBS) -Otarget \
	  handoff-sdc-bad handoff-arcs-bad handoff-abstract-bad handoff-ports-bad handoff-spef-bad)

# REGISTER-BUS ARCS
# No register-bus input of the lane may gain a setup or hold arc to a clock
# that the 1.0 view of the same corner does not time it against. A SAT_MASK
# write rides the SAT_FLAGS strobe, so the 1.2 views must keep the clocks of
# 1.0 too. The failing case is the 1.2 SS view with a clk_smp setup arc
# added to reg_wdata[5].
R12_REGBUS_1_0 ?= build/dfe_lane/pnr/dfe_lane
R12_REGBUS_PINS := reg_sel reg_wr 'reg_addr*' 'reg_wdata*'
R12_REGBUS_CASE := $(R12_CHECKS)/regbus/$(R12_LANE_VIEW).ss.case.lib

.PHONY: regbus-arcs-1.2 regbus-arcs-bad-1.2
regbus-arcs-1.2: $(foreach corner,$(R12_CORNERS),$(R12_REGBUS_1_0).$(corner).lib)
	$(call r12_check,$@,$(foreach corner,$(R12_CORNERS),$(R12_REGBUS_1_0).$(corner).lib \
	  $(R12_LANE_PNR)/$(R12_LANE_VIEW).$(corner).lib),failed=0; \
	  for corner in $(R12_CORNERS); do \
	    python3 scripts/r1_1/regbus_arcs.py $(R12_REGBUS_1_0).$$corner.lib $(R12_LANE_PNR)/$(R12_LANE_VIEW).$$corner.lib \
	      --pins $(R12_REGBUS_PINS) || failed=1; \
	  done; \
	  exit $$failed)

regbus-arcs-bad-1.2:
	$(call r12_check,$@,$(R12_REGBUS_1_0).ss.lib $(R12_LANE_PNR)/$(R12_LANE_VIEW).ss.lib, \
	  mkdir -p $(dir $(R12_REGBUS_CASE)) \
	  && python3 scripts/r1_1/regbus_case.py $(R12_LANE_PNR)/$(R12_LANE_VIEW).ss.lib $(R12_REGBUS_CASE) 'reg_wdata[5]' clk_smp \
	  && if python3 scripts/r1_1/regbus_arcs.py $(R12_REGBUS_1_0).ss.lib $(R12_REGBUS_CASE) --pins $(R12_REGBUS_PINS) \
	       > $(R12_CHECKS)/regbus/case.log 2>&1; then \
	       cat $(R12_CHECKS)/regbus/case.log; echo "regbus-arcs-bad-1.2: the check passed a bad input"; exit 1; \
	     elif ! grep -q '^FAIL reg_wdata\[5\]: .*clk_smp' $(R12_CHECKS)/regbus/case.log; then \
	       cat $(R12_CHECKS)/regbus/case.log; echo "regbus-arcs-bad-1.2: the check failed$(comma) but not on the fault"; exit 1; \
	     else \
	       grep '^FAIL' $(R12_CHECKS)/regbus/case.log; echo "regbus-arcs-bad-1.2: the check failed on the fault$(comma) as it must"; \
	     fi)

# ALL 1.2 CHECKS
# Each check and failing case in turn, then the count, as make signoff ends.
R12_CHECK_STEPS := top-1.2 phase-1.2 xprop-1.2 scan-1.2 timing-lag-1.2 timing-flat-1.2 timing-clocks-1.2 \
  timing-ratio-1.2 timing-size-1.2 ratio-report-1.2 timing-endpoints-1.2 clocks-same-1.2 lef-1.2 handoff-1.2 \
  handoff-check-1.2 regbus-arcs-1.2 \
  phase-bad-1.2 xprop-bad-1.2 scan-bad-1.2 scan-chains-bad-1.2 timing-lag-bad-1.2 timing-flat-bad-1.2 \
  timing-clocks-bad-1.2 timing-ratio-bad-1.2 timing-size-bad-1.2 ratio-report-bad-1.2 timing-endpoints-bad-1.2 \
  clocks-same-bad-1.2 lef-bad-1.2 handoff-check-bad-1.2 regbus-arcs-bad-1.2 top-bad-1.2

.PHONY: check-1.2-layouts
check-1.2-layouts:
	@$(call count_steps,$(R12_CHECK_STEPS))
