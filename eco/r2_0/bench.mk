# BENCH OF RELEASE 2.0
# The top's bench on the 2.0 copy, one run for each plusargs entry of the
# copy's design description, with the file list and plusargs macros of the
# 1.1 bench. Sign-off adds the period of the first clock to every run, and so
# do these targets, so the runs see clk_smp at 0.908 ns unless PERIOD names
# another. The runs start in folders of their own under R20_DIR, whose
# build/sim takes their logs.
R20_BENCH_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
R20_BENCH := $(R20_DIR)/bench
R20_BENCH_RANDOM := $(R20_DIR)/bench_random
R20_BENCH_SEEDS := 3 5 7
R20_DESIGN = $(R20_SRC)/designs/panaca_dfe.json

r20_design_period = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

# $(call r20_bench_args,PERIOD,FILE) writes the design's plusargs with the
# period last, as sign-off passes it.
define r20_bench_args
	$(call r11_bench_args,$(R20_DESIGN)) | sed "s/$$/ +period_ns=$(1)/" > $(2)
endef

R20_RUN_TOP ?=
R20_RUN_ARGS ?=
r20_bench_run = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/tools.mk -f $(R20_BENCH_MK) \
  r20-bench-runs R20_RUN_TOP=$(call r11_bench_top,$(R20_DESIGN)) R20_RUN_ARGS=$(2)

.PHONY: r20-bench-runs
r20-bench-runs:
	$(call bench_recipe,$(R20_RUN_TOP),files.f,$(R20_RUN_ARGS))

.PHONY: bench-2.0 bench-2.0-at bench-random-2.0
bench-2.0: $(R20_SRC)/applied
	@mkdir -p $(R20_BENCH)/build/sim
	$(call r11_bench_files,$(R20_DESIGN),$(R20_BENCH)/files.f)
	$(call r20_bench_args,$(call r20_design_period,$(R20_DESIGN)),$(R20_BENCH)/plusargs.txt)
	$(call r20_bench_run,$(R20_BENCH),plusargs.txt)

# Every run at another clk_smp period, for example make bench-2.0-at
# PERIOD=1.0 for the 1.x clock or PERIOD=0.95 between the two grades.
PERIOD ?=
R20_BENCH_AT := $(R20_DIR)/bench_at_$(PERIOD)

bench-2.0-at: $(R20_SRC)/applied
	@if [ -z "$(PERIOD)" ]; then echo "bench-2.0-at: give the clk_smp period in ns, PERIOD=1.0"; exit 1; fi
	@mkdir -p $(R20_BENCH_AT)/build/sim
	$(call r11_bench_files,$(R20_DESIGN),$(R20_BENCH_AT)/files.f)
	$(call r20_bench_args,$(PERIOD),$(R20_BENCH_AT)/plusargs.txt)
	$(call r20_bench_run,$(R20_BENCH_AT),plusargs.txt)

# Three random start states of every register for each run, as bench-random
# does for 1.0.
bench-random-2.0: $(R20_SRC)/applied
	@mkdir -p $(R20_BENCH_RANDOM)/build/sim
	$(call r11_bench_files,$(R20_DESIGN),$(R20_BENCH_RANDOM)/files.f)
	$(call r20_bench_args,$(call r20_design_period,$(R20_DESIGN)),$(R20_BENCH_RANDOM)/plusargs.txt)
	for seed in $(R20_BENCH_SEEDS); do \
	  sed "s/^/$(call sim_random_rtl,$$seed,panaca_dfe) /" $(R20_BENCH_RANDOM)/plusargs.txt; \
	done > $(R20_BENCH_RANDOM)/random_args.txt
	$(call r20_bench_run,$(R20_BENCH_RANDOM),random_args.txt)

# FAILING CASE OF THE EDGE CHECK
# At 0.909 ns the half period of clk_smp (454.5 ps) is not a whole picosecond,
# so the simulator's edges leave the times that the scoreboard computes. The
# target passes only when the workload run stops at the edge check with its
# message.
EDGE_BAD_DIR := $(R20_DIR)/bench_edge_bad

.PHONY: bench-edge-bad-2.0
bench-edge-bad-2.0: $(R20_SRC)/applied
	@mkdir -p $(EDGE_BAD_DIR)
	$(call r11_bench_files,$(R20_DESIGN),$(EDGE_BAD_DIR)/files.f)
	$(call bench_sim,$(call r11_bench_top,$(R20_DESIGN)),$(EDGE_BAD_DIR)/files.f,1) +test=workload +period_ns=0.909 \
	  > $(EDGE_BAD_DIR)/run.log 2>&1 || true
	@grep -m1 'clk_smp edge [0-9]* at [0-9.]* ns, the scoreboard places it at [0-9.]* ns: half of 0.9090 ns is not a whole picosecond$$' \
	  $(EDGE_BAD_DIR)/run.log
	@grep -q '^BENCH FAIL$$' $(EDGE_BAD_DIR)/run.log
	@echo "bench-edge-bad-2.0: the workload run stopped at the clk_smp edge check at 0.909 ns, as required"

# FAILING CASE OF THE DERIVED RESPONSE BOUNDS
# The log run at 0.908 ns with every log read made to wait one clk_q cycle,
# as bench-bound-bad does at 1.0 ns. A read of a frozen log then takes 9
# clk_cfg edges against the bound of 8 that the bench derives for clk_q at
# 3.632 ns, and the target passes only when the run fails on that bound.
BOUND_BAD_2_0_DIR := $(R20_DIR)/bench_bound_bad

.PHONY: bench-bound-bad-2.0
bench-bound-bad-2.0: $(R20_SRC)/applied
	@mkdir -p $(BOUND_BAD_2_0_DIR)
	cp $(R20_SRC)/rtl/lane/coef_log.sv $(BOUND_BAD_2_0_DIR)/coef_log.sv
	patch -s $(BOUND_BAD_2_0_DIR)/coef_log.sv tests/cases/log_read_wait.patch
	$(call r11_bench_files,$(R20_DESIGN),$(BOUND_BAD_2_0_DIR)/files.f.all)
	sed "s|.*/rtl/lane/coef_log.sv$$|$(abspath $(BOUND_BAD_2_0_DIR))/coef_log.sv|" $(BOUND_BAD_2_0_DIR)/files.f.all \
	  > $(BOUND_BAD_2_0_DIR)/files.f
	@grep -q '^$(abspath $(BOUND_BAD_2_0_DIR))/coef_log.sv$$' $(BOUND_BAD_2_0_DIR)/files.f
	$(call bench_sim,$(call r11_bench_top,$(R20_DESIGN)),$(BOUND_BAD_2_0_DIR)/files.f,1) +test=log +cfg_period_ns=4.95 \
	  +period_ns=$(call r20_design_period,$(R20_DESIGN)) > $(BOUND_BAD_2_0_DIR)/run.log 2>&1 || true
	@grep -m1 'cfg_ack of a log low-half access .* after 9 clk_cfg edges, bound 8$$' $(BOUND_BAD_2_0_DIR)/run.log
	@grep -q '^BENCH FAIL$$' $(BOUND_BAD_2_0_DIR)/run.log
	@echo "bench-bound-bad-2.0: the response-time check failed on the slow log read at the 2.0 period, as required"
