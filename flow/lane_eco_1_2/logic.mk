# LANE ECO 1.2 LOGIC
include tools/eco_tools.mk

LANE_ECO_1_2_LIST := flow/lane_eco_1_2/rewire.txt
LANE_ECO_1_2_PROCS := flow/lane_eco_1_2/rewire.tcl
# The signed-off 1.1 database, by its path in the build folder, as the
# ECO's start stage names it.
LANE_ECO_1_2_START := build/r1_1/dfe_lane/pnr/5_final.odb
LANE_ECO_1_2_EQUIV := $(R12_DIR)/dfe_lane/equiv
LANE_ECO_1_2_REWIRE_DIR := $(R12_DIR)/dfe_lane/rewire
LANE_ECO_1_2_REWIRED := $(LANE_ECO_1_2_REWIRE_DIR)/dfe_lane.rewired.v

# The proof takes the routed 1.2 netlist. Before the route stage has run, set
# LANE_ECO_1_2_NETLIST=$(LANE_ECO_1_2_REWIRED) to prove the 1.1 database with
# the list applied and nothing routed.
LANE_ECO_1_2_NETLIST ?= $(R12_DIR)/dfe_lane/pnr/dfe_lane.final.v

.PHONY: lane-eco-1.2-rewire lane-eco-1.2-equiv lane-eco-1.2-equiv-bad
lane-eco-1.2-rewire: $(LANE_ECO_1_2_REWIRED)
lane-eco-1.2-equiv: $(LANE_ECO_1_2_EQUIV)/verdict.txt
lane-eco-1.2-equiv-bad: $(LANE_ECO_1_2_EQUIV)_bad/run/verdict.txt

# REWIRED 1.1 DATABASE
# A copy of the 1.1 final database in memory with the list applied, written
# as a netlist with its changed nets. No wire is routed.
$(eval $(call stamp_rule,$(LANE_ECO_1_2_REWIRE_DIR)/rewire.sum,$(LANE_ECO_1_2_START) \
  $(LANE_ECO_1_2_LIST) $(LANE_ECO_1_2_PROCS),$(PNR_SHELL)))

$(LANE_ECO_1_2_REWIRED): $(LANE_ECO_1_2_REWIRE_DIR)/rewire.sum
	rm -f $@ $(@D)/changed_nets.txt
	{ echo 'source $(LANE_ECO_1_2_PROCS)'; \
	  echo 'set nets [apply_rewire [ord::get_db_block] $(LANE_ECO_1_2_LIST)]'; \
	  echo 'set file [open $(@D)/changed_nets.txt w]; puts $$file [join $$nets "\n"]; close $$file'; \
	  echo 'write_verilog $@.new'; \
	  echo 'exit'; } | $(PNR_SHELL) -db $(LANE_ECO_1_2_START) > $(@D)/rewire.log 2>&1 \
	  || { tail -20 $(@D)/rewire.log; exit 1; }
	@grep -m1 'rewire:' $(@D)/rewire.log
	@test -s $@.new || { echo "rewire: no netlist written"; tail -20 $(@D)/rewire.log; exit 1; }
	mv $@.new $@

# PROOF
# The rewired lane against the 1.2 synthesized netlist, scan_en held low. The
# checker pairs registers by name and finds no relation for renamed ones, so
# the proof copy gives the four mask flops the names of the synthesized
# mask register, taken from the D lines of the list.
LANE_ECO_1_2_MASK_REGISTER := u_monitor.mask_off

$(eval $(call stamp_rule,$(LANE_ECO_1_2_EQUIV)/net_named.sum,$(LANE_ECO_1_2_NETLIST) \
  $(LANE_ECO_1_2_LIST) flow/lane_eco_1_2/logic.mk,$(LANE_ECO_1_2_MASK_REGISTER)))

$(LANE_ECO_1_2_EQUIV)/net_named.v: $(LANE_ECO_1_2_EQUIV)/net_named.sum
	awk '$$1 == "connect" && $$3 == "D" && $$4 ~ /^eco12_mask_next_[0-9]+$$/ { \
	  bit = substr($$4, length("eco12_mask_next_") + 1); \
	  printf "s/^\\( *[A-Za-z0-9_]* \\)%s (/\\1\\\\$(LANE_ECO_1_2_MASK_REGISTER)[%s]$$_DFFE_PP_ (/\n", $$2, bit }' \
	  $(LANE_ECO_1_2_LIST) > $(@D)/mask_names.sed
	@test "$$(wc -l < $(@D)/mask_names.sed)" -eq 4 || { echo "names: the list gives $$(wc -l < $(@D)/mask_names.sed) mask flops, not 4"; exit 1; }
	sed -f $(@D)/mask_names.sed $(LANE_ECO_1_2_NETLIST) > $@.new
	@test "$$(grep -c '$(LANE_ECO_1_2_MASK_REGISTER)\[' $@.new)" -eq 4 || { echo "names: not every mask flop was found in $(LANE_ECO_1_2_NETLIST)"; exit 1; }
	mv $@.new $@

$(eval $(call netlist_equiv_rule,dfe_lane,$(LANE_ECO_1_2_EQUIV)/run,$(R12_LANE_SYNTH)/dfe_lane.v, \
  $(LANE_ECO_1_2_EQUIV)/net_named.v,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),0))

$(LANE_ECO_1_2_EQUIV)/verdict.txt: $(LANE_ECO_1_2_EQUIV)/run/verdict.txt
	{ echo "netlist: $(LANE_ECO_1_2_NETLIST)"; cat $<; } > $@

# PLANTED FAULT
# The SAT_MASK read of bit 1 is moved onto the register of bit 2, which the
# check must find unequal.
LANE_ECO_1_2_PLANT_CELL := spare_3_2_mux2
LANE_ECO_1_2_PLANT_FROM := spare_4_3_flop_scan
LANE_ECO_1_2_PLANT_TO := spare_4_2_flop_scan

$(eval $(call stamp_rule,$(LANE_ECO_1_2_EQUIV)_bad/net_bad.sum,$(LANE_ECO_1_2_EQUIV)/net_named.v \
  flow/lane_eco_1_2/logic.mk,$(LANE_ECO_1_2_PLANT_CELL)))

$(LANE_ECO_1_2_EQUIV)_bad/net_bad.v: $(LANE_ECO_1_2_EQUIV)_bad/net_bad.sum $(LANE_ECO_1_2_EQUIV)/net_named.v
	sed '/ $(LANE_ECO_1_2_PLANT_CELL) (/,/;/ s/\.A2($(LANE_ECO_1_2_PLANT_FROM))/.A2($(LANE_ECO_1_2_PLANT_TO))/' \
	  $(LANE_ECO_1_2_EQUIV)/net_named.v > $@.new
	@if cmp -s $(LANE_ECO_1_2_EQUIV)/net_named.v $@.new; then \
	  echo "plant: $(LANE_ECO_1_2_PLANT_CELL)/A2 is not on $(LANE_ECO_1_2_PLANT_FROM)"; exit 1; fi
	mv $@.new $@

$(eval $(call netlist_equiv_rule,dfe_lane,$(LANE_ECO_1_2_EQUIV)_bad/run,$(R12_LANE_SYNTH)/dfe_lane.v, \
  $(LANE_ECO_1_2_EQUIV)_bad/net_bad.v,clk_smp clk_h clk_q,scan_out,$(EQUIV_LIBS),1))
