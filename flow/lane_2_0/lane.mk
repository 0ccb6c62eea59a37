# RELEASE 2.0 LANE
# Synthesis of the 2.0 source copy at the 2.0 clocks, then the lane layout
# stages of flow/lane/lane.mk in a make of their own, pointed at the 2.0
# scripts, netlist, constraints and build folder. The stamps of those rules
# then cover the 2.0 files, and the 1.x build is never touched.
R20_LANE_SYNTH := $(R20_DIR)/dfe_lane/synth
R20_LANE_PNR := $(R20_DIR)/dfe_lane/pnr
R20_LANE_SDC_FUNC := $(R20_SRC)/constraints/dfe_lane.func.sdc
R20_LANE_SDC_SHIFT := $(R20_SRC)/constraints/dfe_lane.shift.sdc

$(eval $(call synth_copy_rule,$(R20_LANE_SYNTH),dfe_lane,$(R20_LANE_SDC_FUNC), \
  $(LANE_SRAM_LIB),,$(R20_SRC)/designs/dfe_lane.json,$(R20_SRC)/applied))

.PHONY: synth-lane-2.0
synth-lane-2.0: $(R20_LANE_SYNTH)/dfe_lane.v

# LAYOUT
R20_LANE_MAKE = $(MAKE) --no-print-directory LANE_FLOW=flow/lane_2_0 LANE_PNR_DIR=$(R20_LANE_PNR) \
  LANE_NETLIST=$(R20_LANE_SYNTH)/dfe_lane.v LANE_SDC_FUNC=$(R20_LANE_SDC_FUNC) \
  LANE_SDC_SHIFT=$(R20_LANE_SDC_SHIFT)

R20_LANE_STAGES := floorplan place cts groute route eco final gds abstract
.PHONY: $(foreach stage,$(R20_LANE_STAGES),lane-$(stage)-2.0) lane-picture-2.0 lane-picture-groute-2.0 \
  lane-picture-final-2.0 lane-check-floorplan-2.0 lane-check-floorplan-bad-2.0
$(foreach stage,$(R20_LANE_STAGES),lane-$(stage)-2.0): lane-%-2.0: synth-lane-2.0
	$(R20_LANE_MAKE) lane-$*

lane-picture-2.0: lane-place-2.0
	$(R20_LANE_MAKE) LANE_PICTURE=$(R20_LANE_PNR)/2_place.png lane-picture

lane-picture-final-2.0: lane-final-2.0
	$(R20_LANE_MAKE) lane-picture-final

lane-picture-groute-2.0: lane-groute-2.0
	LANE_FLOW=flow/lane_2_0 LANE_PICTURE_FROM=$(R20_LANE_PNR)/4_groute.def LANE_PICTURE=$(R20_LANE_PNR)/4_groute.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/lane_2_0/picture.tcl

# FLOORPLAN AND SCAN CHECK
# The check of the 1.x lane and its failing case (scan_en moved to the south
# edge), on the placed 2.0 lane.
lane-check-floorplan-2.0: lane-place-2.0
	$(R20_LANE_MAKE) lane-check-floorplan
lane-check-floorplan-bad-2.0: lane-place-2.0
	$(R20_LANE_MAKE) lane-check-floorplan-bad

# EQUIVALENCE
# The placed 2.0 lane, scan chains stitched, against the 2.0 RTL. The RTL list
# is read from the copy's design description, which exists only once the copy
# is made, so the proof runs in a make of its own after that.
R20_LANE_DESIGN := $(R20_SRC)/designs/dfe_lane.json
R20_LANE_RTL = $(if $(wildcard $(R20_LANE_DESIGN)),$(call design_list,$(R20_LANE_DESIGN),files))

$(R20_LANE_PNR)/2_place.v: $(R20_LANE_PNR)/2_place.odb
	$(call pnr_netlist,$<,$@,$(R20_LANE_PNR)/logs/2_place_netlist.log)

$(eval $(call equiv_rule,dfe_lane,$(R20_DIR)/dfe_lane/equiv,$(R20_LANE_RTL),$(R20_LANE_PNR)/2_place.v, \
  $(R20_LANE_SYNTH)/stages,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),0))

# The proof must find the placed netlist with one AND gate turned into an OR unequal.
$(R20_DIR)/dfe_lane/equiv_bad/2_place_bad.v: $(R20_LANE_PNR)/2_place.v tests/cases/equiv_gate_swap.py
	@mkdir -p $(@D)
	python3 tests/cases/equiv_gate_swap.py $< $@

$(eval $(call equiv_rule,dfe_lane,$(R20_DIR)/dfe_lane/equiv_bad/run,$(R20_LANE_RTL), \
  $(R20_DIR)/dfe_lane/equiv_bad/2_place_bad.v,$(R20_LANE_SYNTH)/stages,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),1))

.PHONY: equiv-lane-2.0 equiv-lane-bad-2.0
equiv-lane-2.0: lane-place-2.0
	$(MAKE) --no-print-directory $(R20_DIR)/dfe_lane/equiv/verdict.txt
equiv-lane-bad-2.0: lane-place-2.0
	$(MAKE) --no-print-directory $(R20_DIR)/dfe_lane/equiv_bad/run/verdict.txt

# EARLY SIGN-OFF
# Constraints and taps of the placed 2.0 lane.
.PHONY: early-lane-2.0
early-lane-2.0: lane-place-2.0
	$(SIGNOFF) run signoff/dfe_lane_2_0.toml -j $(SIGNOFF_CORES) --early $(R20_LANE_PNR)/2_place.def \
	  --out build/signoff/dfe_lane_2_0.early

# PLACED TRIAL
# Worst paths by class, every clock pair, port paths, power and size of one
# stage (R20_TRIAL_STAGE: 2_place, 3_cts, 4_groute or 5_final), at SS and FF.
R20_TRIAL_STAGE ?= 2_place
.PHONY: lane-trial-2.0
lane-trial-2.0:
	LANE_FLOW=flow/lane_2_0 LANE_PNR_DIR=$(R20_LANE_PNR) LANE_SDC_FUNC=$(R20_LANE_SDC_FUNC) \
	  LANE_SDC_SHIFT=$(R20_LANE_SDC_SHIFT) LANE_TRIAL_STAGE=$(R20_TRIAL_STAGE) \
	  $(PNR) flow/lane_2_0/trial_report.tcl > $(R20_LANE_PNR)/logs/trial_$(R20_TRIAL_STAGE).log 2>&1 \
	  || { tail -20 $(R20_LANE_PNR)/logs/trial_$(R20_TRIAL_STAGE).log; exit 1; }
	python3 flow/lane_2_0/trial_classes.py $(R20_LANE_PNR)/reports/trial_$(R20_TRIAL_STAGE)

# VIEWS FOR THE TOP
# The abstract, the GDS and the timing views of each corner, each view written in a
# session of its own, then copied under the 2.0 grade's names, which the top's
# configuration and flow read. A copy is made only when its content changes.
R20_LANE_VIEW := $(R20_LANE_PNR)/dfe_lane_2_0
R20_LANE_VIEW_FILES := lef ss.lib tt.lib ff.lib

.PHONY: lane-views-2.0
lane-views-2.0: synth-lane-2.0
	$(R20_LANE_MAKE) lane-abstract lane-gds lane-views
	@for file in $(R20_LANE_VIEW_FILES); do \
	  cmp -s $(R20_LANE_PNR)/dfe_lane.$$file $(R20_LANE_VIEW).$$file \
	    || { cp $(R20_LANE_PNR)/dfe_lane.$$file $(R20_LANE_VIEW).$$file && echo "copied $(R20_LANE_VIEW).$$file"; }; \
	done
