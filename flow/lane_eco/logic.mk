# LANE ECO LOGIC IMPORT
include tools/eco_tools.mk

ECO_LOGIC_DIR     ?= build/r1_1/dfe_lane/pnr
ECO_LOGIC_EQUIV   ?= build/r1_1/dfe_lane/equiv_e1
ECO_LOGIC_START   := $(ECO_LOGIC_DIR)/e0_start.odb
ECO_LOGIC_NETLIST ?= build/r1_1/dfe_lane/synth/dfe_lane.v
ECO_LOGIC_CHANGED ?= eco/changed_registers.txt
ECO_LOGIC_LOGS    := $(ECO_LOGIC_DIR)/logs
ECO_LOGIC_FILES   := flow/lane_eco/1_logic.tcl flow/lane_eco/cones.py flow/lane/settings.tcl

.PHONY: lane-eco-logic lane-eco-logic-equiv lane-eco-logic-equiv-bad
lane-eco-logic: $(ECO_LOGIC_DIR)/e1_logic.odb
lane-eco-logic-equiv: $(ECO_LOGIC_EQUIV)/verdict.txt
lane-eco-logic-equiv-bad: $(ECO_LOGIC_EQUIV)_bad/run/verdict.txt

$(eval $(call stamp_rule,$(ECO_LOGIC_DIR)/e1_logic.sum,$(ECO_LOGIC_START) $(ECO_LOGIC_NETLIST) \
  $(ECO_LOGIC_CHANGED) $(ECO_LOGIC_FILES) $(EQUIV_LIBS),$(PNR)))

# The database is moved into place last, so that a failed netlist leaves no stage behind.
$(ECO_LOGIC_DIR)/e1_logic.odb: $(ECO_LOGIC_DIR)/e1_logic.sum
	@mkdir -p $(ECO_LOGIC_LOGS) $(ECO_LOGIC_DIR)/reports
	rm -f $@ $@.new
	$(call pnr_netlist,$(ECO_LOGIC_START),$(ECO_LOGIC_DIR)/e1_start.v,$(ECO_LOGIC_LOGS)/e1_start_netlist.log) \
	  || { tail -20 $(ECO_LOGIC_LOGS)/e1_start_netlist.log; exit 1; }
	python3 flow/lane_eco/cones.py --new $(ECO_LOGIC_NETLIST) --start $(ECO_LOGIC_DIR)/e1_start.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --changed $(ECO_LOGIC_CHANGED) --plan $(ECO_LOGIC_DIR)/e1_plan.txt
	LANE_FLOW=flow/lane LANE_ECO_START=$(ECO_LOGIC_START) LANE_ECO_PLAN=$(ECO_LOGIC_DIR)/e1_plan.txt \
	  LANE_ECO_LOGIC=$@.new LANE_ECO_LOGIC_REPORT=$(ECO_LOGIC_DIR)/reports/e1_logic.rpt \
	  $(PNR) flow/lane_eco/1_logic.tcl > $(ECO_LOGIC_LOGS)/e1_logic.log 2>&1 \
	  || { tail -20 $(ECO_LOGIC_LOGS)/e1_logic.log; exit 1; }
	@grep -E '^e1:' $(ECO_LOGIC_LOGS)/e1_logic.log
	$(call pnr_netlist,$@.new,$(ECO_LOGIC_DIR)/e1_logic.v,$(ECO_LOGIC_LOGS)/e1_logic_netlist.log) \
	  || { tail -20 $(ECO_LOGIC_LOGS)/e1_logic_netlist.log; exit 1; }
	mv $@.new $@

$(ECO_LOGIC_DIR)/e1_logic.v: $(ECO_LOGIC_DIR)/e1_logic.odb
	@test -f $@ || { echo "the logic import wrote no $@"; exit 1; }

# PROOF
# The imported lane against the new synthesized netlist, scan_en held low. The new
# registers' SI pins are open until the chains are stitched, and the proof copy ties
# them low, since scan_en = 0 keeps them off every next state.
$(ECO_LOGIC_EQUIV)/e1_tied.v: $(ECO_LOGIC_DIR)/e1_logic.v flow/lane_eco/logic_open_si.py
	@mkdir -p $(@D)
	python3 flow/lane_eco/logic_open_si.py $< $@ $(@D)/open_si.txt

$(eval $(call netlist_equiv_rule,dfe_lane,$(ECO_LOGIC_EQUIV)/run,$(ECO_LOGIC_NETLIST), \
  $(ECO_LOGIC_EQUIV)/e1_tied.v,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),0))

$(ECO_LOGIC_EQUIV)/verdict.txt: $(ECO_LOGIC_EQUIV)/run/verdict.txt
	cp $< $@

# The check must find the lane unequal once one imported two-input gate is swapped
# for its dual (AND2 and OR2, NAND2 and NOR2).
$(ECO_LOGIC_EQUIV)_bad/e1_bad.v: $(ECO_LOGIC_EQUIV)/e1_tied.v flow/lane_eco/logic_plant.py
	@mkdir -p $(@D)
	python3 flow/lane_eco/logic_plant.py $< $@ eco_

$(eval $(call netlist_equiv_rule,dfe_lane,$(ECO_LOGIC_EQUIV)_bad/run,$(ECO_LOGIC_NETLIST), \
  $(ECO_LOGIC_EQUIV)_bad/e1_bad.v,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),1))
