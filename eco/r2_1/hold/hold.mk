# HOLD-CELL TRIALS OF THE 2.1 TOP
# A trial runs the 2.1 top flow from the clock tree stage on, with a patch
# of its own, on the release placement. The patched copy of the flow, the
# databases and the reports stay in build/r2_1/hold_N, so the release
# layout in build/r2_1/panaca_dfe and its stamps are never touched.
H21_TRIAL ?= 1
H21_DIR := $(R21_DIR)/hold_$(H21_TRIAL)
H21_FLOW := $(H21_DIR)/flow
H21_PNR_DIR := $(H21_DIR)/panaca_dfe/pnr
H21_LOGS := $(H21_PNR_DIR)/logs
H21_REPORTS := $(H21_PNR_DIR)/reports
H21_PATCH := eco/r2_1/hold/trial-$(H21_TRIAL).patch
H21_HOOK := tools/hold_repair.tcl
H21_FLOW_FILES := $(filter-out %/changes.diff,$(wildcard $(T21_FLOW)/*))
H21_SCRIPTS := $(addprefix $(H21_FLOW)/,$(notdir $(H21_FLOW_FILES)))

H21_ENV := TOP_PNR_DIR=$(H21_PNR_DIR) TOP_NETLIST=$(T21_NETLIST) TOP_SDC_FUNC=$(T21_SDC_FUNC) \
  TOP_SDC_SHIFT=$(T21_SDC_SHIFT) LANE_LEF=$(T21_LANE_LEF) LANE_LIB=$(T21_LANE_LIB) \
  LANE_LIB_FF=$(T21_LANE_LIB_FF) LANE_SDC=$(T21_LANE_SDC) TOP_THREADS=$(T21_THREADS) TOP_HOLD_HOOK=$(H21_HOOK)
H21_PNR = $(H21_ENV) $(PNR)

# PATCHED FLOW
$(eval $(call stamp_rule,$(H21_DIR)/flow.sum,$(H21_FLOW_FILES) $(H21_PATCH),patch -p3))
$(H21_FLOW)/applied: $(H21_DIR)/flow.sum
	rm -rf $(H21_FLOW) && mkdir -p $(H21_FLOW)
	cp $(H21_FLOW_FILES) $(H21_FLOW)/
	patch -d $(H21_FLOW) -p3 -s < $(H21_PATCH)
	touch $@
$(H21_SCRIPTS): $(H21_FLOW)/applied ;

$(H21_PNR_DIR)/2_place.odb: $(T21_PNR_DIR)/2_place.odb
	@mkdir -p $(@D)
	cp $< $@

# CONTENT STAMPS
h21_scripts = $(addprefix $(H21_FLOW)/,$(1)) $(H21_HOOK)
$(eval $(call stamp_rule,$(H21_PNR_DIR)/3_cts.sum,$(H21_PNR_DIR)/2_place.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(T21_LANE_SDC) \
  $(call h21_scripts,libraries.tcl 3_cts.tcl clock_report.tcl lane_tree.tcl vt_classes.tcl),$(H21_PNR)))
$(eval $(call stamp_rule,$(H21_PNR_DIR)/4_groute.sum,$(H21_PNR_DIR)/3_cts.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) \
  $(call h21_scripts,libraries.tcl 4_groute.tcl clock_report.tcl vt_classes.tcl),$(H21_PNR)))
$(eval $(call stamp_rule,$(H21_PNR_DIR)/4_route.sum,$(H21_PNR_DIR)/4_groute.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) \
  $(call h21_scripts,libraries.tcl 4_route.tcl clock_report.tcl vt_classes.tcl),$(H21_PNR)))
$(eval $(call stamp_rule,$(H21_PNR_DIR)/4_eco.sum,$(H21_PNR_DIR)/4_route.odb $(H21_PNR_DIR)/4_route.spef \
  $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_FF) \
  $(call h21_scripts,libraries.tcl 4_eco.tcl clock_report.tcl vt_classes.tcl),$(H21_PNR)))
$(eval $(call stamp_rule,$(H21_PNR_DIR)/5_final.sum,$(H21_PNR_DIR)/4_eco.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) \
  $(call h21_scripts,libraries.tcl 5_final.tcl clock_report.tcl vt_classes.tcl),$(H21_PNR)))

# STAGES
H21_STAGE_LINES := 3_cts=LATENCY|CLOCK|SLACK 4_groute=GROUTE|CLOCK|SLACK 4_route=ROUTE|ECO|CLOCK|SLACK \
  4_eco=ECO|VT|CLOCK|SLACK 5_final=VT|CLOCK|SLACK

define h21_stage_rule
$(H21_PNR_DIR)/$(1).odb: $(H21_PNR_DIR)/$(1).sum
	@mkdir -p $(H21_LOGS)
	$(H21_PNR) $(H21_FLOW)/$(1).tcl > $(H21_LOGS)/$(1).log 2>&1 || { tail -20 $(H21_LOGS)/$(1).log; exit 1; }
	@grep -E '^($(2))' $(H21_LOGS)/$(1).log
endef
$(foreach entry,$(H21_STAGE_LINES),$(eval $(call h21_stage_rule,$(word 1,$(subst =, ,$(entry))),$(word 2,$(subst =, ,$(entry))))))

$(H21_PNR_DIR)/4_route.spef: $(H21_PNR_DIR)/4_route.odb
$(H21_PNR_DIR)/5_final.def $(H21_PNR_DIR)/5_final.spef: $(H21_PNR_DIR)/5_final.odb

$(eval $(call stamp_rule,$(H21_PNR_DIR)/gds.sum,$(H21_PNR_DIR)/5_final.def $(T21_LANE_GDS) $(T21_LANE_LEF) \
  $(T21_CELL_GDS) flow/top/merge_gds.py,$(KLAYOUT)))
$(H21_PNR_DIR)/5_final.gds: $(H21_PNR_DIR)/gds.sum
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd design_def=$(H21_PNR_DIR)/5_final.def -rd top=panaca_dfe \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(T21_GDS_LEFS)" \
	  -rd gds="$(abspath $(T21_LANE_GDS)) $(T21_CELL_GDS)" -rd allow_empty='fakeregfile_128x64|fakeram_256x64' \
	  -rd out=$@ > $(H21_LOGS)/gds.log 2>&1 || { tail -20 $(H21_LOGS)/gds.log; exit 1; }
	@grep '^GDS' $(H21_LOGS)/gds.log

.PHONY: hold-trial-gds-2.1
hold-trial-gds-2.1: $(H21_PNR_DIR)/5_final.gds

# TRIAL REPORTS
# The 2.1 top's own report scripts, unpatched, on the trial's databases
define h21_trial_rule
$(eval $(call stamp_rule,$(H21_REPORTS)/$(1)_trial_$(2).sum,$(H21_PNR_DIR)/$(1).odb \
  $(if $(filter 4_route,$(1)),$(H21_PNR_DIR)/4_route.spef) $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(addprefix $(T21_FLOW)/,libraries.tcl trial_report.tcl),$(H21_PNR)))
$(H21_REPORTS)/$(1)_trial_$(2).rpt: $(H21_REPORTS)/$(1)_trial_$(2).sum
	@mkdir -p $(H21_LOGS)
	TRIAL_STAGE=$(1) TRIAL_CORNER=$(2) $(H21_PNR) $(T21_FLOW)/trial_report.tcl > $(H21_LOGS)/$(1)_trial_$(2).log 2>&1 \
	  || { tail -20 $(H21_LOGS)/$(1)_trial_$(2).log; exit 1; }
	@grep '^TRIAL' $(H21_LOGS)/$(1)_trial_$(2).log
endef
$(foreach stage,3_cts 4_groute 4_route,$(foreach corner,$(T21_TRIAL_CORNERS),$(eval $(call h21_trial_rule,$(stage),$(corner)))))

.PHONY: hold-trial-cts-2.1 hold-trial-route-2.1
hold-trial-cts-2.1: $(foreach corner,$(T21_TRIAL_CORNERS),$(H21_REPORTS)/3_cts_trial_$(corner).rpt)
hold-trial-route-2.1: $(foreach stage,4_groute 4_route,$(foreach corner,$(T21_TRIAL_CORNERS),\
  $(H21_REPORTS)/$(stage)_trial_$(corner).rpt))

# NB_DATA ARRIVAL AND LAG ON THE FINAL DATABASE
define h21_final_rule
$(eval $(call stamp_rule,$(H21_REPORTS)/$(1)_$(2).sum,$(H21_PNR_DIR)/5_final.odb $(H21_PNR_DIR)/5_final.spef \
  $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_TT) $(T21_LANE_LIB_FF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl lane_tree.tcl $(1).tcl),$(H21_PNR)))
$(H21_REPORTS)/$(1)_$(2).rpt: $(H21_REPORTS)/$(1)_$(2).sum
	NB_CORNER=$(shell echo $(2) | tr a-z A-Z) LAG_CORNER=$(shell echo $(2) | tr a-z A-Z) LANE_LIB_TT=$(T21_LANE_LIB_TT) \
	  $(H21_PNR) $(T21_FLOW)/$(1).tcl > $(H21_LOGS)/$(1)_$(2).log 2>&1 || { tail -20 $(H21_LOGS)/$(1)_$(2).log; exit 1; }
	@grep -E '^(NB|LAG)' $(H21_LOGS)/$(1)_$(2).log
endef
$(foreach corner,$(T21_NB_CORNERS),$(eval $(call h21_final_rule,nb_arrival,$(corner))))
$(foreach corner,$(T21_LAG_CORNERS),$(eval $(call h21_final_rule,lane_lag,$(corner))))

.PHONY: hold-trial-nb-lag-2.1
hold-trial-nb-lag-2.1: $(foreach corner,$(T21_NB_CORNERS),$(H21_REPORTS)/nb_arrival_$(corner).rpt) \
  $(foreach corner,$(T21_LAG_CORNERS),$(H21_REPORTS)/lane_lag_$(corner).rpt)

# HOLD CELLS BY CLASS
# The trial's final database with the release layout's counts beside
$(eval $(call stamp_rule,$(H21_REPORTS)/hold_classes.sum,$(H21_PNR_DIR)/5_final.odb $(H21_PNR_DIR)/5_final.spef \
  $(T21_REPORTS)/hold_classes.rpt $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_FF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl hold_classes.tcl),$(H21_PNR)))
$(H21_REPORTS)/hold_classes.rpt: $(H21_REPORTS)/hold_classes.sum
	HOLD_DB=$(H21_PNR_DIR)/5_final.odb HOLD_SPEF=$(H21_PNR_DIR)/5_final.spef HOLD_REPORT=$@.new $(H21_PNR) \
	  $(T21_FLOW)/hold_classes.tcl > $(H21_LOGS)/hold_classes.log 2>&1 || { tail -20 $(H21_LOGS)/hold_classes.log; exit 1; }
	{ echo "hold trial $(H21_TRIAL), then the release layout (top-2-1-close-1)"; cat $@.new; echo; \
	  sed -n '2,/^$$/p' $(T21_REPORTS)/hold_classes.rpt; } > $@ && rm $@.new

.PHONY: hold-trial-classes-2.1
hold-trial-classes-2.1: $(H21_REPORTS)/hold_classes.rpt
	@cat $<

# PICTURE OF THE FINAL LAYOUT
.PHONY: hold-trial-picture-2.1
hold-trial-picture-2.1: $(H21_PNR_DIR)/5_final.def
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(H21_PNR_DIR)/5_final.png) LANE_LEF=$(T21_LANE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash $(T21_FLOW)/picture.tcl \
	  > $(H21_LOGS)/picture.log 2>&1 || { tail -20 $(H21_LOGS)/picture.log; exit 1; }
	@test -s $(H21_PNR_DIR)/5_final.png

# HOLD GAP TO SIGN-OFF
# The FF and SS hold slack of every endpoint of the release layout, timed as
# the flow's stages time it (placement, global routes, extracted wires, one
# corner or both in a session), against sign-off's own slack from run
# top-2-1-close-1.
H21_GAP_DIR := $(R21_DIR)/hold_gap
H21_GAP_RUN ?= build/signoff/top-2-1-close-1
H21_GAP_CASES := ff_placement=FF:placement ssff_placement=SS+FF:placement ff_groute=FF:groute \
  ssff_groute=SS+FF:groute ff_spef=FF:spef ssff_spef=SS+FF:spef

define h21_gap_rule
$(eval $(call stamp_rule,$(H21_GAP_DIR)/$(1)_$(4).sum,$(T21_PNR_DIR)/5_final.odb $(T21_PNR_DIR)/5_final.spef \
  $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(T21_FLOW)/libraries.tcl \
  eco/r2_1/hold/hold_gap.tcl,$(T21_PNR) $(2) $(3) $(4)))
$(H21_GAP_DIR)/$(1)_$(4).tsv: $(H21_GAP_DIR)/$(1)_$(4).sum
	GAP_CORNERS="$(subst +, ,$(2))" GAP_WIRES=$(3) GAP_CHECK=$(4) GAP_DB=$(T21_PNR_DIR)/5_final.odb \
	  GAP_SPEF=$(T21_PNR_DIR)/5_final.spef GAP_OUT=$$@ $(T21_PNR) eco/r2_1/hold/hold_gap.tcl \
	  > $(H21_GAP_DIR)/$(1)_$(4).log 2>&1 || { tail -20 $(H21_GAP_DIR)/$(1)_$(4).log; exit 1; }
endef
$(foreach case,$(H21_GAP_CASES),$(eval $(call h21_gap_rule,$(word 1,$(subst =, ,$(case))),$(word 1,$(subst :, ,$(word 2,$(subst =, ,$(case))))),$(word 2,$(subst :, ,$(case))),FF)))
$(eval $(call h21_gap_rule,ss_spef,SS,spef,SS))
$(eval $(call h21_gap_rule,ssff_spef,SS+FF,spef,SS))

H21_GAP_FF := $(foreach case,$(H21_GAP_CASES),$(word 1,$(subst =, ,$(case))))
.PHONY: hold-gap-2.1
hold-gap-2.1: $(foreach case,$(H21_GAP_FF),$(H21_GAP_DIR)/$(case)_FF.tsv) $(H21_GAP_DIR)/ss_spef_SS.tsv \
  $(H21_GAP_DIR)/ssff_spef_SS.tsv
	python3 eco/r2_1/hold/hold_gap.py $(H21_GAP_RUN) FF $(foreach case,$(H21_GAP_FF),$(case)=$(H21_GAP_DIR)/$(case)_FF.tsv) \
	  > $(H21_GAP_DIR)/gap_ff.rpt
	python3 eco/r2_1/hold/hold_gap.py $(H21_GAP_RUN) SS ss_spef=$(H21_GAP_DIR)/ss_spef_SS.tsv \
	  ssff_spef=$(H21_GAP_DIR)/ssff_spef_SS.tsv > $(H21_GAP_DIR)/gap_ss.rpt
	@cat $(H21_GAP_DIR)/gap_ff.rpt $(H21_GAP_DIR)/gap_ss.rpt

# OWN-CELL POWER BY CLASS
# From the power instance reports of the trial's sign-off run and of the
# release layout's
H21_POWER_RUN ?= build/signoff/top-2-1-hold-$(H21_TRIAL)
H21_POWER_BASE ?= build/signoff/top-2-1-close-1

.PHONY: hold-trial-power-2.1
hold-trial-power-2.1:
	@mkdir -p $(H21_REPORTS)
	python3 $(T21_FLOW)/power_classes.py close-1=$(H21_POWER_BASE)/power/instances.tsv \
	  hold-$(H21_TRIAL)=$(H21_POWER_RUN)/power/instances.tsv > $(H21_REPORTS)/power_classes.rpt
	@cat $(H21_REPORTS)/power_classes.rpt

# HOLD CELLS AFTER EACH STAGE
# Counts by class, without timing, on the databases after the clock tree,
# global routes and routing, of the release layout (in the gap folder) and
# of the trial
H21_COUNT_STAGES := 3_cts 4_groute 4_route

define h21_count_rule
$(eval $(call stamp_rule,$(3)/hold_count_$(1).sum,$(2)/$(1).odb \
  $(addprefix $(T21_FLOW)/,libraries.tcl hold_classes.tcl),$(T21_PNR)))
$(3)/hold_count_$(1).rpt: $(3)/hold_count_$(1).sum
	HOLD_DB=$(2)/$(1).odb HOLD_REPORT=$$@ $(T21_PNR) $(T21_FLOW)/hold_classes.tcl > $(3)/hold_count_$(1).log 2>&1 \
	  || { tail -20 $(3)/hold_count_$(1).log; exit 1; }
endef
$(foreach stage,$(H21_COUNT_STAGES),$(eval $(call h21_count_rule,$(stage),$(T21_PNR_DIR),$(H21_GAP_DIR))))
$(foreach stage,$(H21_COUNT_STAGES),$(eval $(call h21_count_rule,$(stage),$(H21_PNR_DIR),$(H21_REPORTS))))

.PHONY: hold-stage-counts-2.1
hold-stage-counts-2.1: $(foreach stage,$(H21_COUNT_STAGES),$(H21_GAP_DIR)/hold_count_$(stage).rpt \
  $(H21_REPORTS)/hold_count_$(stage).rpt)
	@for stage in $(H21_COUNT_STAGES); do echo "close-1 after $$stage"; cat $(H21_GAP_DIR)/hold_count_$$stage.rpt; \
	  echo "hold trial $(H21_TRIAL) after $$stage"; cat $(H21_REPORTS)/hold_count_$$stage.rpt; done
