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

LANE_COMMON := $(addprefix $(LANE_FLOW)/,settings.tcl procs.tcl lefs.tcl libs.tcl)
LANE_LOGS   := $(LANE_PNR_DIR)/logs

export LANE_FLOW LANE_PNR_DIR LANE_NETLIST LANE_SDC_FUNC LANE_SDC_SHIFT

.PHONY: lane-floorplan lane-abstract lane-place lane-views lane-picture lane-check-floorplan \
        lane-check-floorplan-bad lane-clean

lane-floorplan: $(LANE_PNR_DIR)/1_floorplan.odb
lane-abstract: $(LANE_PNR_DIR)/dfe_lane.lef
lane-place: $(LANE_PNR_DIR)/2_place.odb

# CONTENT STAMPS
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/1_floorplan.sum,$(LANE_NETLIST) $(LANE_COMMON) \
  $(addprefix $(LANE_FLOW)/,1_floorplan.tcl pins.tcl pdn.tcl m6_bands.tcl scan_swap.tcl),$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/abstract.sum,$(LANE_PNR_DIR)/1_floorplan.odb $(LANE_COMMON) \
  $(LANE_FLOW)/abstract.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_PNR_DIR)/2_place.sum,$(LANE_PNR_DIR)/1_floorplan.odb $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT) \
  $(LANE_COMMON) $(addprefix $(LANE_FLOW)/,2_place.tcl timing.tcl scan_stitch.tcl reports.tcl stage_checks.tcl),$(PNR)))

# STAGES
$(LANE_PNR_DIR)/1_floorplan.odb: $(LANE_PNR_DIR)/1_floorplan.sum
	@mkdir -p $(LANE_LOGS)
	$(PNR) $(LANE_FLOW)/1_floorplan.tcl > $(LANE_LOGS)/1_floorplan.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/1_floorplan.log; exit 1; }

$(LANE_PNR_DIR)/dfe_lane.lef: $(LANE_PNR_DIR)/abstract.sum
	LANE_ABSTRACT_FROM=$(LANE_PNR_DIR)/1_floorplan.odb LANE_ABSTRACT=$@ \
	  $(PNR) $(LANE_FLOW)/abstract.tcl > $(LANE_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/abstract.log; exit 1; }

$(LANE_PNR_DIR)/2_place.odb: $(LANE_PNR_DIR)/2_place.sum
	$(PNR) $(LANE_FLOW)/2_place.tcl > $(LANE_LOGS)/2_place.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/2_place.log; exit 1; }

# TIMING VIEWS
# A Liberty model of the placed lane for each corner, until the routed lane has its own.
LANE_VIEWS_SDC := $(LANE_PNR_DIR)/dfe_lane.views.sdc

$(LANE_VIEWS_SDC): $(LANE_SDC_FUNC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_PNR_DIR)/dfe_lane.%.lib: $(LANE_PNR_DIR)/2_place.odb $(LANE_VIEWS_SDC) $(LANE_FLOW)/views.tcl
	LANE_VIEWS_FROM=$< LANE_VIEWS_SDC=$(LANE_VIEWS_SDC) LANE_VIEW=$@ \
	  LANE_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(PNR) $(LANE_FLOW)/views.tcl > $(LANE_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/views_$*.log; exit 1; }

lane-views: $(LANE_PNR_DIR)/dfe_lane.ss.lib $(LANE_PNR_DIR)/dfe_lane.ff.lib

# PICTURE
lane-picture: $(LANE_PNR_DIR)/2_place.odb
	LANE_PICTURE_FROM=$(LANE_PNR_DIR)/2_place.def LANE_PICTURE=$(LANE_PICTURE) \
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
