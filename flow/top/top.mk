# TOP LAYOUT
# Each stage depends on a stamp of its inputs' checksums, so it reruns when
# their content changes and not on a date alone.
TOP_FLOW      := flow/top
TOP_PNR_DIR   ?= build/panaca_dfe/pnr
TOP_NETLIST   ?= build/panaca_dfe/synth/panaca_dfe.v
TOP_SDC_FUNC  ?= constraints/panaca_dfe.func.sdc
TOP_SDC_SHIFT ?= constraints/panaca_dfe.shift.sdc
LANE_LEF      ?= build/dfe_lane/pnr/dfe_lane.lef
LANE_LIB      ?= build/dfe_lane/pnr/dfe_lane.ss.lib
LANE_LIB_FF   ?= build/dfe_lane/pnr/dfe_lane.ff.lib
# Pinned, so that a rebuild repeats the layout exactly
TOP_THREADS   := 8
TOP_PICTURE   ?= $(TOP_PNR_DIR)/2_place.png
TOP_PICTURE_FINAL ?= $(TOP_PNR_DIR)/5_final.png
OPENROAD      ?= openroad
KLAYOUT       ?= klayout
LANE_GDS      ?= build/dfe_lane/pnr/5_final.gds

TOP_LOGS := $(TOP_PNR_DIR)/logs

export TOP_PNR_DIR TOP_NETLIST TOP_SDC_FUNC TOP_SDC_SHIFT LANE_LEF LANE_LIB LANE_LIB_FF TOP_THREADS

.PHONY: top-floorplan top-place top-place-timing top-cts top-route top-final top-gds top-picture top-picture-final top-clean

top-floorplan: $(TOP_PNR_DIR)/1_floorplan.odb
top-place: $(TOP_PNR_DIR)/2_place.odb
top-cts: $(TOP_PNR_DIR)/3_cts.odb
top-route: $(TOP_PNR_DIR)/4_route.odb
top-final: $(TOP_PNR_DIR)/5_final.odb
top-gds: $(TOP_PNR_DIR)/5_final.gds
top-place-timing: $(TOP_PNR_DIR)/reports/2_place_timing_func.rpt $(TOP_PNR_DIR)/reports/2_place_timing_shift.rpt

# CONTENT STAMPS
# Scan stitching reads the lane's SS view for the clock of each lane chain,
# so placement needs it, and the clock tree needs both corners' views.
TOP_LANE_VIEW = $(LANE_LIB)
TOP_LANE_VIEWS = $(LANE_LIB) $(LANE_LIB_FF)

$(eval $(call stamp_rule,$(TOP_PNR_DIR)/1_floorplan.sum,$(TOP_NETLIST) $(LANE_LEF) \
  $(addprefix $(TOP_FLOW)/,libraries.tcl 1_floorplan.tcl grid.tcl scan_swap.tcl),$(PNR)))
$(eval $(call stamp_rule,$(TOP_PNR_DIR)/2_place.sum,$(TOP_PNR_DIR)/1_floorplan.odb $(TOP_SDC_FUNC) \
  $(TOP_LANE_VIEW) $(addprefix $(TOP_FLOW)/,libraries.tcl 2_place.tcl scan_stitch.tcl),$(PNR)))
$(eval $(call stamp_rule,$(TOP_PNR_DIR)/place_timing.sum,$(TOP_PNR_DIR)/2_place.odb $(TOP_SDC_FUNC) \
  $(TOP_SDC_SHIFT) $(TOP_LANE_VIEW) $(addprefix $(TOP_FLOW)/,libraries.tcl place_timing.tcl),$(PNR)))
$(eval $(call stamp_rule,$(TOP_PNR_DIR)/3_cts.sum,$(TOP_PNR_DIR)/2_place.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  $(TOP_LANE_VIEWS) $(addprefix $(TOP_FLOW)/,libraries.tcl 3_cts.tcl clock_report.tcl),$(PNR)))
$(eval $(call stamp_rule,$(TOP_PNR_DIR)/4_route.sum,$(TOP_PNR_DIR)/3_cts.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  $(TOP_LANE_VIEWS) $(addprefix $(TOP_FLOW)/,libraries.tcl 4_route.tcl),$(PNR)))
$(eval $(call stamp_rule,$(TOP_PNR_DIR)/5_final.sum,$(TOP_PNR_DIR)/4_route.odb $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
  $(TOP_LANE_VIEWS) $(addprefix $(TOP_FLOW)/,libraries.tcl 5_final.tcl clock_report.tcl),$(PNR)))

# STAGES
$(TOP_PNR_DIR)/1_floorplan.odb: $(TOP_PNR_DIR)/1_floorplan.sum
	@mkdir -p $(TOP_LOGS)
	$(PNR) $(TOP_FLOW)/1_floorplan.tcl > $(TOP_LOGS)/1_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/1_floorplan.log; exit 1; }
	@grep '^FLOORPLAN' $(TOP_LOGS)/1_floorplan.log

$(TOP_PNR_DIR)/2_place.odb: $(TOP_PNR_DIR)/2_place.sum
	@mkdir -p $(TOP_LOGS)
	TOP_SDC=$(TOP_SDC_FUNC) $(PNR) $(TOP_FLOW)/2_place.tcl > $(TOP_LOGS)/2_place.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/2_place.log; exit 1; }
	@grep -E '^(FENCE|PLACE|SCAN: [0-9]+ top)|GPL-1019' $(TOP_LOGS)/2_place.log

$(TOP_PNR_DIR)/3_cts.odb: $(TOP_PNR_DIR)/3_cts.sum
	@mkdir -p $(TOP_LOGS)
	$(PNR) $(TOP_FLOW)/3_cts.tcl > $(TOP_LOGS)/3_cts.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/3_cts.log; exit 1; }
	@grep -E '^(LATENCY|CLOCK|SLACK)' $(TOP_LOGS)/3_cts.log

$(TOP_PNR_DIR)/4_route.odb: $(TOP_PNR_DIR)/4_route.sum
	@mkdir -p $(TOP_LOGS)
	$(PNR) $(TOP_FLOW)/4_route.tcl > $(TOP_LOGS)/4_route.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/4_route.log; exit 1; }
	@grep -E '^(GROUTE|ROUTE|ECO)|DRT-9910' $(TOP_LOGS)/4_route.log

$(TOP_PNR_DIR)/5_final.odb: $(TOP_PNR_DIR)/5_final.sum
	@mkdir -p $(TOP_LOGS)
	$(PNR) $(TOP_FLOW)/5_final.tcl > $(TOP_LOGS)/5_final.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/5_final.log; exit 1; }
	@grep -E '^(CLOCK|SLACK)' $(TOP_LOGS)/5_final.log

# GDS
# The placed and routed top with the cell libraries' layouts and the lane's
# own. The SRAMs, the lanes' among them, have no layout and stay empty.
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(LANE_LEF))

$(eval $(call stamp_rule,$(TOP_PNR_DIR)/gds.sum,$(TOP_PNR_DIR)/5_final.def $(LANE_GDS) $(LANE_LEF) $(TOP_CELL_GDS) \
  $(TOP_FLOW)/merge_gds.py,$(KLAYOUT)))
$(TOP_PNR_DIR)/5_final.def: $(TOP_PNR_DIR)/5_final.odb

$(TOP_PNR_DIR)/5_final.gds: $(TOP_PNR_DIR)/gds.sum
	$(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py -rd design_def=$(TOP_PNR_DIR)/5_final.def -rd top=panaca_dfe \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd gds="$(abspath $(LANE_GDS)) $(TOP_CELL_GDS)" -rd allow_empty='fakeregfile_128x64|fakeram_256x64' -rd out=$@ \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -20 $(TOP_LOGS)/gds.log; exit 1; }
	@grep '^GDS' $(TOP_LOGS)/gds.log

# PLACEMENT TIMING
# Both modes at the slow corner, one session each.
$(TOP_PNR_DIR)/reports/2_place_timing_%.rpt: $(TOP_PNR_DIR)/place_timing.sum
	@mkdir -p $(TOP_LOGS)
	TOP_MODE=$* TOP_SDC=$(TOP_SDC_$(shell echo $* | tr a-z A-Z)) \
	  $(PNR) $(TOP_FLOW)/place_timing.tcl > $(TOP_LOGS)/2_place_timing_$*.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/2_place_timing_$*.log; exit 1; }
	@grep '^PLACE TIMING' $(TOP_LOGS)/2_place_timing_$*.log

# PICTURE
top-picture: $(TOP_PNR_DIR)/2_place.odb
	PICTURE_DEF=$(TOP_PNR_DIR)/2_place.def PICTURE_PNG=$(abspath $(TOP_PICTURE)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash $(TOP_FLOW)/picture.tcl \
	  > $(TOP_LOGS)/picture.log 2>&1 || { tail -20 $(TOP_LOGS)/picture.log; exit 1; }
	@test -s $(TOP_PICTURE) || { grep -i image $(TOP_LOGS)/picture.log; exit 1; }

top-picture-final: $(TOP_PNR_DIR)/5_final.odb
	PICTURE_DEF=$(TOP_PNR_DIR)/5_final.def PICTURE_PNG=$(abspath $(TOP_PICTURE_FINAL)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_splash $(TOP_FLOW)/picture.tcl \
	  > $(TOP_LOGS)/picture_final.log 2>&1 || { tail -20 $(TOP_LOGS)/picture_final.log; exit 1; }
	@test -s $(TOP_PICTURE_FINAL) || { grep -i image $(TOP_LOGS)/picture_final.log; exit 1; }

# SUPPLY FEED POINTS
# Points on the M9 straps under each bump's pad, for the IR analysis.
.PHONY: top-power-sources
top-power-sources: $(TOP_PNR_DIR)/power_sources.toml

$(TOP_PNR_DIR)/power_sources.toml: $(TOP_PNR_DIR)/1_floorplan.odb $(TOP_FLOW)/power_sources.tcl
	$(PNR) $(TOP_FLOW)/power_sources.tcl > $(TOP_LOGS)/power_sources.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/power_sources.log; exit 1; }
	@grep '^POWER SOURCES' $(TOP_LOGS)/power_sources.log

top-clean:
	rm -rf $(TOP_PNR_DIR)

# HAND-OFF VIEWS
# The SoC places the top twice as a macro, so the top gets the lane's set of
# views: abstract, netlist, a Liberty model for each corner, SPEF, GDS and the
# constraints of each mode. The models time the lanes by the lane's hand-off
# views of the same corner, as the top's sign-off does, and are written from
# constraints that the router writes back without the drivers, clock latencies
# and uncertainties between clocks that describe the SoC's side of the pins.
HANDOFF_DIR ?= build/handoff
TOP_HANDOFF := $(HANDOFF_DIR)/panaca_dfe
TOP_HANDOFF_WORK := $(HANDOFF_DIR)/work/panaca_dfe
TOP_VIEW_CORNERS := ss tt ff

$(TOP_PNR_DIR)/5_final.spef $(TOP_PNR_DIR)/5_final.v: $(TOP_PNR_DIR)/5_final.odb

$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call stamp_rule,$(TOP_HANDOFF_WORK)/views_sdc_$(corner).sum, \
  $(TOP_PNR_DIR)/5_final.odb $(TOP_SDC_FUNC) $(LANE_HANDOFF)/dfe_lane.$(corner).lib \
  $(addprefix scripts/handoff/,views_sdc.tcl procs.tcl check_sdc.py),$(PNR))))
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call stamp_rule,$(TOP_HANDOFF_WORK)/views_$(corner).sum, \
  $(TOP_PNR_DIR)/5_final.odb $(TOP_PNR_DIR)/5_final.spef $(TOP_HANDOFF_WORK)/panaca_dfe.views_$(corner).sdc \
  $(LANE_HANDOFF)/dfe_lane.$(corner).lib $(addprefix $(TOP_FLOW)/,views.tcl libraries.tcl),$(PNR))))
$(eval $(call stamp_rule,$(TOP_HANDOFF_WORK)/abstract.sum,$(TOP_PNR_DIR)/5_final.odb $(TOP_FLOW)/abstract.tcl,$(PNR)))

$(TOP_HANDOFF_WORK)/panaca_dfe.views_%.sdc: $(TOP_HANDOFF_WORK)/views_sdc_%.sum
	HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) HANDOFF_DB=$(TOP_PNR_DIR)/5_final.odb HANDOFF_SDC=$(TOP_SDC_FUNC) \
	  HANDOFF_BLOCK_LIB=$(LANE_HANDOFF)/dfe_lane.$*.lib HANDOFF_VIEWS_SDC=$@.new \
	  $(PNR) scripts/handoff/views_sdc.tcl > $(TOP_HANDOFF_WORK)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF_WORK)/views_sdc_$*.log; exit 1; }
	@grep '^VIEWS SDC' $(TOP_HANDOFF_WORK)/views_sdc_$*.log
	python3 scripts/handoff/check_sdc.py $@.new --clocks clk_smp clk_cfg clk_h clk_q
	mv $@.new $@

# libraries.tcl takes the lane view of SS from LANE_LIB and that of another
# corner from LANE_LIB_<corner>, so both name the view of this corner.
$(TOP_HANDOFF)/panaca_dfe.%.lib: $(TOP_HANDOFF_WORK)/views_%.sum
	@mkdir -p $(@D)
	TOP_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) LANE_LIB=$(LANE_HANDOFF)/dfe_lane.$*.lib \
	  LANE_LIB_$(shell echo $* | tr a-z A-Z)=$(LANE_HANDOFF)/dfe_lane.$*.lib TOP_VIEWS_FROM=$(TOP_PNR_DIR)/5_final.odb \
	  TOP_VIEWS_SDC=$(TOP_HANDOFF_WORK)/panaca_dfe.views_$*.sdc TOP_VIEWS_SPEF=$(TOP_PNR_DIR)/5_final.spef TOP_VIEW=$@ \
	  $(PNR) $(TOP_FLOW)/views.tcl > $(TOP_HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF_WORK)/views_$*.log; exit 1; }

$(TOP_HANDOFF)/panaca_dfe.lef: $(TOP_HANDOFF_WORK)/abstract.sum
	@mkdir -p $(@D)
	TOP_ABSTRACT_FROM=$(TOP_PNR_DIR)/5_final.odb TOP_ABSTRACT=$@ TOP_NETLIST_OUT=$(TOP_HANDOFF)/panaca_dfe.v \
	  $(PNR) $(TOP_FLOW)/abstract.tcl > $(TOP_HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(TOP_HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^ABSTRACT' $(TOP_HANDOFF_WORK)/abstract.log

$(TOP_HANDOFF)/panaca_dfe.v: $(TOP_HANDOFF)/panaca_dfe.lef
	@test -f $@ || { echo "the abstract step wrote no $@"; exit 1; }

# ASAP7 has one set of extraction rules, so the three SPEF files hold the same
# wires.
TOP_HANDOFF_SOURCES := panaca_dfe.gds:$(TOP_PNR_DIR)/5_final.gds \
  panaca_dfe.func.sdc:$(TOP_SDC_FUNC) panaca_dfe.shift.sdc:$(TOP_SDC_SHIFT) \
  $(foreach corner,$(TOP_VIEW_CORNERS),panaca_dfe.$(corner).spef:$(TOP_PNR_DIR)/5_final.spef)
$(foreach pair,$(TOP_HANDOFF_SOURCES),$(eval $(call handoff_copy, \
  $(TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

.PHONY: top-handoff
top-handoff: $(foreach pair,$(TOP_HANDOFF_SOURCES),$(TOP_HANDOFF)/$(word 1,$(subst :, ,$(pair)))) \
  $(addprefix $(TOP_HANDOFF)/panaca_dfe.,lef v) $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_HANDOFF)/panaca_dfe.$(corner).lib)
