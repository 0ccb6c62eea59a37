# EXTRA BENCH RUNS
# Runs of the top's bench that stay outside the sign-off list because they
# outlast its time budget. The skew run lets the estimators settle for 60,000
# clk_smp cycles and then holds every lane's sampling time to lane 0's.
.PHONY: bench-skew
bench-skew:
	@mkdir -p build/sim
	printf '%s\n' $(wildcard rtl/macros/*.sv tb/cells/*.sv) $(TOP_RTL) $(BENCH_FILES) > build/sim/files.f
	$(call bench_recipe,$(BENCH_TOP),build/sim/files.f,tests/cases/skew_settle.args)

# The bench from random start states of every register in the design, three
# draws for each run, so that each reset acts on a state that no run of the
# list starts from.
BENCH_RANDOM_SEEDS := 3 5 7

.PHONY: bench-random
bench-random:
	@mkdir -p build/sim
	printf '%s\n' $(wildcard rtl/macros/*.sv tb/cells/*.sv) $(TOP_RTL) $(BENCH_FILES) > build/sim/files.f
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' \
	  designs/panaca_dfe.json > build/sim/plusargs.txt
	for seed in $(BENCH_RANDOM_SEEDS); do \
	  sed "s/^/$(call sim_random_rtl,$$seed,panaca_dfe) /" build/sim/plusargs.txt; \
	done > build/sim/random_args.txt
	$(call bench_recipe,$(BENCH_TOP),build/sim/files.f,build/sim/random_args.txt)

# FAILING CASE OF THE RESPONSE-TIME CHECK
# A lane whose log reads always wait one clk_q cycle answers a read of a
# frozen log one edge past its bound. The target passes only when the log run
# fails on that bound.
BOUND_BAD_DIR := build/bench/bound_bad

.PHONY: bench-bound-bad
bench-bound-bad:
	@mkdir -p $(BOUND_BAD_DIR)
	cp rtl/lane/coef_log.sv $(BOUND_BAD_DIR)/coef_log.sv
	patch -s $(BOUND_BAD_DIR)/coef_log.sv tests/cases/log_read_wait.patch
	printf '%s\n' $(patsubst rtl/lane/coef_log.sv,$(BOUND_BAD_DIR)/coef_log.sv, \
	  $(wildcard rtl/macros/*.sv tb/cells/*.sv) $(TOP_RTL) $(BENCH_FILES)) > $(BOUND_BAD_DIR)/files.f
	$(call bench_sim,$(BENCH_TOP),$(BOUND_BAD_DIR)/files.f,1) +test=log +cfg_period_ns=4.95 \
	  > $(BOUND_BAD_DIR)/run.log 2>&1 || true
	@grep -m1 'cfg_ack of a log low-half access .* bound 9$$' $(BOUND_BAD_DIR)/run.log
	@grep -q '^BENCH FAIL$$' $(BOUND_BAD_DIR)/run.log
	@echo "bench-bound-bad: the response-time check failed on the slow log read, as required"
