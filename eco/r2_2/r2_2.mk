# RELEASE 2.2
# The 2.0 tree, made from the same inputs as R20_SRC, with the 2.2 patches of
# eco/r2_2/ applied in name order. The 2.2 patches are diffs against the 2.0
# copy as it stands in build, whose design descriptions already point at
# R20_SRC, so the copy is relocated there first and moved to R22_SRC after
# the 2.2 patches. No earlier glob reaches this folder.
R22_DIR := build/r2_2
R22_SRC := $(R22_DIR)/src
R22_PATCHES := $(sort $(wildcard eco/r2_2/*.patch))

$(eval $(call stamp_rule,$(R22_DIR)/src.sum,$(R11_TREE_FILES) $(R11_PATCHES) $(R12_PATCHES) $(R20_PATCHES) \
  $(R20_RTL_PATCHES) $(R22_PATCHES) eco/relocate.py,patch -p1))

$(R22_SRC)/applied: $(R22_DIR)/src.sum
	rm -rf $(R22_SRC).new && mkdir -p $(R22_SRC).new
	cp -r $(R11_TREES) $(R22_SRC).new/
	@for patch in $(R11_PATCHES) $(R12_PATCHES) $(R20_PATCHES) $(R20_RTL_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -s -p1 -d $(R22_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for design in $(R22_SRC).new/designs/*.json; do \
	  python3 eco/relocate.py $$design $$design.new $(R22_SRC).new $(R20_SRC) && mv $$design.new $$design; \
	done
	@for patch in $(R22_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -s -p1 -d $(R22_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for design in $(R22_SRC).new/designs/*.json; do \
	  sed -i 's|"$(R20_SRC)/|"|g' $$design; \
	  python3 eco/relocate.py $$design $$design.new $(R22_SRC).new $(R22_SRC) && mv $$design.new $$design; \
	done
	@! grep -l '$(R20_SRC)/' $(R22_SRC).new/designs/*.json
	touch $(R22_SRC).new/applied
	rm -rf $(R22_SRC).old; if [ -d $(R22_SRC) ]; then mv $(R22_SRC) $(R22_SRC).old; fi
	mv $(R22_SRC).new $(R22_SRC) && rm -rf $(R22_SRC).old

.PHONY: src-2.2
src-2.2: $(R22_SRC)/applied

# FUNCTION SIGN-OFF
.PHONY: function-lane-2.2 function-top-2.2
function-lane-2.2: src-2.2
	$(SIGNOFF) run signoff/dfe_lane_2_2.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/dfe_lane_2_2.function
function-top-2.2: src-2.2
	$(SIGNOFF) run signoff/panaca_dfe_2_2.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/panaca_dfe_2_2.function

# EARLY SIGN-OFF
# The lane on its placed DEF, the top on its synthesized netlist, as for 2.0.
R22_TOP_NETLIST ?= $(R22_DIR)/panaca_dfe/synth/panaca_dfe.v

.PHONY: early-lane-2.2 early-top-2.2
early-lane-2.2: lane-place-2.2
	$(SIGNOFF) run signoff/dfe_lane_2_2.toml -j $(SIGNOFF_CORES) --early $(R22_LANE_PNR)/2_place.def \
	  --out build/signoff/dfe_lane_2_2.early
early-top-2.2: $(R22_TOP_NETLIST)
	$(SIGNOFF) run signoff/panaca_dfe_2_2.toml -j $(SIGNOFF_CORES) --early $< --out build/signoff/panaca_dfe_2_2.early
