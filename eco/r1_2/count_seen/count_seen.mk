# COUNT_SEEN AFTER RESET
# The formal model runs in a folder of its own: the model files, the .sby,
# a link to the 1.2 RTL and, for the failing case, a copy of the top whose
# register hub starts accesses without waiting for reset_done.
COUNT_SEEN_DIR := $(R12_DIR)/count_seen
SBY ?= sby
COUNT_SEEN_MODEL := $(addprefix eco/r1_2/count_seen/,count_seen.sby kit_cells.sv \
  count_seen_clocks.sv count_seen_check.sv count_seen_top.sv)

# $(call count_seen_run,TASK) runs one task of the model and leaves its
# status line in COUNT_SEEN_DIR/TASK.status.
define count_seen_run
	@test -n "$(SBY)" || { echo "count-seen: no formal front end is set (SBY)"; exit 1; }
	rm -rf $(COUNT_SEEN_DIR)/$(1) && mkdir -p $(COUNT_SEEN_DIR)/$(1)/fault
	cp $(COUNT_SEEN_MODEL) $(COUNT_SEEN_DIR)/$(1)/
	ln -s $(abspath $(R12_SRC))/rtl $(COUNT_SEEN_DIR)/$(1)/rtl
	sed 's/\.reset_done    (reset_done_q),/.reset_done    (1'"'"'b1),/' $(R12_SRC)/rtl/top/panaca_dfe.sv \
	  > $(COUNT_SEEN_DIR)/$(1)/fault/panaca_dfe.sv
	@if cmp -s $(R12_SRC)/rtl/top/panaca_dfe.sv $(COUNT_SEEN_DIR)/$(1)/fault/panaca_dfe.sv; then \
	  echo "count-seen: the hub's reset_done connection was not found in panaca_dfe.sv"; exit 1; fi
	cd $(COUNT_SEEN_DIR)/$(1) && TMPDIR=/tmp timeout 300 $(SBY) -f -d run count_seen.sby $(1) \
	  > sby.log 2>&1 || true
	@grep -m1 'DONE (' $(COUNT_SEEN_DIR)/$(1)/sby.log | tee $(COUNT_SEEN_DIR)/$(1).status \
	  || { tail -20 $(COUNT_SEEN_DIR)/$(1)/sby.log; echo "DONE (none)" > $(COUNT_SEEN_DIR)/$(1).status; }
endef

.PHONY: count-seen-proof count-seen-proof-bad

# A pass needs the full proof. A failed, undecided, timed-out or broken run
# fails the target.
count-seen-proof: $(R12_SRC)/applied $(COUNT_SEEN_MODEL)
	$(call count_seen_run,proof)
	@grep -q 'DONE (PASS, rc=0)' $(COUNT_SEEN_DIR)/proof.status
	@echo "count-seen-proof: no SAT_COUNT strobe reaches the first clk_smp edges after rst_smp in any lane"

# The planted fault must give a counterexample on the strobe check itself.
count-seen-proof-bad: $(R12_SRC)/applied $(COUNT_SEEN_MODEL)
	$(call count_seen_run,bad)
	@grep -q 'DONE (FAIL, rc=2)' $(COUNT_SEEN_DIR)/bad.status
	@grep -q 'failed assertion .*count_seen_check.sv' $(COUNT_SEEN_DIR)/bad/sby.log
	@echo "count-seen-proof-bad: the hub that ignores reset_done fails the proof, as required"
