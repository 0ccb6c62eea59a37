# RELEASE 2.2 LANE
# Synthesis of the 2.2 source copy at the 2.0 clocks, then the 2.0 lane
# scripts in a make of their own, pointed at the 2.2 netlist, constraints and
# build folder. The outline, pin places and settings are those of 2.0.
R22_LANE_FLOW := flow/lane_2_0
R22_LANE_SYNTH := $(R22_DIR)/dfe_lane/synth
R22_LANE_PNR := $(R22_DIR)/dfe_lane/pnr
R22_LANE_SDC_FUNC := $(R22_SRC)/constraints/dfe_lane.func.sdc
R22_LANE_SDC_SHIFT := $(R22_SRC)/constraints/dfe_lane.shift.sdc

$(eval $(call synth_copy_rule,$(R22_LANE_SYNTH),dfe_lane,$(R22_LANE_SDC_FUNC), \
  $(LANE_SRAM_LIB),,$(R22_SRC)/designs/dfe_lane.json,$(R22_SRC)/applied))

.PHONY: synth-lane-2.2
synth-lane-2.2: $(R22_LANE_SYNTH)/dfe_lane.v

# LAYOUT
R22_LANE_MAKE = $(MAKE) --no-print-directory LANE_FLOW=$(R22_LANE_FLOW) LANE_PNR_DIR=$(R22_LANE_PNR) \
  LANE_NETLIST=$(R22_LANE_SYNTH)/dfe_lane.v LANE_SDC_FUNC=$(R22_LANE_SDC_FUNC) \
  LANE_SDC_SHIFT=$(R22_LANE_SDC_SHIFT)

R22_LANE_STAGES := floorplan place cts groute route eco final gds abstract
.PHONY: $(foreach stage,$(R22_LANE_STAGES),lane-$(stage)-2.2) lane-picture-2.2 lane-picture-groute-2.2 \
  lane-picture-final-2.2 lane-check-floorplan-2.2 lane-check-floorplan-bad-2.2
$(foreach stage,$(R22_LANE_STAGES),lane-$(stage)-2.2): lane-%-2.2: synth-lane-2.2
	$(R22_LANE_MAKE) lane-$*

lane-picture-2.2: lane-place-2.2
	$(R22_LANE_MAKE) LANE_PICTURE=$(R22_LANE_PNR)/2_place.png lane-picture

lane-picture-final-2.2: lane-final-2.2
	$(R22_LANE_MAKE) lane-picture-final

lane-picture-groute-2.2: lane-groute-2.2
	LANE_FLOW=$(R22_LANE_FLOW) LANE_PICTURE_FROM=$(R22_LANE_PNR)/4_groute.def LANE_PICTURE=$(R22_LANE_PNR)/4_groute.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(R22_LANE_FLOW)/picture.tcl

# FLOORPLAN AND SCAN CHECK
# The lane check and its failing case (scan_en moved to the south edge), on
# the placed 2.2 lane.
lane-check-floorplan-2.2: lane-place-2.2
	$(R22_LANE_MAKE) lane-check-floorplan
lane-check-floorplan-bad-2.2: lane-place-2.2
	$(R22_LANE_MAKE) lane-check-floorplan-bad

# EQUIVALENCE
# The placed 2.2 lane, scan chains stitched, against the 2.2 RTL, in a make
# of its own once the copy exists, since the RTL list is read from it.
R22_LANE_DESIGN := $(R22_SRC)/designs/dfe_lane.json
R22_LANE_RTL = $(if $(wildcard $(R22_LANE_DESIGN)),$(call design_list,$(R22_LANE_DESIGN),files))

$(R22_LANE_PNR)/2_place.v: $(R22_LANE_PNR)/2_place.odb
	$(call pnr_netlist,$<,$@,$(R22_LANE_PNR)/logs/2_place_netlist.log)

$(eval $(call equiv_rule,dfe_lane,$(R22_DIR)/dfe_lane/equiv,$(R22_LANE_RTL),$(R22_LANE_PNR)/2_place.v, \
  $(R22_LANE_SYNTH)/stages,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),0))

# The proof must find the placed netlist with one AND gate turned into an OR unequal.
$(R22_DIR)/dfe_lane/equiv_bad/2_place_bad.v: $(R22_LANE_PNR)/2_place.v tests/cases/equiv_gate_swap.py
	@mkdir -p $(@D)
	python3 tests/cases/equiv_gate_swap.py $< $@

$(eval $(call equiv_rule,dfe_lane,$(R22_DIR)/dfe_lane/equiv_bad/run,$(R22_LANE_RTL), \
  $(R22_DIR)/dfe_lane/equiv_bad/2_place_bad.v,$(R22_LANE_SYNTH)/stages,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),1))

.PHONY: equiv-lane-2.2 equiv-lane-bad-2.2
equiv-lane-2.2: lane-place-2.2
	$(MAKE) --no-print-directory $(R22_DIR)/dfe_lane/equiv/verdict.txt
equiv-lane-bad-2.2: lane-place-2.2
	$(MAKE) --no-print-directory $(R22_DIR)/dfe_lane/equiv_bad/run/verdict.txt

# PLACED TRIAL
# Worst paths by class, clock pairs, ports, power and size of one stage
# (R22_TRIAL_STAGE: 2_place, 3_cts, 4_groute or 5_final), at SS and FF.
R22_TRIAL_STAGE ?= 2_place
.PHONY: lane-trial-2.2
lane-trial-2.2:
	LANE_FLOW=$(R22_LANE_FLOW) LANE_PNR_DIR=$(R22_LANE_PNR) LANE_SDC_FUNC=$(R22_LANE_SDC_FUNC) \
	  LANE_SDC_SHIFT=$(R22_LANE_SDC_SHIFT) LANE_TRIAL_STAGE=$(R22_TRIAL_STAGE) \
	  $(PNR) $(R22_LANE_FLOW)/trial_report.tcl > $(R22_LANE_PNR)/logs/trial_$(R22_TRIAL_STAGE).log 2>&1 \
	  || { tail -20 $(R22_LANE_PNR)/logs/trial_$(R22_TRIAL_STAGE).log; exit 1; }
	python3 $(R22_LANE_FLOW)/trial_classes.py $(R22_LANE_PNR)/reports/trial_$(R22_TRIAL_STAGE)

# VIEWS FOR THE TOP
# The abstract, the GDS and one timing view for each corner, each view in a
# session of its own, copied under the 2.2 names that the top reads. A copy
# is made only when its content changes.
R22_LANE_VIEW := $(R22_LANE_PNR)/dfe_lane_2_2
R22_LANE_VIEW_FILES := lef ss.lib tt.lib ff.lib

.PHONY: lane-views-2.2
lane-views-2.2: synth-lane-2.2
	$(R22_LANE_MAKE) lane-abstract lane-gds lane-views
	@for file in $(R22_LANE_VIEW_FILES); do \
	  cmp -s $(R22_LANE_PNR)/dfe_lane.$$file $(R22_LANE_VIEW).$$file \
	    || { cp $(R22_LANE_PNR)/dfe_lane.$$file $(R22_LANE_VIEW).$$file && echo "copied $(R22_LANE_VIEW).$$file"; }; \
	done
