# RELEASE 2.0
# The 1.2 tree (the committed trees with the 1.1 and 1.2 patches) with the
# 2.0 patches of eco/r2_0/ and then the RTL timing patches of eco/r2_0/rtl/
# applied in name order. Neither 1.x glob reaches these folders.
R20_DIR := build/r2_0
R20_SRC := $(R20_DIR)/src
R20_PATCHES := $(sort $(wildcard eco/r2_0/*.patch))
R20_RTL_PATCHES := $(sort $(wildcard eco/r2_0/rtl/*.patch))

$(eval $(call stamp_rule,$(R20_DIR)/src.sum,$(R11_TREE_FILES) $(R11_PATCHES) $(R12_PATCHES) $(R20_PATCHES) \
  $(R20_RTL_PATCHES) eco/relocate.py,patch -p1))

$(R20_SRC)/applied: $(R20_DIR)/src.sum
	rm -rf $(R20_SRC).new && mkdir -p $(R20_SRC).new
	cp -r $(R11_TREES) $(R20_SRC).new/
	@for patch in $(R11_PATCHES) $(R12_PATCHES) $(R20_PATCHES) $(R20_RTL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -s -p1 -d $(R20_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for design in $(R20_SRC).new/designs/*.json; do \
	  python3 eco/relocate.py $$design $$design.new $(R20_SRC).new $(R20_SRC) && mv $$design.new $$design; \
	done
	touch $(R20_SRC).new/applied
	rm -rf $(R20_SRC).old; if [ -d $(R20_SRC) ]; then mv $(R20_SRC) $(R20_SRC).old; fi
	mv $(R20_SRC).new $(R20_SRC) && rm -rf $(R20_SRC).old

.PHONY: src-2.0
src-2.0: $(R20_SRC)/applied

# FUNCTION SIGN-OFF
.PHONY: function-lane-2.0 function-top-2.0
function-lane-2.0: src-2.0
	$(SIGNOFF) run signoff/dfe_lane_2_0.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/dfe_lane_2_0.function
function-top-2.0: src-2.0
	$(SIGNOFF) run signoff/panaca_dfe_2_0.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/panaca_dfe_2_0.function

# LEAST NB_DATA ARRIVAL ON THE 1.2 LAYOUTS
# The flat figure from which the 2.0 lane constraints take their nb_data -min,
# in each corner and mode, from the netlists and parasitics that the 1.2
# checks write.
R20_NB_DIR := $(R20_DIR)/nb_arrival_1_2
R20_NB_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))

.PHONY: nb-arrival-1.2
nb-arrival-1.2: eco-src-1.2
	$(R12_MAKE) $(R12_CHECKS)/timing/dfe_lane.spef $(R12_CHECKS)/timing/panaca_dfe.spef
	@mkdir -p $(R20_NB_DIR)
	@for run in $(R20_NB_RUNS); do \
	  corner=$${run%_*}; mode=$${run#*_}; \
	  TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_SDC=$(R12_SRC)/constraints/panaca_dfe.$$mode.sdc \
	    TIMING_LANE_NETLIST=$(R12_CHECKS)/timing/dfe_lane.v TIMING_LANE_SPEF=$(R12_CHECKS)/timing/dfe_lane.spef \
	    TIMING_TOP_NETLIST=$(R12_CHECKS)/timing/panaca_dfe.v TIMING_TOP_SPEF=$(R12_CHECKS)/timing/panaca_dfe.spef \
	    NB_RESULTS=$(R20_NB_DIR)/$$run.txt $(PNR) eco/r2_0/nb/nb_arrival.tcl > $(R20_NB_DIR)/$$run.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for run in $(R20_NB_RUNS); do \
	  grep -qx end $(R20_NB_DIR)/$$run.txt 2>/dev/null || { tail -5 $(R20_NB_DIR)/$$run.log; echo "FAIL nb-arrival-1.2: $$run did not finish"; failed=1; }; \
	done; \
	test $$failed = 0 && for run in $(R20_NB_RUNS); do \
	  awk -v run=$$run '$$1 == "lane" && (least == "" || $$16 < least) { least = $$16; lane = $$2 } \
	    END { print run, "least", least, "ps, lane", lane }' $(R20_NB_DIR)/$$run.txt; \
	done
