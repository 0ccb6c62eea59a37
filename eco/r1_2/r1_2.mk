# RELEASE 1.2
# A copy of the committed trees with the 1.1 patches of eco/ and then the
# 1.2 patches of eco/r1_2/ applied in name order, which is the 1.1 tree with
# the 1.2 changes. The 1.1 glob (eco/*.patch) does not reach this folder.
R12_DIR := build/r1_2
R12_SRC := $(R12_DIR)/src
R12_PATCHES := $(sort $(wildcard eco/r1_2/*.patch))

$(eval $(call stamp_rule,$(R12_DIR)/src.sum,$(R11_TREE_FILES) $(R11_PATCHES) $(R12_PATCHES) eco/relocate.py,patch -p1))

$(R12_SRC)/applied: $(R12_DIR)/src.sum
	rm -rf $(R12_SRC).new && mkdir -p $(R12_SRC).new
	cp -r $(R11_TREES) $(R12_SRC).new/
	@for patch in $(R11_PATCHES) $(R12_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -s -p1 -d $(R12_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for design in $(R12_SRC).new/designs/*.json; do \
	  python3 eco/relocate.py $$design $$design.new $(R12_SRC).new $(R12_SRC) && mv $$design.new $$design; \
	done
	touch $(R12_SRC).new/applied
	rm -rf $(R12_SRC).old; if [ -d $(R12_SRC) ]; then mv $(R12_SRC) $(R12_SRC).old; fi
	mv $(R12_SRC).new $(R12_SRC) && rm -rf $(R12_SRC).old

.PHONY: eco-src-1.2
eco-src-1.2: $(R12_SRC)/applied

# LANE SYNTHESIS
# The 1.2 lane RTL through the same synthesis script and settings, for the
# proof of the rewired lane and for sign-off's equivalence check.
R12_LANE_SYNTH := $(R12_DIR)/dfe_lane/synth

$(eval $(call synth_copy_rule,$(R12_LANE_SYNTH),dfe_lane,$(R12_SRC)/constraints/dfe_lane.func.sdc, \
  $(LANE_SRAM_LIB),,$(R12_SRC)/designs/dfe_lane.json,$(R12_SRC)/applied))

.PHONY: synth-lane-1.2
synth-lane-1.2: $(R12_LANE_SYNTH)/dfe_lane.v
