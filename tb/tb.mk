# EXTRA BENCH RUNS
# Runs of the top's bench that stay outside the sign-off list because they
# outlast its time budget. The skew run lets the estimators settle for 60,000
# clk_smp cycles and then holds every lane's sampling time to lane 0's.
.PHONY: bench-skew
bench-skew:
	@mkdir -p build/sim
	printf '%s\n' $(wildcard rtl/macros/*.sv tb/cells/*.sv) $(TOP_RTL) $(BENCH_FILES) > build/sim/files.f
	$(call bench_recipe,$(BENCH_TOP),build/sim/files.f,tests/cases/skew_settle.args)
