# RELEASE 1.1
# The 1.0 sources stay as they are. Release 1.1 is a copy of rtl, model, tb,
# constraints, designs, scripts and tests under R11_SRC with the patches of
# eco/ applied in name order. Its design descriptions point at the copy.
R11_DIR := build/r1_1
R11_SRC := $(R11_DIR)/src
R11_TREES := rtl model tb constraints designs scripts tests
R11_PATCHES := $(sort $(wildcard eco/*.patch))
R11_TREE_FILES := $(shell find $(R11_TREES) -type f | sort)

$(eval $(call stamp_rule,$(R11_DIR)/src.sum,$(R11_TREE_FILES) $(R11_PATCHES) eco/relocate.py,patch -p1))

# The copy is made beside the old one and swapped in whole, so that a run
# that reads the old copy never sees a half-patched tree.
$(R11_SRC)/applied: $(R11_DIR)/src.sum
	rm -rf $(R11_SRC).new && mkdir -p $(R11_SRC).new
	cp -r $(R11_TREES) $(R11_SRC).new/
	@for patch in $(R11_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -s -p1 -d $(R11_SRC).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for design in $(R11_SRC).new/designs/*.json; do \
	  python3 eco/relocate.py $$design $$design.new $(R11_SRC).new $(R11_SRC) && mv $$design.new $$design; \
	done
	touch $(R11_SRC).new/applied
	rm -rf $(R11_SRC).old; if [ -d $(R11_SRC) ]; then mv $(R11_SRC) $(R11_SRC).old; fi
	mv $(R11_SRC).new $(R11_SRC) && rm -rf $(R11_SRC).old

.PHONY: eco-src
eco-src: $(R11_SRC)/applied

# LANE SYNTHESIS
# The patched lane RTL through the same synthesis script and settings as 1.0.
include tools/synth_copy.mk
R11_LANE_SYNTH := $(R11_DIR)/dfe_lane/synth

$(eval $(call synth_copy_rule,$(R11_LANE_SYNTH),dfe_lane,$(R11_SRC)/constraints/dfe_lane.func.sdc, \
  $(LANE_SRAM_LIB),,$(R11_SRC)/designs/dfe_lane.json,$(R11_SRC)/applied))

.PHONY: synth-lane-1.1
synth-lane-1.1: $(R11_LANE_SYNTH)/dfe_lane.v

# LANE ECO
# The routed 1.0 lane, checked and copied, takes the 1.1 logic, spare cells
# and new chain heads, and is placed and routed again in part.
include flow/lane_eco/logic.mk
include flow/lane_eco/lane_eco.mk

# BENCH
include eco/bench.mk

# CHECKS ON THE 1.1 LAYOUTS
include scripts/r1_1/checks.mk
