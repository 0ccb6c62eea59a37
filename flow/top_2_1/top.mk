# TOP OF RELEASE 2.1
# The 2.0 top laid out again in a smaller outline. The netlist, constraints
# and lane views are those that the 2.0 targets build, so nothing here
# writes into build/r2_0.
R21_DIR := build/r2_1
T21_FLOW      := flow/top_2_1
T21_NETLIST   := $(T20_NETLIST)
T21_PNR_DIR   := $(R21_DIR)/panaca_dfe/pnr
T21_SDC_FUNC  := $(T20_SDC_FUNC)
T21_SDC_SHIFT := $(T20_SDC_SHIFT)
T21_LOGS      := $(T21_PNR_DIR)/logs
T21_REPORTS   := $(T21_PNR_DIR)/reports

# The 2.0 lane's views, which lane-views-2.0 writes
T21_LANE_DIR    ?= $(T20_LANE_DIR)
T21_LANE_VIEW   ?= $(T20_LANE_VIEW)
T21_LANE_LEF    ?= $(T21_LANE_DIR)/$(T21_LANE_VIEW).lef
T21_LANE_LIB    ?= $(T21_LANE_DIR)/$(T21_LANE_VIEW).ss.lib
T21_LANE_LIB_FF ?= $(T21_LANE_DIR)/$(T21_LANE_VIEW).ff.lib

# Pinned, so that a rebuild repeats the layout exactly
T21_THREADS := 4

T21_LANE_SDC  := $(T20_LANE_SDC)

T21_ENV := TOP_PNR_DIR=$(T21_PNR_DIR) TOP_NETLIST=$(T21_NETLIST) TOP_SDC_FUNC=$(T21_SDC_FUNC) \
  TOP_SDC_SHIFT=$(T21_SDC_SHIFT) LANE_LEF=$(T21_LANE_LEF) LANE_LIB=$(T21_LANE_LIB) \
  LANE_LIB_FF=$(T21_LANE_LIB_FF) LANE_SDC=$(T21_LANE_SDC) TOP_THREADS=$(T21_THREADS)
T21_PNR = $(T21_ENV) $(PNR)

# CONTENT STAMPS
$(eval $(call stamp_rule,$(T21_PNR_DIR)/1_floorplan.sum,$(T21_NETLIST) $(T21_LANE_LEF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl 1_floorplan.tcl grid.tcl scan_swap.tcl),$(T21_PNR)))
$(eval $(call stamp_rule,$(T21_PNR_DIR)/2_place.sum,$(T21_PNR_DIR)/1_floorplan.odb $(T21_SDC_FUNC) \
  $(T21_LANE_LIB) $(addprefix $(T21_FLOW)/,libraries.tcl 2_place.tcl scan_stitch.tcl),$(T21_PNR)))
$(eval $(call stamp_rule,$(T21_PNR_DIR)/3_cts.sum,$(T21_PNR_DIR)/2_place.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(T21_LANE_SDC) $(addprefix $(T21_FLOW)/,libraries.tcl 3_cts.tcl clock_report.tcl \
  lane_tree.tcl vt_classes.tcl),$(T21_PNR)))
$(eval $(call stamp_rule,$(T21_PNR_DIR)/4_groute.sum,$(T21_PNR_DIR)/3_cts.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(addprefix $(T21_FLOW)/,libraries.tcl 4_groute.tcl clock_report.tcl \
  vt_classes.tcl),$(T21_PNR)))
$(eval $(call stamp_rule,$(T21_PNR_DIR)/4_route.sum,$(T21_PNR_DIR)/4_groute.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(addprefix $(T21_FLOW)/,libraries.tcl 4_route.tcl clock_report.tcl \
  vt_classes.tcl),$(T21_PNR)))
$(eval $(call stamp_rule,$(T21_PNR_DIR)/4_eco.sum,$(T21_PNR_DIR)/4_route.odb $(T21_PNR_DIR)/4_route.spef \
  $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_FF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl 4_eco.tcl clock_report.tcl vt_classes.tcl),$(T21_PNR)))
$(eval $(call stamp_rule,$(T21_PNR_DIR)/5_final.sum,$(T21_PNR_DIR)/4_eco.odb $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(addprefix $(T21_FLOW)/,libraries.tcl 5_final.tcl clock_report.tcl \
  vt_classes.tcl),$(T21_PNR)))

# STAGES
.PHONY: top-floorplan-2.1 top-place-2.1 top-cts-2.1 top-groute-2.1 top-route-2.1 top-eco-2.1 top-final-2.1 \
  top-gds-2.1
top-floorplan-2.1: $(T21_PNR_DIR)/1_floorplan.odb
top-place-2.1: $(T21_PNR_DIR)/2_place.odb
top-cts-2.1: $(T21_PNR_DIR)/3_cts.odb
top-groute-2.1: $(T21_PNR_DIR)/4_groute.odb
top-route-2.1: $(T21_PNR_DIR)/4_route.odb
top-eco-2.1: $(T21_PNR_DIR)/4_eco.odb
top-final-2.1: $(T21_PNR_DIR)/5_final.odb
top-gds-2.1: $(T21_PNR_DIR)/5_final.gds

$(T21_PNR_DIR)/1_floorplan.odb: $(T21_PNR_DIR)/1_floorplan.sum
	@mkdir -p $(T21_LOGS)
	$(T21_PNR) $(T21_FLOW)/1_floorplan.tcl > $(T21_LOGS)/1_floorplan.log 2>&1 \
	  || { tail -20 $(T21_LOGS)/1_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(T21_LOGS)/1_floorplan.log

$(T21_PNR_DIR)/2_place.odb: $(T21_PNR_DIR)/2_place.sum
	@mkdir -p $(T21_LOGS)
	TOP_SDC=$(T21_SDC_FUNC) $(T21_PNR) $(T21_FLOW)/2_place.tcl > $(T21_LOGS)/2_place.log 2>&1 \
	  || { tail -20 $(T21_LOGS)/2_place.log; exit 1; }
	@grep -E '^(FENCE|PLACE|SCAN: [0-9]+ top)' $(T21_LOGS)/2_place.log

$(T21_PNR_DIR)/3_cts.odb: $(T21_PNR_DIR)/3_cts.sum
	@mkdir -p $(T21_LOGS)
	$(T21_PNR) $(T21_FLOW)/3_cts.tcl > $(T21_LOGS)/3_cts.log 2>&1 \
	  || { tail -20 $(T21_LOGS)/3_cts.log; exit 1; }
	@grep -E '^(LATENCY|CLOCK|SLACK)' $(T21_LOGS)/3_cts.log

$(T21_PNR_DIR)/4_groute.odb: $(T21_PNR_DIR)/4_groute.sum
	@mkdir -p $(T21_LOGS)
	$(T21_PNR) $(T21_FLOW)/4_groute.tcl > $(T21_LOGS)/4_groute.log 2>&1 \
	  || { tail -20 $(T21_LOGS)/4_groute.log; exit 1; }
	@grep -E '^(GROUTE|CLOCK|SLACK)' $(T21_LOGS)/4_groute.log

$(T21_PNR_DIR)/4_route.odb: $(T21_PNR_DIR)/4_route.sum
	@mkdir -p $(T21_LOGS)
	$(T21_PNR) $(T21_FLOW)/4_route.tcl > $(T21_LOGS)/4_route.log 2>&1 \
	  || { tail -20 $(T21_LOGS)/4_route.log; exit 1; }
	@grep -E '^(ROUTE|ECO|CLOCK|SLACK)' $(T21_LOGS)/4_route.log

# The ECO stage repairs what is left failing on the routed database and
# routes only the nets that it changes.
$(T21_PNR_DIR)/4_eco.odb: $(T21_PNR_DIR)/4_eco.sum
	@mkdir -p $(T21_LOGS)
	$(T21_PNR) $(T21_FLOW)/4_eco.tcl > $(T21_LOGS)/4_eco.log 2>&1 \
	  || { tail -20 $(T21_LOGS)/4_eco.log; exit 1; }
	@grep -E '^(ECO|VT|CLOCK|SLACK)' $(T21_LOGS)/4_eco.log

$(T21_PNR_DIR)/5_final.odb: $(T21_PNR_DIR)/5_final.sum
	@mkdir -p $(T21_LOGS)
	$(T21_PNR) $(T21_FLOW)/5_final.tcl > $(T21_LOGS)/5_final.log 2>&1 \
	  || { tail -20 $(T21_LOGS)/5_final.log; exit 1; }
	@grep -E '^(VT|CLOCK|SLACK)' $(T21_LOGS)/5_final.log

$(T21_PNR_DIR)/2_place.def: $(T21_PNR_DIR)/2_place.odb
$(T21_PNR_DIR)/4_groute.def: $(T21_PNR_DIR)/4_groute.odb
$(T21_PNR_DIR)/4_route.def $(T21_PNR_DIR)/4_route.spef: $(T21_PNR_DIR)/4_route.odb
$(T21_PNR_DIR)/4_eco.def $(T21_PNR_DIR)/4_eco.spef: $(T21_PNR_DIR)/4_eco.odb
$(T21_PNR_DIR)/5_final.def $(T21_PNR_DIR)/5_final.spef $(T21_PNR_DIR)/5_final.v: $(T21_PNR_DIR)/5_final.odb

# GDS
# The routed top with the cell layouts and the 2.0 lane's own. The SRAMs
# have no layout and stay empty. The merge script is the one of 1.x.
T21_LANE_GDS ?= $(T21_LANE_DIR)/5_final.gds
T21_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
T21_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(T21_LANE_LEF))

$(eval $(call stamp_rule,$(T21_PNR_DIR)/gds.sum,$(T21_PNR_DIR)/5_final.def $(T21_LANE_GDS) $(T21_LANE_LEF) \
  $(T21_CELL_GDS) flow/top/merge_gds.py,$(KLAYOUT)))
$(T21_PNR_DIR)/5_final.gds: $(T21_PNR_DIR)/gds.sum
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd design_def=$(T21_PNR_DIR)/5_final.def -rd top=panaca_dfe \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(T21_GDS_LEFS)" \
	  -rd gds="$(abspath $(T21_LANE_GDS)) $(T21_CELL_GDS)" -rd allow_empty='fakeregfile_128x64|fakeram_256x64' \
	  -rd out=$@ > $(T21_LOGS)/gds.log 2>&1 || { tail -20 $(T21_LOGS)/gds.log; exit 1; }
	@grep '^GDS' $(T21_LOGS)/gds.log

# SLVT SHARE AND NB_DATA
# The share of SLVT in each class of the final top, and a check that no
# cell on an nb_data or nb_valid path is SLVT. The failing case gives one
# such cell its SLVT twin and must fail.
$(eval $(call stamp_rule,$(T21_REPORTS)/vt_check.sum,$(T21_PNR_DIR)/5_final.odb $(T21_SDC_FUNC) \
  $(addprefix $(T21_FLOW)/,libraries.tcl vt_classes.tcl vt_check.tcl),$(T21_PNR)))
$(T21_REPORTS)/vt_check.txt: $(T21_REPORTS)/vt_check.sum
	VT_CHECK_DB=$(T21_PNR_DIR)/5_final.odb $(T21_PNR) $(T21_FLOW)/vt_check.tcl > $(T21_LOGS)/vt_check.log 2>&1 \
	  || { grep '^VT' $(T21_LOGS)/vt_check.log; tail -5 $(T21_LOGS)/vt_check.log; exit 1; }
	grep '^VT' $(T21_LOGS)/vt_check.log > $@

.PHONY: top-vt-check-2.1 top-vt-check-bad-2.1
top-vt-check-2.1: $(T21_REPORTS)/vt_check.txt
	@cat $<

top-vt-check-bad-2.1: $(T21_PNR_DIR)/5_final.odb
	@mkdir -p $(T21_LOGS)
	@if VT_CHECK_DB=$(T21_PNR_DIR)/5_final.odb VT_CHECK_SPOIL=1 $(T21_PNR) $(T21_FLOW)/vt_check.tcl \
	  > $(T21_LOGS)/vt_check_bad.log 2>&1; then \
	  echo "the SLVT check passed a top with an SLVT cell on an nb_data path"; exit 1; fi
	@grep -E '^VT CHECK( FAIL|:)' $(T21_LOGS)/vt_check_bad.log

# TRIAL REPORTS
# A session for each corner and stage: setup is judged at SS, hold at FF.
# The placement is timed with ideal clocks, later stages with their tree,
# and the routed stage with its extracted wires.
T21_TRIAL_STAGES := 2_place 3_cts 4_groute 4_route
T21_TRIAL_CORNERS := ss ff

define t21_trial_rule
$(eval $(call stamp_rule,$(T21_REPORTS)/$(1)_trial_$(2).sum,$(T21_PNR_DIR)/$(1).odb \
  $(if $(filter 4_route,$(1)),$(T21_PNR_DIR)/4_route.spef) $(T21_SDC_FUNC) $(T21_SDC_SHIFT) \
  $(T21_LANE_LIB) $(T21_LANE_LIB_FF) $(addprefix $(T21_FLOW)/,libraries.tcl trial_report.tcl),$(T21_PNR)))
$(T21_REPORTS)/$(1)_trial_$(2).rpt: $(T21_REPORTS)/$(1)_trial_$(2).sum
	@mkdir -p $(T21_LOGS)
	TRIAL_STAGE=$(1) TRIAL_CORNER=$(2) $(T21_PNR) $(T21_FLOW)/trial_report.tcl > $(T21_LOGS)/$(1)_trial_$(2).log 2>&1 \
	  || { tail -20 $(T21_LOGS)/$(1)_trial_$(2).log; exit 1; }
	@grep '^TRIAL' $(T21_LOGS)/$(1)_trial_$(2).log
endef
$(foreach stage,$(T21_TRIAL_STAGES),$(foreach corner,$(T21_TRIAL_CORNERS),$(eval $(call t21_trial_rule,$(stage),$(corner)))))

.PHONY: top-place-trial-2.1 top-cts-trial-2.1 top-groute-trial-2.1 top-route-trial-2.1
top-place-trial-2.1: $(foreach corner,$(T21_TRIAL_CORNERS),$(T21_REPORTS)/2_place_trial_$(corner).rpt)
top-cts-trial-2.1: $(foreach corner,$(T21_TRIAL_CORNERS),$(T21_REPORTS)/3_cts_trial_$(corner).rpt)
top-groute-trial-2.1: $(foreach corner,$(T21_TRIAL_CORNERS),$(T21_REPORTS)/4_groute_trial_$(corner).rpt)
top-route-trial-2.1: $(foreach corner,$(T21_TRIAL_CORNERS),$(T21_REPORTS)/4_route_trial_$(corner).rpt)

# PICTURE
# The placement, or the latest stage given by T21_PICTURE_STAGE.
T21_PICTURE_STAGE ?= 2_place
T21_PICTURE ?= $(T21_PNR_DIR)/$(T21_PICTURE_STAGE).png

.PHONY: top-picture-2.1
top-picture-2.1: $(T21_PNR_DIR)/$(T21_PICTURE_STAGE).def
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(T21_PICTURE)) LANE_LEF=$(T21_LANE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash $(T21_FLOW)/picture.tcl \
	  > $(T21_LOGS)/picture.log 2>&1 || { tail -20 $(T21_LOGS)/picture.log; exit 1; }
	@test -s $(T21_PICTURE) || { grep -i image $(T21_LOGS)/picture.log; exit 1; }

# LEAST NB_DATA ARRIVAL
# The earliest nb_data and nb_valid arrival at each lane against the lane's
# mean clk_smp register arrival, at SS, TT and FF in both modes, for the
# lanes' -min input delay on those pins.
T21_LANE_LIB_TT ?= $(T21_LANE_DIR)/$(T21_LANE_VIEW).tt.lib
T21_NB_CORNERS := ss tt ff

define t21_nb_rule
$(eval $(call stamp_rule,$(T21_REPORTS)/nb_arrival_$(1).sum,$(T21_PNR_DIR)/5_final.odb $(T21_PNR_DIR)/5_final.spef \
  $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_TT) $(T21_LANE_LIB_FF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl lane_tree.tcl nb_arrival.tcl),$(T21_PNR)))
$(T21_REPORTS)/nb_arrival_$(1).rpt: $(T21_REPORTS)/nb_arrival_$(1).sum
	NB_CORNER=$(shell echo $(1) | tr a-z A-Z) LANE_LIB_TT=$(T21_LANE_LIB_TT) $(T21_PNR) $(T21_FLOW)/nb_arrival.tcl \
	  > $(T21_LOGS)/nb_arrival_$(1).log 2>&1 || { tail -20 $(T21_LOGS)/nb_arrival_$(1).log; exit 1; }
	@grep '^NB' $(T21_LOGS)/nb_arrival_$(1).log
endef
$(foreach corner,$(T21_NB_CORNERS),$(eval $(call t21_nb_rule,$(corner))))

.PHONY: top-nb-arrival-2.1
top-nb-arrival-2.1: $(foreach corner,$(T21_NB_CORNERS),$(T21_REPORTS)/nb_arrival_$(corner).rpt)

# LAG OF THE DIVIDED CLOCKS
# clk_h and clk_q at every lane pin after clk_smp, at SS, TT and FF in both
# modes, for the window that the lane's constraints give them.
T21_LAG_CORNERS := ss tt ff

define t21_lag_rule
$(eval $(call stamp_rule,$(T21_REPORTS)/lane_lag_$(1).sum,$(T21_PNR_DIR)/5_final.odb $(T21_PNR_DIR)/5_final.spef \
  $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_TT) $(T21_LANE_LIB_FF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl lane_lag.tcl),$(T21_PNR)))
$(T21_REPORTS)/lane_lag_$(1).rpt: $(T21_REPORTS)/lane_lag_$(1).sum
	LAG_CORNER=$(shell echo $(1) | tr a-z A-Z) LANE_LIB_TT=$(T21_LANE_LIB_TT) $(T21_PNR) $(T21_FLOW)/lane_lag.tcl \
	  > $(T21_LOGS)/lane_lag_$(1).log 2>&1 || { tail -20 $(T21_LOGS)/lane_lag_$(1).log; exit 1; }
	@grep '^LAG' $(T21_LOGS)/lane_lag_$(1).log
endef
$(foreach corner,$(T21_LAG_CORNERS),$(eval $(call t21_lag_rule,$(corner))))

.PHONY: top-lane-lag-2.1
top-lane-lag-2.1: $(foreach corner,$(T21_LAG_CORNERS),$(T21_REPORTS)/lane_lag_$(corner).rpt)

# FLOORPLAN TRIALS
# A trial is judged on its global routes: congestion from the router's own
# lines, setup at SS and hold at SS and FF in both modes, and the nb_data
# arrival and the divided clocks' lag at every lane pin on the trial's own
# clock tree.
define t21_trial_clock_rule
$(eval $(call stamp_rule,$(T21_REPORTS)/4_groute_$(1)_$(2).sum,$(T21_PNR_DIR)/4_groute.odb \
  $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_TT) $(T21_LANE_LIB_FF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl lane_tree.tcl $(1).tcl),$(T21_PNR)))
$(T21_REPORTS)/4_groute_$(1)_$(2).rpt: $(T21_REPORTS)/4_groute_$(1)_$(2).sum
	NB_STAGE=4_groute LAG_STAGE=4_groute NB_CORNER=$(shell echo $(2) | tr a-z A-Z) \
	  LAG_CORNER=$(shell echo $(2) | tr a-z A-Z) LANE_LIB_TT=$(T21_LANE_LIB_TT) $(T21_PNR) $(T21_FLOW)/$(1).tcl \
	  > $(T21_LOGS)/4_groute_$(1)_$(2).log 2>&1 || { tail -20 $(T21_LOGS)/4_groute_$(1)_$(2).log; exit 1; }
	@grep -E '^(NB|LAG)' $(T21_LOGS)/4_groute_$(1)_$(2).log
endef
$(foreach corner,$(T21_NB_CORNERS),$(eval $(call t21_trial_clock_rule,nb_arrival,$(corner))))
$(foreach corner,$(T21_LAG_CORNERS),$(eval $(call t21_trial_clock_rule,lane_lag,$(corner))))

.PHONY: top-trial-2.1
top-trial-2.1: top-place-trial-2.1 top-groute-trial-2.1 \
  $(foreach corner,$(T21_NB_CORNERS),$(T21_REPORTS)/4_groute_nb_arrival_$(corner).rpt) \
  $(foreach corner,$(T21_LAG_CORNERS),$(T21_REPORTS)/4_groute_lane_lag_$(corner).rpt)
	@grep -h -A12 'GRT-0096' $(T21_LOGS)/4_groute.log | grep -h -E '^Total|GRT-9011' | tail -2
	@grep -h -E '^GROUTE' $(T21_LOGS)/4_groute.log

# HOLD CELLS BY CLASS
# The hold cells of the final top by the class of the endpoints that they
# feed, each class with the cells that its paths need and its floor, and the
# 2.0 top's counts beside, read from its final database.
T21_HOLD_20_DB := $(T20_PNR_DIR)/5_final.odb

$(eval $(call stamp_rule,$(T21_REPORTS)/hold_classes.sum,$(T21_PNR_DIR)/5_final.odb $(T21_PNR_DIR)/5_final.spef \
  $(T21_HOLD_20_DB) $(T21_SDC_FUNC) $(T21_SDC_SHIFT) $(T21_LANE_LIB) $(T21_LANE_LIB_FF) \
  $(addprefix $(T21_FLOW)/,libraries.tcl hold_classes.tcl),$(T21_PNR)))
$(T21_REPORTS)/hold_classes.rpt: $(T21_REPORTS)/hold_classes.sum
	HOLD_DB=$(T21_HOLD_20_DB) HOLD_REPORT=$(T21_REPORTS)/hold_classes_2_0.rpt $(T21_PNR) $(T21_FLOW)/hold_classes.tcl \
	  > $(T21_LOGS)/hold_classes_2_0.log 2>&1 || { tail -20 $(T21_LOGS)/hold_classes_2_0.log; exit 1; }
	HOLD_DB=$(T21_PNR_DIR)/5_final.odb HOLD_SPEF=$(T21_PNR_DIR)/5_final.spef HOLD_REPORT=$@.new $(T21_PNR) \
	  $(T21_FLOW)/hold_classes.tcl \
	  > $(T21_LOGS)/hold_classes.log 2>&1 || { tail -20 $(T21_LOGS)/hold_classes.log; exit 1; }
	{ echo "2.1 top, then 2.0 top"; cat $@.new; echo; cat $(T21_REPORTS)/hold_classes_2_0.rpt; } > $@ && rm $@.new

.PHONY: top-hold-classes-2.1
top-hold-classes-2.1: $(T21_REPORTS)/hold_classes.rpt
	@cat $<

# OWN-CELL POWER BY CLASS
# From the power instance reports of a 2.1 and a 2.0 sign-off run.
T21_POWER_RUN ?= build/signoff/panaca_dfe_2_1
T21_POWER_RUN_20 ?= build/signoff/panaca_dfe_2_0

.PHONY: top-power-classes-2.1
top-power-classes-2.1:
	@mkdir -p $(T21_REPORTS)
	python3 $(T21_FLOW)/power_classes.py 2.0=$(T21_POWER_RUN_20)/power/instances.tsv \
	  2.1=$(T21_POWER_RUN)/power/instances.tsv > $(T21_REPORTS)/power_classes.rpt
	@cat $(T21_REPORTS)/power_classes.rpt

# The final layout, for the run records
.PHONY: top-picture-final-2.1
top-picture-final-2.1: $(T21_PNR_DIR)/5_final.odb
	$(MAKE) --no-print-directory top-picture-2.1 T21_PICTURE_STAGE=5_final

# EARLY SIGN-OFF
# Constraints and exceptions on the synthesized netlist, as for release 1.0,
# so that CI need not place the top.
.PHONY: early-top-2.1
early-top-2.1: $(T21_NETLIST)
	$(SIGNOFF) run signoff/panaca_dfe_2_1.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/panaca_dfe_2_1.early

.PHONY: top-clean-2.1
top-clean-2.1:
	rm -rf $(T21_PNR_DIR)

# CHANGES AGAINST 2.0
# changes.diff holds every change of the 2.1 top flow against the 2.0 one.
# The 2.0 copy of this file takes the 2.1 names of its variables and
# targets before the comparison, so that only changes of substance show.
# Dates are cut from the file lines, since a checkout sets them. The check
# fails when the committed diff no longer matches the scripts.
T21_DIFF_DIR := $(R21_DIR)/flow_diff

define t21_write_diff
rm -rf $(T21_DIFF_DIR) && mkdir -p $(T21_DIFF_DIR)/top_2_0 $(T21_DIFF_DIR)/top_2_1
cp flow/top_2_0/* $(T21_DIFF_DIR)/top_2_0/
cp $(filter-out %/changes.diff,$(wildcard $(T21_FLOW)/*)) $(T21_DIFF_DIR)/top_2_1/
sed -i -e 's/T20/T21/g; s/t20_/t21_/g; s/-2\.0\b/-2.1/g; s/top_2_0/top_2_1/g; s/panaca_dfe_2_0/panaca_dfe_2_1/g' \
  $(T21_DIFF_DIR)/top_2_0/top.mk
cd $(T21_DIFF_DIR) && { diff -ru top_2_0 top_2_1 > raw.diff; test $$? -le 1; } \
  && sed -E 's/^((---|\+\+\+) [^\t]*)\t.*$$/\1/' raw.diff > $(1)
endef

.PHONY: top-diff-2.1 top-diff-check-2.1
top-diff-2.1:
	$(call t21_write_diff,$(abspath $(T21_FLOW))/changes.diff)

top-diff-check-2.1:
	$(call t21_write_diff,changes.diff)
	@cmp -s $(T21_DIFF_DIR)/changes.diff $(T21_FLOW)/changes.diff \
	  || { echo "$(T21_FLOW)/changes.diff is stale: make top-diff-2.1"; exit 1; }
	@echo "$(T21_FLOW)/changes.diff matches the scripts"
