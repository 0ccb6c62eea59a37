# TOP OF RELEASE 2.2
# The 2.1 top layout, run by the 2.1 scripts on the 2.2 top netlist and the
# 2.2 lane's views, in build/r2_2/panaca_dfe. Nothing here writes into the
# folders of an earlier release.
R22_DIR ?= build/r2_2
R22_SRC ?= $(R22_DIR)/src
T22_FLOW := flow/top_2_1

# INPUTS
# T22_INPUTS = 2.0 takes the 2.0 sources and lane views instead, with which
# the flow must give the 2.1 top again.
T22_INPUTS ?= 2.2
ifeq ($(T22_INPUTS),2.0)
T22_SRC          := $(R20_SRC)
T22_SRC_TARGET   := src-2.0
T22_LANE_DIR     ?= $(R20_DIR)/dfe_lane/pnr
T22_LANE_VIEW    ?= dfe_lane_2_0
T22_LANE_TARGET  := lane-views-2.0
T22_BENCH_TARGET := bench-2.0
T22_BENCH_DIR    := $(R20_DIR)/bench
else
T22_SRC          := $(R22_SRC)
T22_SRC_TARGET   := src-2.2
T22_LANE_DIR     ?= $(R22_DIR)/dfe_lane/pnr
T22_LANE_VIEW    ?= dfe_lane_2_2
T22_LANE_TARGET  := lane-views-2.2
T22_BENCH_TARGET := bench-2.2
T22_BENCH_DIR    := $(R22_DIR)/bench
endif

T22_SYNTH_DIR := $(R22_DIR)/panaca_dfe/synth
T22_NETLIST   := $(T22_SYNTH_DIR)/panaca_dfe.v
T22_PNR_DIR   := $(R22_DIR)/panaca_dfe/pnr
T22_SDC_FUNC  := $(T22_SRC)/constraints/panaca_dfe.func.sdc
T22_SDC_SHIFT := $(T22_SRC)/constraints/panaca_dfe.shift.sdc
T22_LANE_SDC  := $(T22_SRC)/constraints/dfe_lane.func.sdc
T22_LOGS      := $(T22_PNR_DIR)/logs
T22_REPORTS   := $(T22_PNR_DIR)/reports

T22_LANE_LEF    := $(T22_LANE_DIR)/$(T22_LANE_VIEW).lef
T22_LANE_LIB    := $(T22_LANE_DIR)/$(T22_LANE_VIEW).ss.lib
T22_LANE_LIB_TT := $(T22_LANE_DIR)/$(T22_LANE_VIEW).tt.lib
T22_LANE_LIB_FF := $(T22_LANE_DIR)/$(T22_LANE_VIEW).ff.lib
T22_LANE_GDS    := $(T22_LANE_DIR)/5_final.gds

# Pinned, so that a rebuild repeats the layout exactly
T22_THREADS := 4

T22_ENV := TOP_PNR_DIR=$(T22_PNR_DIR) TOP_NETLIST=$(T22_NETLIST) TOP_SDC_FUNC=$(T22_SDC_FUNC) \
  TOP_SDC_SHIFT=$(T22_SDC_SHIFT) LANE_LEF=$(T22_LANE_LEF) LANE_LIB=$(T22_LANE_LIB) \
  LANE_LIB_FF=$(T22_LANE_LIB_FF) LANE_SDC=$(T22_LANE_SDC) TOP_THREADS=$(T22_THREADS)
T22_PNR = $(T22_ENV) $(PNR)

# SYNTHESIS
# The 2.2 top at the 2.0 clocks, whose constraints the copy keeps.
$(eval $(call synth_copy_rule,$(T22_SYNTH_DIR),panaca_dfe,$(T22_SDC_FUNC), \
  $(LANE_SRAM_LIB) $(TOP_SRAM_LIB),dfe_lane,$(T22_SRC)/designs/panaca_dfe.json,$(T22_SRC)/applied))

.PHONY: synth-top-2.2
synth-top-2.2: $(T22_NETLIST)

$(T22_SDC_FUNC) $(T22_SDC_SHIFT) $(T22_LANE_SDC): $(T22_SRC)/applied

# CONTENT STAMPS
$(eval $(call stamp_rule,$(T22_PNR_DIR)/1_floorplan.sum,$(T22_NETLIST) $(T22_LANE_LEF) \
  $(addprefix $(T22_FLOW)/,libraries.tcl 1_floorplan.tcl grid.tcl scan_swap.tcl),$(T22_PNR)))
$(eval $(call stamp_rule,$(T22_PNR_DIR)/2_place.sum,$(T22_PNR_DIR)/1_floorplan.odb $(T22_SDC_FUNC) \
  $(T22_LANE_LIB) $(addprefix $(T22_FLOW)/,libraries.tcl 2_place.tcl scan_stitch.tcl),$(T22_PNR)))
$(eval $(call stamp_rule,$(T22_PNR_DIR)/3_cts.sum,$(T22_PNR_DIR)/2_place.odb $(T22_SDC_FUNC) $(T22_SDC_SHIFT) \
  $(T22_LANE_LIB) $(T22_LANE_LIB_FF) $(T22_LANE_SDC) $(addprefix $(T22_FLOW)/,libraries.tcl 3_cts.tcl clock_report.tcl \
  lane_tree.tcl vt_classes.tcl),$(T22_PNR)))
$(eval $(call stamp_rule,$(T22_PNR_DIR)/4_groute.sum,$(T22_PNR_DIR)/3_cts.odb $(T22_SDC_FUNC) $(T22_SDC_SHIFT) \
  $(T22_LANE_LIB) $(T22_LANE_LIB_FF) $(addprefix $(T22_FLOW)/,libraries.tcl 4_groute.tcl clock_report.tcl \
  vt_classes.tcl),$(T22_PNR)))
$(eval $(call stamp_rule,$(T22_PNR_DIR)/4_route.sum,$(T22_PNR_DIR)/4_groute.odb $(T22_SDC_FUNC) $(T22_SDC_SHIFT) \
  $(T22_LANE_LIB) $(T22_LANE_LIB_FF) $(addprefix $(T22_FLOW)/,libraries.tcl 4_route.tcl clock_report.tcl \
  vt_classes.tcl),$(T22_PNR)))
$(eval $(call stamp_rule,$(T22_PNR_DIR)/4_eco.sum,$(T22_PNR_DIR)/4_route.odb $(T22_PNR_DIR)/4_route.spef \
  $(T22_SDC_FUNC) $(T22_SDC_SHIFT) $(T22_LANE_LIB) $(T22_LANE_LIB_FF) \
  $(addprefix $(T22_FLOW)/,libraries.tcl 4_eco.tcl clock_report.tcl vt_classes.tcl),$(T22_PNR)))
$(eval $(call stamp_rule,$(T22_PNR_DIR)/5_final.sum,$(T22_PNR_DIR)/4_eco.odb $(T22_SDC_FUNC) $(T22_SDC_SHIFT) \
  $(T22_LANE_LIB) $(T22_LANE_LIB_FF) $(addprefix $(T22_FLOW)/,libraries.tcl 5_final.tcl clock_report.tcl \
  vt_classes.tcl),$(T22_PNR)))

# STAGES
.PHONY: top-floorplan-2.2 top-place-2.2 top-cts-2.2 top-groute-2.2 top-route-2.2 top-eco-2.2 top-final-2.2 \
  top-gds-2.2
top-floorplan-2.2: $(T22_PNR_DIR)/1_floorplan.odb
top-place-2.2: $(T22_PNR_DIR)/2_place.odb
top-cts-2.2: $(T22_PNR_DIR)/3_cts.odb
top-groute-2.2: $(T22_PNR_DIR)/4_groute.odb
top-route-2.2: $(T22_PNR_DIR)/4_route.odb
top-eco-2.2: $(T22_PNR_DIR)/4_eco.odb
top-final-2.2: $(T22_PNR_DIR)/5_final.odb
top-gds-2.2: $(T22_PNR_DIR)/5_final.gds

$(T22_PNR_DIR)/1_floorplan.odb: $(T22_PNR_DIR)/1_floorplan.sum
	@mkdir -p $(T22_LOGS)
	$(T22_PNR) $(T22_FLOW)/1_floorplan.tcl > $(T22_LOGS)/1_floorplan.log 2>&1 \
	  || { tail -20 $(T22_LOGS)/1_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(T22_LOGS)/1_floorplan.log

$(T22_PNR_DIR)/2_place.odb: $(T22_PNR_DIR)/2_place.sum
	@mkdir -p $(T22_LOGS)
	TOP_SDC=$(T22_SDC_FUNC) $(T22_PNR) $(T22_FLOW)/2_place.tcl > $(T22_LOGS)/2_place.log 2>&1 \
	  || { tail -20 $(T22_LOGS)/2_place.log; exit 1; }
	@grep -E '^(FENCE|PLACE|SCAN: [0-9]+ top)' $(T22_LOGS)/2_place.log

$(T22_PNR_DIR)/3_cts.odb: $(T22_PNR_DIR)/3_cts.sum
	@mkdir -p $(T22_LOGS)
	$(T22_PNR) $(T22_FLOW)/3_cts.tcl > $(T22_LOGS)/3_cts.log 2>&1 \
	  || { tail -20 $(T22_LOGS)/3_cts.log; exit 1; }
	@grep -E '^(LATENCY|CLOCK|SLACK)' $(T22_LOGS)/3_cts.log

$(T22_PNR_DIR)/4_groute.odb: $(T22_PNR_DIR)/4_groute.sum
	@mkdir -p $(T22_LOGS)
	$(T22_PNR) $(T22_FLOW)/4_groute.tcl > $(T22_LOGS)/4_groute.log 2>&1 \
	  || { tail -20 $(T22_LOGS)/4_groute.log; exit 1; }
	@grep -E '^(GROUTE|CLOCK|SLACK)' $(T22_LOGS)/4_groute.log

$(T22_PNR_DIR)/4_route.odb: $(T22_PNR_DIR)/4_route.sum
	@mkdir -p $(T22_LOGS)
	$(T22_PNR) $(T22_FLOW)/4_route.tcl > $(T22_LOGS)/4_route.log 2>&1 \
	  || { tail -20 $(T22_LOGS)/4_route.log; exit 1; }
	@grep -E '^(ROUTE|ECO|CLOCK|SLACK)' $(T22_LOGS)/4_route.log

$(T22_PNR_DIR)/4_eco.odb: $(T22_PNR_DIR)/4_eco.sum
	@mkdir -p $(T22_LOGS)
	$(T22_PNR) $(T22_FLOW)/4_eco.tcl > $(T22_LOGS)/4_eco.log 2>&1 \
	  || { tail -20 $(T22_LOGS)/4_eco.log; exit 1; }
	@grep -E '^(ECO|VT|CLOCK|SLACK)' $(T22_LOGS)/4_eco.log

$(T22_PNR_DIR)/5_final.odb: $(T22_PNR_DIR)/5_final.sum
	@mkdir -p $(T22_LOGS)
	$(T22_PNR) $(T22_FLOW)/5_final.tcl > $(T22_LOGS)/5_final.log 2>&1 \
	  || { tail -20 $(T22_LOGS)/5_final.log; exit 1; }
	@grep -E '^(VT|CLOCK|SLACK)' $(T22_LOGS)/5_final.log

$(T22_PNR_DIR)/2_place.def: $(T22_PNR_DIR)/2_place.odb
$(T22_PNR_DIR)/4_groute.def: $(T22_PNR_DIR)/4_groute.odb
$(T22_PNR_DIR)/4_route.def $(T22_PNR_DIR)/4_route.spef: $(T22_PNR_DIR)/4_route.odb
$(T22_PNR_DIR)/4_eco.def $(T22_PNR_DIR)/4_eco.spef: $(T22_PNR_DIR)/4_eco.odb
$(T22_PNR_DIR)/5_final.def $(T22_PNR_DIR)/5_final.spef $(T22_PNR_DIR)/5_final.v: $(T22_PNR_DIR)/5_final.odb

# GDS
# The SRAMs have no layout and stay empty.
T22_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
T22_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(T22_LANE_LEF))

$(eval $(call stamp_rule,$(T22_PNR_DIR)/gds.sum,$(T22_PNR_DIR)/5_final.def $(T22_LANE_GDS) $(T22_LANE_LEF) \
  $(T22_CELL_GDS) flow/top/merge_gds.py,$(KLAYOUT)))
$(T22_PNR_DIR)/5_final.gds: $(T22_PNR_DIR)/gds.sum
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd design_def=$(T22_PNR_DIR)/5_final.def -rd top=panaca_dfe \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(T22_GDS_LEFS)" \
	  -rd gds="$(abspath $(T22_LANE_GDS)) $(T22_CELL_GDS)" -rd allow_empty='fakeregfile_128x64|fakeram_256x64' \
	  -rd out=$@ > $(T22_LOGS)/gds.log 2>&1 || { tail -20 $(T22_LOGS)/gds.log; exit 1; }
	@grep '^GDS' $(T22_LOGS)/gds.log

# SLVT SHARE AND NB_DATA
# The failing case gives one nb_data cell its SLVT twin and must fail.
$(eval $(call stamp_rule,$(T22_REPORTS)/vt_check.sum,$(T22_PNR_DIR)/5_final.odb $(T22_SDC_FUNC) \
  $(addprefix $(T22_FLOW)/,libraries.tcl vt_classes.tcl vt_check.tcl),$(T22_PNR)))
$(T22_REPORTS)/vt_check.txt: $(T22_REPORTS)/vt_check.sum
	VT_CHECK_DB=$(T22_PNR_DIR)/5_final.odb $(T22_PNR) $(T22_FLOW)/vt_check.tcl > $(T22_LOGS)/vt_check.log 2>&1 \
	  || { grep '^VT' $(T22_LOGS)/vt_check.log; tail -5 $(T22_LOGS)/vt_check.log; exit 1; }
	grep '^VT' $(T22_LOGS)/vt_check.log > $@

.PHONY: top-vt-check-2.2 top-vt-check-bad-2.2
top-vt-check-2.2: $(T22_REPORTS)/vt_check.txt
	@cat $<

top-vt-check-bad-2.2: $(T22_PNR_DIR)/5_final.odb
	@mkdir -p $(T22_LOGS)
	@if VT_CHECK_DB=$(T22_PNR_DIR)/5_final.odb VT_CHECK_SPOIL=1 $(T22_PNR) $(T22_FLOW)/vt_check.tcl \
	  > $(T22_LOGS)/vt_check_bad.log 2>&1; then \
	  echo "the SLVT check passed a top with an SLVT cell on an nb_data path"; exit 1; fi
	@grep -E '^VT CHECK( FAIL|:)' $(T22_LOGS)/vt_check_bad.log

# TRIAL REPORTS
# Setup at SS and hold at FF, with ideal clocks at placement, the tree
# after it and extracted wires once routed.
T22_TRIAL_STAGES := 2_place 3_cts 4_groute 4_route
T22_TRIAL_CORNERS := ss ff

define t22_trial_rule
$(eval $(call stamp_rule,$(T22_REPORTS)/$(1)_trial_$(2).sum,$(T22_PNR_DIR)/$(1).odb \
  $(if $(filter 4_route,$(1)),$(T22_PNR_DIR)/4_route.spef) $(T22_SDC_FUNC) $(T22_SDC_SHIFT) \
  $(T22_LANE_LIB) $(T22_LANE_LIB_FF) $(addprefix $(T22_FLOW)/,libraries.tcl trial_report.tcl),$(T22_PNR)))
$(T22_REPORTS)/$(1)_trial_$(2).rpt: $(T22_REPORTS)/$(1)_trial_$(2).sum
	@mkdir -p $(T22_LOGS)
	TRIAL_STAGE=$(1) TRIAL_CORNER=$(2) $(T22_PNR) $(T22_FLOW)/trial_report.tcl > $(T22_LOGS)/$(1)_trial_$(2).log 2>&1 \
	  || { tail -20 $(T22_LOGS)/$(1)_trial_$(2).log; exit 1; }
	@grep '^TRIAL' $(T22_LOGS)/$(1)_trial_$(2).log
endef
$(foreach stage,$(T22_TRIAL_STAGES),$(foreach corner,$(T22_TRIAL_CORNERS),$(eval $(call t22_trial_rule,$(stage),$(corner)))))

.PHONY: top-place-trial-2.2 top-cts-trial-2.2 top-groute-trial-2.2 top-route-trial-2.2
top-place-trial-2.2: $(foreach corner,$(T22_TRIAL_CORNERS),$(T22_REPORTS)/2_place_trial_$(corner).rpt)
top-cts-trial-2.2: $(foreach corner,$(T22_TRIAL_CORNERS),$(T22_REPORTS)/3_cts_trial_$(corner).rpt)
top-groute-trial-2.2: $(foreach corner,$(T22_TRIAL_CORNERS),$(T22_REPORTS)/4_groute_trial_$(corner).rpt)
top-route-trial-2.2: $(foreach corner,$(T22_TRIAL_CORNERS),$(T22_REPORTS)/4_route_trial_$(corner).rpt)

# PICTURES
# The placement, or the stage given by T22_PICTURE_STAGE.
T22_PICTURE_STAGE ?= 2_place
T22_PICTURE ?= $(T22_PNR_DIR)/$(T22_PICTURE_STAGE).png

.PHONY: top-picture-2.2 top-picture-final-2.2
top-picture-2.2: $(T22_PNR_DIR)/$(T22_PICTURE_STAGE).def
	@mkdir -p $(T22_LOGS)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(T22_PICTURE)) LANE_LEF=$(T22_LANE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash $(T22_FLOW)/picture.tcl \
	  > $(T22_LOGS)/picture.log 2>&1 || { tail -20 $(T22_LOGS)/picture.log; exit 1; }
	@test -s $(T22_PICTURE) || { grep -i image $(T22_LOGS)/picture.log; exit 1; }

top-picture-final-2.2: $(T22_PNR_DIR)/5_final.odb
	$(MAKE) --no-print-directory top-picture-2.2 T22_PICTURE_STAGE=5_final

# LEAST NB_DATA ARRIVAL
# At SS, TT and FF in both modes, against the lane's mean clk_smp register
# arrival, for the lanes' -min input delay on nb_data and nb_valid.
T22_NB_CORNERS := ss tt ff

define t22_nb_rule
$(eval $(call stamp_rule,$(T22_REPORTS)/nb_arrival_$(1).sum,$(T22_PNR_DIR)/5_final.odb $(T22_PNR_DIR)/5_final.spef \
  $(T22_SDC_FUNC) $(T22_SDC_SHIFT) $(T22_LANE_LIB) $(T22_LANE_LIB_TT) $(T22_LANE_LIB_FF) \
  $(addprefix $(T22_FLOW)/,libraries.tcl lane_tree.tcl nb_arrival.tcl),$(T22_PNR)))
$(T22_REPORTS)/nb_arrival_$(1).rpt: $(T22_REPORTS)/nb_arrival_$(1).sum
	NB_CORNER=$(shell echo $(1) | tr a-z A-Z) LANE_LIB_TT=$(T22_LANE_LIB_TT) $(T22_PNR) $(T22_FLOW)/nb_arrival.tcl \
	  > $(T22_LOGS)/nb_arrival_$(1).log 2>&1 || { tail -20 $(T22_LOGS)/nb_arrival_$(1).log; exit 1; }
	@grep '^NB' $(T22_LOGS)/nb_arrival_$(1).log
endef
$(foreach corner,$(T22_NB_CORNERS),$(eval $(call t22_nb_rule,$(corner))))

.PHONY: top-nb-arrival-2.2
top-nb-arrival-2.2: $(foreach corner,$(T22_NB_CORNERS),$(T22_REPORTS)/nb_arrival_$(corner).rpt)

# LAG OF THE DIVIDED CLOCKS
# clk_h and clk_q at every lane pin after clk_smp, at SS, TT and FF in both
# modes, against the window of the lane's constraints.
T22_LAG_CORNERS := ss tt ff

define t22_lag_rule
$(eval $(call stamp_rule,$(T22_REPORTS)/lane_lag_$(1).sum,$(T22_PNR_DIR)/5_final.odb $(T22_PNR_DIR)/5_final.spef \
  $(T22_SDC_FUNC) $(T22_SDC_SHIFT) $(T22_LANE_LIB) $(T22_LANE_LIB_TT) $(T22_LANE_LIB_FF) \
  $(addprefix $(T22_FLOW)/,libraries.tcl lane_lag.tcl),$(T22_PNR)))
$(T22_REPORTS)/lane_lag_$(1).rpt: $(T22_REPORTS)/lane_lag_$(1).sum
	LAG_CORNER=$(shell echo $(1) | tr a-z A-Z) LANE_LIB_TT=$(T22_LANE_LIB_TT) $(T22_PNR) $(T22_FLOW)/lane_lag.tcl \
	  > $(T22_LOGS)/lane_lag_$(1).log 2>&1 || { tail -20 $(T22_LOGS)/lane_lag_$(1).log; exit 1; }
	@grep '^LAG' $(T22_LOGS)/lane_lag_$(1).log
endef
$(foreach corner,$(T22_LAG_CORNERS),$(eval $(call t22_lag_rule,$(corner))))

.PHONY: top-lane-lag-2.2
top-lane-lag-2.2: $(foreach corner,$(T22_LAG_CORNERS),$(T22_REPORTS)/lane_lag_$(corner).rpt)

# HOLD CELLS BY CLASS
# The final 2.2 top's hold cells by endpoint class, with need and floor,
# and the counts of the final 2.1 top beside.
T22_HOLD_21_DB := $(T21_PNR_DIR)/5_final.odb

$(eval $(call stamp_rule,$(T22_REPORTS)/hold_classes.sum,$(T22_PNR_DIR)/5_final.odb $(T22_PNR_DIR)/5_final.spef \
  $(T22_HOLD_21_DB) $(T22_SDC_FUNC) $(T22_SDC_SHIFT) $(T22_LANE_LIB) $(T22_LANE_LIB_FF) \
  $(addprefix $(T22_FLOW)/,libraries.tcl hold_classes.tcl),$(T22_PNR)))
$(T22_REPORTS)/hold_classes.rpt: $(T22_REPORTS)/hold_classes.sum
	HOLD_DB=$(T22_HOLD_21_DB) HOLD_REPORT=$(T22_REPORTS)/hold_classes_2_1.rpt $(T22_PNR) $(T22_FLOW)/hold_classes.tcl \
	  > $(T22_LOGS)/hold_classes_2_1.log 2>&1 || { tail -20 $(T22_LOGS)/hold_classes_2_1.log; exit 1; }
	HOLD_DB=$(T22_PNR_DIR)/5_final.odb HOLD_SPEF=$(T22_PNR_DIR)/5_final.spef HOLD_REPORT=$@.new $(T22_PNR) \
	  $(T22_FLOW)/hold_classes.tcl \
	  > $(T22_LOGS)/hold_classes.log 2>&1 || { tail -20 $(T22_LOGS)/hold_classes.log; exit 1; }
	{ echo "2.2 top, then 2.1 top"; cat $@.new; echo; cat $(T22_REPORTS)/hold_classes_2_1.rpt; } > $@ && rm $@.new

.PHONY: top-hold-classes-2.2
top-hold-classes-2.2: $(T22_REPORTS)/hold_classes.rpt
	@cat $<

.PHONY: top-clean-2.2
top-clean-2.2:
	rm -rf $(T22_PNR_DIR)
