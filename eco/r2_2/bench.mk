# BENCH OF RELEASE 2.2
# The top's bench on the 2.2 copy, run as the 2.0 bench is: one run for each
# plusargs entry of the copy's design description, the period of the first
# clock added last, each target in a folder of its own under R22_DIR.
R22_BENCH_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
R22_BENCH := $(R22_DIR)/bench
R22_BENCH_RANDOM := $(R22_DIR)/bench_random
R22_BENCH_SEEDS := 3 5 7
R22_DESIGN = $(R22_SRC)/designs/panaca_dfe.json

define r22_bench_args
	$(call r11_bench_args,$(R22_DESIGN)) | sed "s/$$/ +period_ns=$(1)/" > $(2)
endef

R22_RUN_TOP ?=
R22_RUN_ARGS ?=
r22_bench_run = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/tools.mk -f $(R22_BENCH_MK) \
  r22-bench-runs R22_RUN_TOP=$(call r11_bench_top,$(R22_DESIGN)) R22_RUN_ARGS=$(2)

.PHONY: r22-bench-runs
r22-bench-runs:
	$(call bench_recipe,$(R22_RUN_TOP),files.f,$(R22_RUN_ARGS))

.PHONY: bench-2.2 bench-2.2-at bench-random-2.2
bench-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_BENCH)/build/sim
	$(call r11_bench_files,$(R22_DESIGN),$(R22_BENCH)/files.f)
	$(call r22_bench_args,$(call r20_design_period,$(R22_DESIGN)),$(R22_BENCH)/plusargs.txt)
	$(call r22_bench_run,$(R22_BENCH),plusargs.txt)

# Every run at another clk_smp period, given as PERIOD in ns.
R22_BENCH_AT = $(R22_DIR)/bench_at_$(PERIOD)

bench-2.2-at: $(R22_SRC)/applied
	@if [ -z "$(PERIOD)" ]; then echo "bench-2.2-at: give the clk_smp period in ns, PERIOD=1.0"; exit 1; fi
	@mkdir -p $(R22_BENCH_AT)/build/sim
	$(call r11_bench_files,$(R22_DESIGN),$(R22_BENCH_AT)/files.f)
	$(call r22_bench_args,$(PERIOD),$(R22_BENCH_AT)/plusargs.txt)
	$(call r22_bench_run,$(R22_BENCH_AT),plusargs.txt)

bench-random-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_BENCH_RANDOM)/build/sim
	$(call r11_bench_files,$(R22_DESIGN),$(R22_BENCH_RANDOM)/files.f)
	$(call r22_bench_args,$(call r20_design_period,$(R22_DESIGN)),$(R22_BENCH_RANDOM)/plusargs.txt)
	for seed in $(R22_BENCH_SEEDS); do \
	  sed "s/^/$(call sim_random_rtl,$$seed,panaca_dfe) /" $(R22_BENCH_RANDOM)/plusargs.txt; \
	done > $(R22_BENCH_RANDOM)/random_args.txt
	$(call r22_bench_run,$(R22_BENCH_RANDOM),random_args.txt)

# FAILING CASE OF THE EDGE CHECK
# The workload run at 0.909 ns, whose half period is not a whole picosecond,
# must stop at the bench's clk_smp edge check.
R22_EDGE_BAD := $(R22_DIR)/bench_edge_bad

.PHONY: bench-edge-bad-2.2
bench-edge-bad-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_EDGE_BAD)
	$(call r11_bench_files,$(R22_DESIGN),$(R22_EDGE_BAD)/files.f)
	$(call bench_sim,$(call r11_bench_top,$(R22_DESIGN)),$(R22_EDGE_BAD)/files.f,1) +test=workload +period_ns=0.909 \
	  > $(R22_EDGE_BAD)/run.log 2>&1 || true
	@grep -m1 'clk_smp edge [0-9]* at [0-9.]* ns, the scoreboard places it at [0-9.]* ns: half of 0.9090 ns is not a whole picosecond$$' \
	  $(R22_EDGE_BAD)/run.log
	@grep -q '^BENCH FAIL$$' $(R22_EDGE_BAD)/run.log
	@echo "bench-edge-bad-2.2: the workload run stopped at the clk_smp edge check at 0.909 ns, as required"

# FAILING CASE OF THE DERIVED RESPONSE BOUNDS
# The log run with every log read made to wait one clk_q cycle. A read of a
# frozen log then takes 9 clk_cfg edges against the bench's bound of 8, and
# the target passes only when the run fails on that bound.
R22_BOUND_BAD := $(R22_DIR)/bench_bound_bad

.PHONY: bench-bound-bad-2.2
bench-bound-bad-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_BOUND_BAD)
	cp $(R22_SRC)/rtl/lane/coef_log.sv $(R22_BOUND_BAD)/coef_log.sv
	patch -s $(R22_BOUND_BAD)/coef_log.sv tests/cases/log_read_wait.patch
	$(call r11_bench_files,$(R22_DESIGN),$(R22_BOUND_BAD)/files.f.all)
	sed "s|.*/rtl/lane/coef_log.sv$$|$(abspath $(R22_BOUND_BAD))/coef_log.sv|" $(R22_BOUND_BAD)/files.f.all \
	  > $(R22_BOUND_BAD)/files.f
	@grep -q '^$(abspath $(R22_BOUND_BAD))/coef_log.sv$$' $(R22_BOUND_BAD)/files.f
	$(call bench_sim,$(call r11_bench_top,$(R22_DESIGN)),$(R22_BOUND_BAD)/files.f,1) +test=log +cfg_period_ns=4.95 \
	  +period_ns=$(call r20_design_period,$(R22_DESIGN)) > $(R22_BOUND_BAD)/run.log 2>&1 || true
	@grep -m1 'cfg_ack of a log low-half access .* after 9 clk_cfg edges, bound 8$$' $(R22_BOUND_BAD)/run.log
	@grep -q '^BENCH FAIL$$' $(R22_BOUND_BAD)/run.log
	@echo "bench-bound-bad-2.2: the response-time check failed on the slow log read at the 2.2 period, as required"

# FAILING CASE OF THE TOP READ EDGE
# A register hub whose read data register takes the top read value on every
# clk_q edge on which the address is neither a lane nor an accumulator low
# half, and not only on the edge that starts a read, so that CORR_CTRL and
# CORR_SWEEPS reach cfg_rdata as they stood shortly before cfg_ack. The corr
# run reads CORR_SWEEPS against sweep ends, and the target passes only when
# such a read fails against the model.
R22_READ_EDGE_BAD := $(R22_DIR)/bench_read_edge_bad

.PHONY: bench-read-edge-bad-2.2
bench-read-edge-bad-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_READ_EDGE_BAD)
	cp $(R22_SRC)/rtl/top/reg_hub.sv $(R22_READ_EDGE_BAD)/reg_hub.sv
	patch -s $(R22_READ_EDGE_BAD)/reg_hub.sv eco/r2_2/cases/hub_read_late.patch
	$(call r11_bench_files,$(R22_DESIGN),$(R22_READ_EDGE_BAD)/files.f.all)
	sed "s|.*/rtl/top/reg_hub.sv$$|$(abspath $(R22_READ_EDGE_BAD))/reg_hub.sv|" $(R22_READ_EDGE_BAD)/files.f.all \
	  > $(R22_READ_EDGE_BAD)/files.f
	@grep -q '^$(abspath $(R22_READ_EDGE_BAD))/reg_hub.sv$$' $(R22_READ_EDGE_BAD)/files.f
	$(call bench_sim,$(call r11_bench_top,$(R22_DESIGN)),$(R22_READ_EDGE_BAD)/files.f,1) +test=corr \
	  +period_ns=$(call r20_design_period,$(R22_DESIGN)) > $(R22_READ_EDGE_BAD)/run.log 2>&1 || true
	@grep -m1 'read 0x0003 gave 0x[0-9a-f]*, model 0x[0-9a-f]*$$' $(R22_READ_EDGE_BAD)/run.log
	@grep -m1 '[0-9]* CORR_SWEEPS reads against sweep ends, [0-9]* of them overtaken by the end$$' $(R22_READ_EDGE_BAD)/run.log
	@grep -m1 ': [0-9]* mismatches$$' $(R22_READ_EDGE_BAD)/run.log
	@grep -q '^BENCH FAIL$$' $(R22_READ_EDGE_BAD)/run.log
	@echo "bench-read-edge-bad-2.2: the corr run failed on a CORR_SWEEPS read of a hub that takes top reads late, as required"
