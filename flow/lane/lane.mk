# LANE LAYOUT
# Each stage depends on a stamp of its inputs' checksums, so it reruns when their
# content changes and not on a date alone.
LANE_FLOW      := flow/lane
LANE_PNR_DIR   := build/dfe_lane/pnr
LANE_NETLIST   := build/dfe_lane/synth/dfe_lane.v
LANE_SDC_FUNC  ?= constraints/dfe_lane.func.sdc
LANE_SDC_SHIFT ?= constraints/dfe_lane.shift.sdc
LANE_PICTURE   ?= $(LANE_PNR_DIR)/2_place.png
OPENROAD       ?= openroad
KLAYOUT        ?= klayout

LANE_COMMON := $(addprefix $(LANE_FLOW)/,settings.tcl procs.tcl lefs.tcl libs.tcl)
LANE_LOGS   := $(LANE_PNR_DIR)/logs

export LANE_FLOW LANE_PNR_DIR LANE_NETLIST LANE_SDC_FUNC LANE_SDC_SHIFT

.PHONY: lane-floorplan lane-abstract lane-place lane-cts lane-groute lane-route lane-eco lane-final \
        lane-gds lane-views lane-handoff lane-picture lane-picture-final lane-check-floorplan \
        lane-check-floorplan-bad lane-clean

lane-floorplan: $(LANE_PNR_DIR)/1_floorplan.odb
lane-abstract: $(LANE_PNR_DIR)/dfe_lane.lef
lane-place: $(LANE_PNR_DIR)/2_place.odb
lane-cts: $(LANE_PNR_DIR)/3_cts.odb
lane-groute: $(LANE_PNR_DIR)/4_groute.odb
lane-route: $(LANE_PNR_DIR)/4_route.odb
lane-eco: $(LANE_PNR_DIR)/4_eco.odb
lane-final: $(LANE_PNR_DIR)/5_final.odb
lane-gds: $(LANE_PNR_DIR)/5_final.gds

# CONTENT STAMPS
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/1_floorplan.sum,$(LANE_NETLIST) $(LANE_COMMON) \
  $(addprefix $(LANE_FLOW)/,1_floorplan.tcl pins.tcl pdn.tcl m6_bands.tcl scan_swap.tcl),$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/2_place.sum,$(LANE_PNR_DIR)/1_floorplan.odb $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) \
  $(LANE_COMMON) $(addprefix $(LANE_FLOW)/,2_place.tcl timing.tcl scan_stitch.tcl reports.tcl stage_checks.tcl),$(PNR)))

# Every stage after the tree times both modes at SS and FF and writes the same reports.
LANE_TIMED := $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) $(LANE_COMMON) \
  $(addprefix $(LANE_FLOW)/,timing.tcl reports.tcl clock_report.tcl stage_checks.tcl)
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/3_cts.sum,$(LANE_PNR_DIR)/2_place.odb $(LANE_TIMED) \
  $(LANE_FLOW)/3_cts.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/4_groute.sum,$(LANE_PNR_DIR)/3_cts.odb $(LANE_TIMED) \
  $(LANE_FLOW)/4_groute.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/4_route.sum,$(LANE_PNR_DIR)/4_groute.odb $(LANE_TIMED) \
  $(LANE_FLOW)/4_route.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/4_eco.sum,$(LANE_PNR_DIR)/4_route.odb $(LANE_TIMED) \
  $(LANE_FLOW)/4_eco.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/5_final.sum,$(LANE_PNR_DIR)/4_eco.odb $(LANE_TIMED) \
  $(LANE_FLOW)/5_final.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/abstract.sum,$(LANE_PNR_DIR)/5_final.odb $(LANE_COMMON) \
  $(LANE_FLOW)/abstract.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/gds.sum,$(LANE_PNR_DIR)/5_final.def $(LANE_FLOW)/merge_gds.py,$(KLAYOUT)))

# STAGES
$(LANE_PNR_DIR)/1_floorplan.odb: $(LANE_PNR_DIR)/1_floorplan.sum
	@mkdir -p $(LANE_LOGS)
	$(PNR) $(LANE_FLOW)/1_floorplan.tcl > $(LANE_LOGS)/1_floorplan.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/1_floorplan.log; exit 1; }

$(LANE_PNR_DIR)/2_place.odb: $(LANE_PNR_DIR)/2_place.sum
	$(PNR) $(LANE_FLOW)/2_place.tcl > $(LANE_LOGS)/2_place.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/2_place.log; exit 1; }

$(LANE_PNR_DIR)/3_cts.odb: $(LANE_PNR_DIR)/3_cts.sum
	$(PNR) $(LANE_FLOW)/3_cts.tcl > $(LANE_LOGS)/3_cts.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/3_cts.log; exit 1; }
	@grep -E '^(insertion|SRAM clock)' $(LANE_LOGS)/3_cts.log

$(LANE_PNR_DIR)/4_groute.odb: $(LANE_PNR_DIR)/4_groute.sum
	$(PNR) $(LANE_FLOW)/4_groute.tcl > $(LANE_LOGS)/4_groute.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/4_groute.log; exit 1; }

$(LANE_PNR_DIR)/4_route.odb: $(LANE_PNR_DIR)/4_route.sum
	$(PNR) $(LANE_FLOW)/4_route.tcl > $(LANE_LOGS)/4_route.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/4_route.log; exit 1; }

$(LANE_PNR_DIR)/4_eco.odb: $(LANE_PNR_DIR)/4_eco.sum
	$(PNR) $(LANE_FLOW)/4_eco.tcl > $(LANE_LOGS)/4_eco.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/4_eco.log; exit 1; }
	@grep -E '^(routed|after the repair round|no repair round)' $(LANE_LOGS)/4_eco.log

$(LANE_PNR_DIR)/5_final.odb: $(LANE_PNR_DIR)/5_final.sum
	$(PNR) $(LANE_FLOW)/5_final.tcl > $(LANE_LOGS)/5_final.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/5_final.log; exit 1; }
	@grep -E '^route checks' $(LANE_LOGS)/5_final.log

# The final stage writes these beside its database.
$(addprefix $(LANE_PNR_DIR)/,5_final.def dfe_lane.final.v dfe_lane.ss.spef dfe_lane.tt.spef dfe_lane.ff.spef): \
  $(LANE_PNR_DIR)/5_final.odb
	@test -f $@ || { echo "the final stage wrote no $@"; exit 1; }

# HAND-OFF VIEWS
# The abstract of the routed lane, the GDS with the kit's cells merged in, and a
# Liberty model for each corner.
$(LANE_PNR_DIR)/dfe_lane.lef: $(LANE_PNR_DIR)/abstract.sum
	LANE_ABSTRACT_FROM=$(LANE_PNR_DIR)/5_final.odb LANE_ABSTRACT=$@ \
	  $(PNR) $(LANE_FLOW)/abstract.tcl > $(LANE_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/abstract.log; exit 1; }

LANE_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LANE_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LANE_PNR_DIR)/5_final.gds: $(LANE_PNR_DIR)/gds.sum
	$(KLAYOUT) -zz -r $(LANE_FLOW)/merge_gds.py -rd def_file=$(LANE_PNR_DIR)/5_final.def \
	  -rd "lef_files=$(LANE_GDS_LEFS)" -rd "gds_files=$(LANE_CELL_GDS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=dfe_lane -rd empty_cells=fakeram_256x64 \
	  -rd out_file=$@ > $(LANE_LOGS)/gds.log 2>&1 || { tail -20 $(LANE_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LANE_LOGS)/gds.log

# Constraints of the timing views, one file for each corner: the functional
# constraints as sign-off reads them at that corner, written back by the router
# without the drivers, clock latencies and uncertainties between clocks that
# describe the top's side of the pins. The file is checked before any view is
# written from it.
HANDOFF_DIR ?= build/handoff
LANE_VIEW_CORNERS := ss tt ff

$(foreach corner,$(LANE_VIEW_CORNERS),$(eval $(call stamp_rule,$(LANE_PNR_DIR)/views_sdc_$(corner).sum, \
  $(LANE_PNR_DIR)/5_final.odb $(LANE_SDC_FUNC) \
  $(addprefix scripts/handoff/,views_sdc.tcl procs.tcl check_sdc.py),$(PNR))))
$(foreach corner,$(LANE_VIEW_CORNERS),$(eval $(call stamp_rule,$(LANE_PNR_DIR)/views_$(corner).sum, \
  $(LANE_PNR_DIR)/5_final.odb $(LANE_PNR_DIR)/dfe_lane.$(corner).spef $(LANE_PNR_DIR)/dfe_lane.views_$(corner).sdc \
  $(LANE_FLOW)/views.tcl $(LANE_COMMON),$(PNR))))

$(LANE_PNR_DIR)/dfe_lane.views_%.sdc: $(LANE_PNR_DIR)/views_sdc_%.sum
	LANE_PIN_ARRIVAL=none HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) HANDOFF_DB=$(LANE_PNR_DIR)/5_final.odb \
	  HANDOFF_SDC=$(LANE_SDC_FUNC) HANDOFF_VIEWS_SDC=$@.new \
	  $(PNR) scripts/handoff/views_sdc.tcl > $(LANE_LOGS)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_sdc_$*.log; exit 1; }
	@grep '^VIEWS SDC' $(LANE_LOGS)/views_sdc_$*.log
	python3 scripts/handoff/check_sdc.py $@.new --clocks clk_smp clk_h clk_q
	mv $@.new $@

$(LANE_PNR_DIR)/dfe_lane.%.lib: $(LANE_PNR_DIR)/views_%.sum
	LANE_PIN_ARRIVAL=none LANE_VIEWS_FROM=$(LANE_PNR_DIR)/5_final.odb LANE_VIEWS_SDC=$(LANE_PNR_DIR)/dfe_lane.views_$*.sdc \
	  LANE_VIEWS_SPEF=$(LANE_PNR_DIR)/dfe_lane.$*.spef LANE_VIEW=$@ LANE_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(PNR) $(LANE_FLOW)/views.tcl > $(LANE_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_$*.log; exit 1; }

lane-views: $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_PNR_DIR)/dfe_lane.$(corner).lib)

# The hand-off folder holds copies of the views that the top was built and
# signed off with, the final netlist and SPEF, and the constraints of each mode.
# ASAP7 has one set of extraction rules, so the three SPEF files hold the same
# wires.
LANE_HANDOFF := $(HANDOFF_DIR)/dfe_lane

# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

LANE_HANDOFF_SOURCES := dfe_lane.gds:$(LANE_PNR_DIR)/5_final.gds dfe_lane.lef:$(LANE_PNR_DIR)/dfe_lane.lef \
  dfe_lane.v:$(LANE_PNR_DIR)/dfe_lane.final.v dfe_lane.func.sdc:$(LANE_SDC_FUNC) dfe_lane.shift.sdc:$(LANE_SDC_SHIFT) \
  $(foreach corner,$(LANE_VIEW_CORNERS),dfe_lane.$(corner).lib:$(LANE_PNR_DIR)/dfe_lane.$(corner).lib \
    dfe_lane.$(corner).spef:$(LANE_PNR_DIR)/dfe_lane.$(corner).spef)
$(foreach pair,$(LANE_HANDOFF_SOURCES),$(eval $(call handoff_copy, \
  $(LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

lane-handoff: $(foreach pair,$(LANE_HANDOFF_SOURCES),$(LANE_HANDOFF)/$(word 1,$(subst :, ,$(pair))))

# PICTURES
lane-picture: $(LANE_PNR_DIR)/2_place.odb
	LANE_PICTURE_FROM=$(LANE_PNR_DIR)/2_place.def LANE_PICTURE=$(LANE_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(LANE_FLOW)/picture.tcl

lane-picture-final: $(LANE_PNR_DIR)/5_final.def
	LANE_PICTURE_FROM=$< LANE_PICTURE=$(LANE_PNR_DIR)/5_final.png LANE_PICTURE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(LANE_FLOW)/picture.tcl

# FLOORPLAN AND SCAN CHECK
lane-check-floorplan: $(LANE_PNR_DIR)/2_place.odb
	scripts/check_floorplan $(LANE_PNR_DIR)/1_floorplan.def $(LANE_PNR_DIR)/2_place.def

# The check must fail on a lane whose scan_en pin was moved to the south edge.
lane-check-floorplan-bad: $(LANE_PNR_DIR)/2_place.odb
	LANE_CASE_FROM=$(LANE_PNR_DIR)/2_place.def LANE_CASE=$(LANE_PNR_DIR)/case_pin_south.def \
	  $(OPENROAD) -exit -no_splash tests/cases/lane_pin_south.tcl
	@if scripts/check_floorplan $(LANE_PNR_DIR)/1_floorplan.def $(LANE_PNR_DIR)/case_pin_south.def > $(LANE_LOGS)/case_pin_south.log 2>&1; then \
	  echo "check_floorplan passed a lane with a pin on the south edge"; exit 1; \
	elif ! grep -q "^FAIL pin sides" $(LANE_LOGS)/case_pin_south.log; then \
	  cat $(LANE_LOGS)/case_pin_south.log; echo "check_floorplan failed, but not on the pin sides"; exit 1; \
	else \
	  grep "^FAIL" $(LANE_LOGS)/case_pin_south.log; echo "check_floorplan failed on the moved pin, as it must"; \
	fi

lane-clean:
	rm -rf $(LANE_PNR_DIR)
