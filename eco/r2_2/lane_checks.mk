# LANE ABSTRACT AND REGISTER BUS OF 2.2
# The 2.2 lane is laid out anew in the outline of 2.0 and must keep the 2.0
# lane's pins, so that the top and the SoC take it as they took 2.0. Each
# pin of the 2.2 LEF must have the direction, use and shapes of the 2.0 LEF,
# and no pin may be added. The obstructions follow the 2.2 routing and are
# not compared. The failing case is the 2.2 LEF with clk_smp one M5 track to
# the east, which must fail on that pin alone. The reference is the 2.0 lane
# that lane-views-2.0 builds from synthesis.
R22_LANE_REFERENCE_PNR := $(R20_DIR)/dfe_lane/pnr
R22_LANE_REFERENCE_VIEW := dfe_lane_2_0
R22_LANE_REFERENCE_LEF := $(R22_LANE_REFERENCE_PNR)/$(R22_LANE_REFERENCE_VIEW).lef
R22_LANE_LEF := $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).lef
R22_LEF_CHECK := python3 eco/r2_0/checks/lef_pins.py

.PHONY: lef-2.2 lef-bad-2.2
lef-2.2: lane-views-2.0 lane-views-2.2
	$(call r22_check,$@,$(R22_LANE_REFERENCE_LEF) $(R22_LANE_LEF),$(R22_LEF_CHECK) $(R22_LANE_REFERENCE_LEF) $(R22_LANE_LEF))

lef-bad-2.2: lane-views-2.2
	$(call r22_check,$@,$(R22_LANE_LEF), \
	  mkdir -p $(R22_CHECKS)/lef \
	  && python3 tests/cases/handoff_pin_moved.py $(R22_LANE_LEF) $(R22_CHECKS)/lef/case_pin_moved.lef clk_smp 0.216 \
	  && $(call r20_expect_fail,lef-bad-2.2,$(R22_CHECKS)/lef/case_pin_moved.log,^FAIL pin clk_smp: shapes differ, \
	       $(R22_LEF_CHECK) $(R22_LANE_LEF) $(R22_CHECKS)/lef/case_pin_moved.lef))

# No register-bus input of the 2.2 lane may gain a setup or hold arc to a
# clock that the 2.0 view of the same corner does not time it against. The
# failing case is the 2.2 SS view with a clk_smp setup arc added to
# reg_wdata[5].
R22_REGBUS_PINS := reg_sel reg_wr 'reg_addr*' 'reg_wdata*'
R22_REGBUS_CASE := $(R22_CHECKS)/regbus/$(R22_CHECK_LANE_VIEW).ss.case.lib
R22_REGBUS_REFERENCE := $(R22_LANE_REFERENCE_PNR)/$(R22_LANE_REFERENCE_VIEW)

.PHONY: regbus-arcs-2.2 regbus-arcs-bad-2.2
regbus-arcs-2.2: lane-views-2.0 lane-views-2.2
	$(call r22_check,$@,$(foreach corner,$(R20_CORNERS),$(R22_REGBUS_REFERENCE).$(corner).lib \
	  $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).$(corner).lib),failed=0; \
	  for corner in $(R20_CORNERS); do \
	    python3 scripts/r1_1/regbus_arcs.py $(R22_REGBUS_REFERENCE).$$corner.lib \
	      $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).$$corner.lib --pins $(R22_REGBUS_PINS) || failed=1; \
	  done; \
	  exit $$failed)

regbus-arcs-bad-2.2: lane-views-2.0 lane-views-2.2
	$(call r22_check,$@,$(R22_REGBUS_REFERENCE).ss.lib $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).ss.lib, \
	  mkdir -p $(dir $(R22_REGBUS_CASE)) \
	  && python3 scripts/r1_1/regbus_case.py $(R22_CHECK_LANE_PNR)/$(R22_CHECK_LANE_VIEW).ss.lib $(R22_REGBUS_CASE) \
	       'reg_wdata[5]' clk_smp \
	  && $(call r20_expect_fail,regbus-arcs-bad-2.2,$(R22_CHECKS)/regbus/case.log,^FAIL reg_wdata\[5\]: .*clk_smp, \
	       python3 scripts/r1_1/regbus_arcs.py $(R22_REGBUS_REFERENCE).ss.lib $(R22_REGBUS_CASE) --pins $(R22_REGBUS_PINS), \
	       ^FAIL register-bus arcs: 1 failures))

R22_LANE_CHECK_STEPS := lef-2.2 regbus-arcs-2.2 lef-bad-2.2 regbus-arcs-bad-2.2
