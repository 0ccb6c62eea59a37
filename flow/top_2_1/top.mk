# TOP OF RELEASE 2.0
# The 1.x top variables are exported for the 1.x scripts, so every command
# here names its own values in front of it.
T20_FLOW      := flow/top_2_0
T20_SYNTH_DIR := $(R20_DIR)/panaca_dfe/synth
T20_NETLIST   := $(T20_SYNTH_DIR)/panaca_dfe.v
T20_PNR_DIR   := $(R20_DIR)/panaca_dfe/pnr
T20_SDC_FUNC  := $(R20_SRC)/constraints/panaca_dfe.func.sdc
T20_SDC_SHIFT := $(R20_SRC)/constraints/panaca_dfe.shift.sdc
T20_LOGS      := $(T20_PNR_DIR)/logs
T20_REPORTS   := $(T20_PNR_DIR)/reports

# The 2.0 lane's views, which lane-views-2.0 writes
T20_LANE_DIR    ?= $(R20_DIR)/dfe_lane/pnr
T20_LANE_VIEW   ?= dfe_lane_2_0
T20_LANE_LEF    ?= $(T20_LANE_DIR)/$(T20_LANE_VIEW).lef
T20_LANE_LIB    ?= $(T20_LANE_DIR)/$(T20_LANE_VIEW).ss.lib
T20_LANE_LIB_FF ?= $(T20_LANE_DIR)/$(T20_LANE_VIEW).ff.lib

# Pinned, so that a rebuild repeats the layout exactly
T20_THREADS := 4

T20_LANE_SDC  := $(R20_SRC)/constraints/dfe_lane.func.sdc

T20_ENV := TOP_PNR_DIR=$(T20_PNR_DIR) TOP_NETLIST=$(T20_NETLIST) TOP_SDC_FUNC=$(T20_SDC_FUNC) \
  TOP_SDC_SHIFT=$(T20_SDC_SHIFT) LANE_LEF=$(T20_LANE_LEF) LANE_LIB=$(T20_LANE_LIB) \
  LANE_LIB_FF=$(T20_LANE_LIB_FF) LANE_SDC=$(T20_LANE_SDC) TOP_THREADS=$(T20_THREADS)
T20_PNR = $(T20_ENV) $(PNR)

# SYNTHESIS
$(eval $(call synth_copy_rule,$(T20_SYNTH_DIR),panaca_dfe,$(T20_SDC_FUNC), \
  $(LANE_SRAM_LIB) $(TOP_SRAM_LIB),dfe_lane,$(R20_SRC)/designs/panaca_dfe.json,$(R20_SRC)/applied))

.PHONY: synth-top-2.0
synth-top-2.0: $(T20_NETLIST)

# The constraints come from the patched copy, so they must exist before a
# stamp sums them.
$(T20_SDC_FUNC) $(T20_SDC_SHIFT) $(T20_LANE_SDC): $(R20_SRC)/applied

# CONTENT STAMPS
$(eval $(call stamp_rule,$(T20_PNR_DIR)/1_floorplan.sum,$(T20_NETLIST) $(T20_LANE_LEF) \
  $(addprefix $(T20_FLOW)/,libraries.tcl 1_floorplan.tcl grid.tcl scan_swap.tcl),$(T20_PNR)))
$(eval $(call stamp_rule,$(T20_PNR_DIR)/2_place.sum,$(T20_PNR_DIR)/1_floorplan.odb $(T20_SDC_FUNC) \
  $(T20_LANE_LIB) $(addprefix $(T20_FLOW)/,libraries.tcl 2_place.tcl scan_stitch.tcl),$(T20_PNR)))
$(eval $(call stamp_rule,$(T20_PNR_DIR)/3_cts.sum,$(T20_PNR_DIR)/2_place.odb $(T20_SDC_FUNC) $(T20_SDC_SHIFT) \
  $(T20_LANE_LIB) $(T20_LANE_LIB_FF) $(T20_LANE_SDC) $(addprefix $(T20_FLOW)/,libraries.tcl 3_cts.tcl clock_report.tcl \
  lane_tree.tcl vt_classes.tcl vt_swap.tcl),$(T20_PNR)))
$(eval $(call stamp_rule,$(T20_PNR_DIR)/4_groute.sum,$(T20_PNR_DIR)/3_cts.odb $(T20_SDC_FUNC) $(T20_SDC_SHIFT) \
  $(T20_LANE_LIB) $(T20_LANE_LIB_FF) $(addprefix $(T20_FLOW)/,libraries.tcl 4_groute.tcl clock_report.tcl \
  vt_classes.tcl vt_swap.tcl),$(T20_PNR)))
$(eval $(call stamp_rule,$(T20_PNR_DIR)/4_route.sum,$(T20_PNR_DIR)/4_groute.odb $(T20_SDC_FUNC) $(T20_SDC_SHIFT) \
  $(T20_LANE_LIB) $(T20_LANE_LIB_FF) $(addprefix $(T20_FLOW)/,libraries.tcl 4_route.tcl clock_report.tcl \
  vt_classes.tcl),$(T20_PNR)))
$(eval $(call stamp_rule,$(T20_PNR_DIR)/4_eco.sum,$(T20_PNR_DIR)/4_route.odb $(T20_PNR_DIR)/4_route.spef \
  $(T20_SDC_FUNC) $(T20_SDC_SHIFT) $(T20_LANE_LIB) $(T20_LANE_LIB_FF) \
  $(addprefix $(T20_FLOW)/,libraries.tcl 4_eco.tcl clock_report.tcl vt_classes.tcl),$(T20_PNR)))
$(eval $(call stamp_rule,$(T20_PNR_DIR)/5_final.sum,$(T20_PNR_DIR)/4_eco.odb $(T20_SDC_FUNC) $(T20_SDC_SHIFT) \
  $(T20_LANE_LIB) $(T20_LANE_LIB_FF) $(addprefix $(T20_FLOW)/,libraries.tcl 5_final.tcl clock_report.tcl \
  vt_classes.tcl),$(T20_PNR)))

# STAGES
.PHONY: top-floorplan-2.0 top-place-2.0 top-cts-2.0 top-groute-2.0 top-route-2.0 top-eco-2.0 top-final-2.0 \
  top-gds-2.0
top-floorplan-2.0: $(T20_PNR_DIR)/1_floorplan.odb
top-place-2.0: $(T20_PNR_DIR)/2_place.odb
top-cts-2.0: $(T20_PNR_DIR)/3_cts.odb
top-groute-2.0: $(T20_PNR_DIR)/4_groute.odb
top-route-2.0: $(T20_PNR_DIR)/4_route.odb
top-eco-2.0: $(T20_PNR_DIR)/4_eco.odb
top-final-2.0: $(T20_PNR_DIR)/5_final.odb
top-gds-2.0: $(T20_PNR_DIR)/5_final.gds

$(T20_PNR_DIR)/1_floorplan.odb: $(T20_PNR_DIR)/1_floorplan.sum
	@mkdir -p $(T20_LOGS)
	$(T20_PNR) $(T20_FLOW)/1_floorplan.tcl > $(T20_LOGS)/1_floorplan.log 2>&1 \
	  || { tail -20 $(T20_LOGS)/1_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(T20_LOGS)/1_floorplan.log

$(T20_PNR_DIR)/2_place.odb: $(T20_PNR_DIR)/2_place.sum
	@mkdir -p $(T20_LOGS)
	TOP_SDC=$(T20_SDC_FUNC) $(T20_PNR) $(T20_FLOW)/2_place.tcl > $(T20_LOGS)/2_place.log 2>&1 \
	  || { tail -20 $(T20_LOGS)/2_place.log; exit 1; }
	@grep -E '^(FENCE|PLACE|SCAN: [0-9]+ top)' $(T20_LOGS)/2_place.log

$(T20_PNR_DIR)/3_cts.odb: $(T20_PNR_DIR)/3_cts.sum
	@mkdir -p $(T20_LOGS)
	$(T20_PNR) $(T20_FLOW)/3_cts.tcl > $(T20_LOGS)/3_cts.log 2>&1 \
	  || { tail -20 $(T20_LOGS)/3_cts.log; exit 1; }
	@grep -E '^(LATENCY|CLOCK|SLACK)' $(T20_LOGS)/3_cts.log

$(T20_PNR_DIR)/4_groute.odb: $(T20_PNR_DIR)/4_groute.sum
	@mkdir -p $(T20_LOGS)
	$(T20_PNR) $(T20_FLOW)/4_groute.tcl > $(T20_LOGS)/4_groute.log 2>&1 \
	  || { tail -20 $(T20_LOGS)/4_groute.log; exit 1; }
	@grep -E '^(GROUTE|CLOCK|SLACK)' $(T20_LOGS)/4_groute.log

$(T20_PNR_DIR)/4_route.odb: $(T20_PNR_DIR)/4_route.sum
	@mkdir -p $(T20_LOGS)
	$(T20_PNR) $(T20_FLOW)/4_route.tcl > $(T20_LOGS)/4_route.log 2>&1 \
	  || { tail -20 $(T20_LOGS)/4_route.log; exit 1; }
	@grep -E '^(ROUTE|ECO|CLOCK|SLACK)' $(T20_LOGS)/4_route.log

# The ECO stage repairs what is left failing on the routed database and
# routes only the nets that it changes.
$(T20_PNR_DIR)/4_eco.odb: $(T20_PNR_DIR)/4_eco.sum
	@mkdir -p $(T20_LOGS)
	$(T20_PNR) $(T20_FLOW)/4_eco.tcl > $(T20_LOGS)/4_eco.log 2>&1 \
	  || { tail -20 $(T20_LOGS)/4_eco.log; exit 1; }
	@grep -E '^(ECO|VT|CLOCK|SLACK)' $(T20_LOGS)/4_eco.log

$(T20_PNR_DIR)/5_final.odb: $(T20_PNR_DIR)/5_final.sum
	@mkdir -p $(T20_LOGS)
	$(T20_PNR) $(T20_FLOW)/5_final.tcl > $(T20_LOGS)/5_final.log 2>&1 \
	  || { tail -20 $(T20_LOGS)/5_final.log; exit 1; }
	@grep -E '^(VT|CLOCK|SLACK)' $(T20_LOGS)/5_final.log

$(T20_PNR_DIR)/2_place.def: $(T20_PNR_DIR)/2_place.odb
$(T20_PNR_DIR)/4_groute.def: $(T20_PNR_DIR)/4_groute.odb
$(T20_PNR_DIR)/4_route.def $(T20_PNR_DIR)/4_route.spef: $(T20_PNR_DIR)/4_route.odb
$(T20_PNR_DIR)/4_eco.def $(T20_PNR_DIR)/4_eco.spef: $(T20_PNR_DIR)/4_eco.odb
$(T20_PNR_DIR)/5_final.def $(T20_PNR_DIR)/5_final.spef $(T20_PNR_DIR)/5_final.v: $(T20_PNR_DIR)/5_final.odb

# GDS
# The routed top with the cell layouts and the 2.0 lane's own. The SRAMs
# have no layout and stay empty. The merge script is the one of 1.x.
T20_LANE_GDS ?= $(T20_LANE_DIR)/5_final.gds
T20_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
T20_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(T20_LANE_LEF))

$(eval $(call stamp_rule,$(T20_PNR_DIR)/gds.sum,$(T20_PNR_DIR)/5_final.def $(T20_LANE_GDS) $(T20_LANE_LEF) \
  $(T20_CELL_GDS) flow/top/merge_gds.py,$(KLAYOUT)))
$(T20_PNR_DIR)/5_final.gds: $(T20_PNR_DIR)/gds.sum
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd design_def=$(T20_PNR_DIR)/5_final.def -rd top=panaca_dfe \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(T20_GDS_LEFS)" \
	  -rd gds="$(abspath $(T20_LANE_GDS)) $(T20_CELL_GDS)" -rd allow_empty='fakeregfile_128x64|fakeram_256x64' \
	  -rd out=$@ > $(T20_LOGS)/gds.log 2>&1 || { tail -20 $(T20_LOGS)/gds.log; exit 1; }
	@grep '^GDS' $(T20_LOGS)/gds.log

# SLVT SHARE AND NB_DATA
# The share of SLVT in each class of the final top, and a check that no
# cell on an nb_data or nb_valid path is SLVT. The failing case gives one
# such cell its SLVT twin and must fail.
$(eval $(call stamp_rule,$(T20_REPORTS)/vt_check.sum,$(T20_PNR_DIR)/5_final.odb $(T20_SDC_FUNC) \
  $(addprefix $(T20_FLOW)/,libraries.tcl vt_classes.tcl vt_check.tcl),$(T20_PNR)))
$(T20_REPORTS)/vt_check.txt: $(T20_REPORTS)/vt_check.sum
	VT_CHECK_DB=$(T20_PNR_DIR)/5_final.odb $(T20_PNR) $(T20_FLOW)/vt_check.tcl > $(T20_LOGS)/vt_check.log 2>&1 \
	  || { grep '^VT' $(T20_LOGS)/vt_check.log; tail -5 $(T20_LOGS)/vt_check.log; exit 1; }
	grep '^VT' $(T20_LOGS)/vt_check.log > $@

.PHONY: top-vt-check-2.0 top-vt-check-bad-2.0
top-vt-check-2.0: $(T20_REPORTS)/vt_check.txt
	@cat $<

top-vt-check-bad-2.0: $(T20_PNR_DIR)/5_final.odb
	@mkdir -p $(T20_LOGS)
	@if VT_CHECK_DB=$(T20_PNR_DIR)/5_final.odb VT_CHECK_SPOIL=1 $(T20_PNR) $(T20_FLOW)/vt_check.tcl \
	  > $(T20_LOGS)/vt_check_bad.log 2>&1; then \
	  echo "the SLVT check passed a top with an SLVT cell on an nb_data path"; exit 1; fi
	@grep -E '^VT CHECK( FAIL|:)' $(T20_LOGS)/vt_check_bad.log

# TRIAL REPORTS
# A session for each corner and stage: setup is judged at SS, hold at FF.
# The placement is timed with ideal clocks, later stages with their tree,
# and the routed stage with its extracted wires.
T20_TRIAL_STAGES := 2_place 3_cts 4_groute 4_route
T20_TRIAL_CORNERS := ss ff

define t20_trial_rule
$(eval $(call stamp_rule,$(T20_REPORTS)/$(1)_trial_$(2).sum,$(T20_PNR_DIR)/$(1).odb \
  $(if $(filter 4_route,$(1)),$(T20_PNR_DIR)/4_route.spef) $(T20_SDC_FUNC) $(T20_SDC_SHIFT) \
  $(T20_LANE_LIB) $(T20_LANE_LIB_FF) $(addprefix $(T20_FLOW)/,libraries.tcl trial_report.tcl),$(T20_PNR)))
$(T20_REPORTS)/$(1)_trial_$(2).rpt: $(T20_REPORTS)/$(1)_trial_$(2).sum
	@mkdir -p $(T20_LOGS)
	TRIAL_STAGE=$(1) TRIAL_CORNER=$(2) $(T20_PNR) $(T20_FLOW)/trial_report.tcl > $(T20_LOGS)/$(1)_trial_$(2).log 2>&1 \
	  || { tail -20 $(T20_LOGS)/$(1)_trial_$(2).log; exit 1; }
	@grep '^TRIAL' $(T20_LOGS)/$(1)_trial_$(2).log
endef
$(foreach stage,$(T20_TRIAL_STAGES),$(foreach corner,$(T20_TRIAL_CORNERS),$(eval $(call t20_trial_rule,$(stage),$(corner)))))

.PHONY: top-place-trial-2.0 top-cts-trial-2.0 top-groute-trial-2.0 top-route-trial-2.0
top-place-trial-2.0: $(foreach corner,$(T20_TRIAL_CORNERS),$(T20_REPORTS)/2_place_trial_$(corner).rpt)
top-cts-trial-2.0: $(foreach corner,$(T20_TRIAL_CORNERS),$(T20_REPORTS)/3_cts_trial_$(corner).rpt)
top-groute-trial-2.0: $(foreach corner,$(T20_TRIAL_CORNERS),$(T20_REPORTS)/4_groute_trial_$(corner).rpt)
top-route-trial-2.0: $(foreach corner,$(T20_TRIAL_CORNERS),$(T20_REPORTS)/4_route_trial_$(corner).rpt)

# PICTURE
# The placement, or the latest stage given by T20_PICTURE_STAGE.
T20_PICTURE_STAGE ?= 2_place
T20_PICTURE ?= $(T20_PNR_DIR)/$(T20_PICTURE_STAGE).png

.PHONY: top-picture-2.0
top-picture-2.0: $(T20_PNR_DIR)/$(T20_PICTURE_STAGE).def
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(T20_PICTURE)) LANE_LEF=$(T20_LANE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash $(T20_FLOW)/picture.tcl \
	  > $(T20_LOGS)/picture.log 2>&1 || { tail -20 $(T20_LOGS)/picture.log; exit 1; }
	@test -s $(T20_PICTURE) || { grep -i image $(T20_LOGS)/picture.log; exit 1; }

# LEAST NB_DATA ARRIVAL
# The earliest nb_data and nb_valid arrival at each lane against the lane's
# mean clk_smp register arrival, at SS and FF in both modes, for the lanes'
# -min input delay on those pins.
define t20_nb_rule
$(eval $(call stamp_rule,$(T20_REPORTS)/nb_arrival_$(1).sum,$(T20_PNR_DIR)/5_final.odb $(T20_PNR_DIR)/5_final.spef \
  $(T20_SDC_FUNC) $(T20_SDC_SHIFT) $(T20_LANE_LIB) $(T20_LANE_LIB_FF) \
  $(addprefix $(T20_FLOW)/,libraries.tcl lane_tree.tcl nb_arrival.tcl),$(T20_PNR)))
$(T20_REPORTS)/nb_arrival_$(1).rpt: $(T20_REPORTS)/nb_arrival_$(1).sum
	NB_CORNER=$(shell echo $(1) | tr a-z A-Z) $(T20_PNR) $(T20_FLOW)/nb_arrival.tcl > $(T20_LOGS)/nb_arrival_$(1).log 2>&1 \
	  || { tail -20 $(T20_LOGS)/nb_arrival_$(1).log; exit 1; }
	@grep '^NB' $(T20_LOGS)/nb_arrival_$(1).log
endef
$(foreach corner,$(T20_TRIAL_CORNERS),$(eval $(call t20_nb_rule,$(corner))))

.PHONY: top-nb-arrival-2.0
top-nb-arrival-2.0: $(foreach corner,$(T20_TRIAL_CORNERS),$(T20_REPORTS)/nb_arrival_$(corner).rpt)

# LAG OF THE DIVIDED CLOCKS
# clk_h and clk_q at every lane pin after clk_smp, at SS, TT and FF in both
# modes, for the window that the lane's constraints give them.
T20_LANE_LIB_TT ?= $(T20_LANE_DIR)/$(T20_LANE_VIEW).tt.lib
T20_LAG_CORNERS := ss tt ff

define t20_lag_rule
$(eval $(call stamp_rule,$(T20_REPORTS)/lane_lag_$(1).sum,$(T20_PNR_DIR)/5_final.odb $(T20_PNR_DIR)/5_final.spef \
  $(T20_SDC_FUNC) $(T20_SDC_SHIFT) $(T20_LANE_LIB) $(T20_LANE_LIB_TT) $(T20_LANE_LIB_FF) \
  $(addprefix $(T20_FLOW)/,libraries.tcl lane_lag.tcl),$(T20_PNR)))
$(T20_REPORTS)/lane_lag_$(1).rpt: $(T20_REPORTS)/lane_lag_$(1).sum
	LAG_CORNER=$(shell echo $(1) | tr a-z A-Z) LANE_LIB_TT=$(T20_LANE_LIB_TT) $(T20_PNR) $(T20_FLOW)/lane_lag.tcl \
	  > $(T20_LOGS)/lane_lag_$(1).log 2>&1 || { tail -20 $(T20_LOGS)/lane_lag_$(1).log; exit 1; }
	@grep '^LAG' $(T20_LOGS)/lane_lag_$(1).log
endef
$(foreach corner,$(T20_LAG_CORNERS),$(eval $(call t20_lag_rule,$(corner))))

.PHONY: top-lane-lag-2.0
top-lane-lag-2.0: $(foreach corner,$(T20_LAG_CORNERS),$(T20_REPORTS)/lane_lag_$(corner).rpt)

# The final layout, for the run records
.PHONY: top-picture-final-2.0
top-picture-final-2.0: $(T20_PNR_DIR)/5_final.odb
	$(MAKE) --no-print-directory top-picture-2.0 T20_PICTURE_STAGE=5_final

# EARLY SIGN-OFF
# Constraints and exceptions on the synthesized netlist, as for release 1.0,
# so that CI need not place the top.
.PHONY: early-top-2.0
early-top-2.0: $(T20_NETLIST)
	$(SIGNOFF) run signoff/panaca_dfe_2_0.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/panaca_dfe_2_0.early

.PHONY: top-clean-2.0
top-clean-2.0:
	rm -rf $(T20_PNR_DIR)
