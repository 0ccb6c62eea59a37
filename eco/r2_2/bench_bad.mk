# THE THREE 2.2 TESTS
# The tone, power_order and release_pulse tests of the 2.2 bench, on the 2.2
# RTL, where each must pass, and on the 2.0 RTL, where each must fail with
# its own verdict. The list runs skew, reset_cfg and reset_smp hold the same
# checks, and these targets run them alone. power_order acts only from a
# random power-up state, so it runs from one start state for each seed below.
# Five of these thirty start states show the unrequested write on the 2.0
# RTL, and at that rate thirty draws miss it with a chance under 1%.
R22_FAULTS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
R22_FAULTS_DESIGN = $(R22_SRC)/designs/panaca_dfe.json
R22_FAULTS := $(R22_DIR)/bench_faults
R22_BAD := $(R22_DIR)/bench_bad
POWER_ORDER_SEEDS := $(shell seq 1 30)

r22_faults_period = $(call r20_design_period,$(R22_FAULTS_DESIGN))

# $(call r22_unmended_files,FILE LIST) writes the file list of the 2.2 bench
# and model with the RTL of the 2.0 copy.
define r22_unmended_files
	$(call r11_bench_files,$(R22_FAULTS_DESIGN),$(1).all)
	sed "s|/$(R22_SRC)/rtl/|/$(R20_SRC)/rtl/|" $(1).all > $(1)
	@grep -q '/$(R20_SRC)/rtl/lane/lms_est.sv$$' $(1)
	@grep -q '/$(R22_SRC)/tb/panaca_dfe_tb.sv$$' $(1)
	@! grep -q '/$(R22_SRC)/rtl/' $(1)
endef

R22_FAULTS_TOP ?=
R22_FAULTS_ARGS ?=

.PHONY: r22-fault-runs
r22-fault-runs:
	$(call bench_recipe,$(R22_FAULTS_TOP),files.f,$(R22_FAULTS_ARGS))

# ON THE 2.2 RTL
# The short tone scene of the list, the 40,000-cycle scene with the slower
# steps, the release pulses and every power_order state.
.PHONY: bench-faults-2.2
bench-faults-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_FAULTS)/build/sim
	$(call r11_bench_files,$(R22_FAULTS_DESIGN),$(R22_FAULTS)/files.f)
	{ echo "+test=tone"; \
	  echo "+test=tone +tone_cycles=40000 +tone_mu_a=04040c0c +tone_mu_b=04040404"; \
	  echo "+test=release_pulse"; \
	  for seed in $(POWER_ORDER_SEEDS); do \
	    echo "$(call sim_random_rtl,$$seed,panaca_dfe) +test=power_order +seed=$$seed"; \
	  done; } | sed "s/$$/ +period_ns=$(r22_faults_period)/" > $(R22_FAULTS)/plusargs.txt
	$(MAKE) --no-print-directory -C $(R22_FAULTS) -f $(CURDIR)/tools/tools.mk -f $(R22_FAULTS_MK) r22-fault-runs \
	  R22_FAULTS_TOP=$(call r11_bench_top,$(R22_FAULTS_DESIGN)) R22_FAULTS_ARGS=plusargs.txt

# ON THE 2.0 RTL
.PHONY: bench-tone-bad-2.0 bench-power-order-bad-2.0 bench-release-pulse-bad-2.0 bench-faults-bad-2.0
bench-faults-bad-2.0: bench-tone-bad-2.0 bench-power-order-bad-2.0 bench-release-pulse-bad-2.0

bench-tone-bad-2.0: $(R22_SRC)/applied $(R20_SRC)/applied
	@mkdir -p $(R22_BAD)/tone
	$(call r22_unmended_files,$(R22_BAD)/tone/files.f)
	$(call bench_sim,$(call r11_bench_top,$(R22_FAULTS_DESIGN)),$(R22_BAD)/tone/files.f,1) +test=tone \
	  +period_ns=$(r22_faults_period) > $(R22_BAD)/tone/run.log 2>&1 || true
	@grep -m1 'adapting on the tone at 0.15625 of the full rate leaves -*[0-9.]* dB against the ideal tone, [0-9.]* dB before$$' \
	  $(R22_BAD)/tone/run.log
	@grep -m1 '[0-9]* coefficients at a rail after adapting on the tone at 0.15625 of the full rate$$' $(R22_BAD)/tone/run.log
	@grep -q '^BENCH FAIL$$' $(R22_BAD)/tone/run.log
	@echo "bench-tone-bad-2.0: adapting on the tone at 5/32 made the 2.0 output worse, as required"

bench-power-order-bad-2.0: $(R22_SRC)/applied $(R20_SRC)/applied
	@mkdir -p $(R22_BAD)/power_order
	$(call r22_unmended_files,$(R22_BAD)/power_order/files.f)
	@shown=0; \
	for seed in $(POWER_ORDER_SEEDS); do \
	  log=$(R22_BAD)/power_order/seed_$$seed.log; \
	  $(call bench_sim,$(call r11_bench_top,$(R22_FAULTS_DESIGN)),$(R22_BAD)/power_order/files.f,1) \
	    $(call sim_random_rtl,$$seed,panaca_dfe) +test=power_order +seed=$$seed +period_ns=$(r22_faults_period) \
	    > $$log 2>&1; \
	  if grep -q 'SCRATCH reads 0x[0-9a-f]* after power-up with rst_cfg_n after rst_n, a write that cfg_req never asked for$$' $$log \
	    && grep -q '^BENCH FAIL$$' $$log; then \
	    shown=$$((shown + 1)); grep -m1 'SCRATCH reads' $$log; \
	  fi; \
	done; \
	echo "bench-power-order-bad-2.0: $$shown of $(words $(POWER_ORDER_SEEDS)) random start states wrote SCRATCH unasked"; \
	[ $$shown -gt 0 ]

bench-release-pulse-bad-2.0: $(R22_SRC)/applied $(R20_SRC)/applied
	@mkdir -p $(R22_BAD)/release_pulse
	$(call r22_unmended_files,$(R22_BAD)/release_pulse/files.f)
	$(call bench_sim,$(call r11_bench_top,$(R22_FAULTS_DESIGN)),$(R22_BAD)/release_pulse/files.f,1) +test=release_pulse \
	  +period_ns=$(r22_faults_period) > $(R22_BAD)/release_pulse/run.log 2>&1 || true
	@for ahead in 1 2; do \
	  grep -m1 "reset_done rose [0-9]* edges after a one-edge rst_n pulse at the release end minus $$ahead, [0-9]* after one at the release end minus 8$$" \
	    $(R22_BAD)/release_pulse/run.log || exit 1; \
	done
	@grep -q '^BENCH FAIL$$' $(R22_BAD)/release_pulse/run.log
	@echo "bench-release-pulse-bad-2.0: one-edge rst_n pulses 1 and 2 edges before reset_done did not restart the 2.0 release, as required"

# SETTLING OF THE ESTIMATORS
# The settle run on the 2.2 RTL at its own steps and with every MU_j one
# lower, 163,840 clk_smp cycles each. The fit of each 1,024-cycle window and
# the worst residuals of the lanes stand in the logs under build/sim.
R22_SETTLE := $(R22_DIR)/bench_settle

.PHONY: bench-settle-2.2
bench-settle-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_SETTLE)/build/sim
	$(call r11_bench_files,$(R22_FAULTS_DESIGN),$(R22_SETTLE)/files.f)
	{ echo "+test=settle"; echo "+test=settle +settle_mu_a=02020909 +settle_mu_b=02020202"; } \
	  | sed "s/$$/ +period_ns=$(r22_faults_period)/" > $(R22_SETTLE)/plusargs.txt
	$(MAKE) --no-print-directory -C $(R22_SETTLE) -f $(CURDIR)/tools/tools.mk -f $(R22_FAULTS_MK) r22-fault-runs \
	  R22_FAULTS_TOP=$(call r11_bench_top,$(R22_FAULTS_DESIGN)) R22_FAULTS_ARGS=plusargs.txt
	@grep -H 'worst\|^settle MU' $(R22_SETTLE)/build/sim/*.log

# LONG TONE RUNS
# The tone test on the 2.2 RTL for 160,000 clk_smp cycles: the tone at 5/32
# of the full rate at the list's steps and at the slower steps of the scene
# that showed the fault, and tones at 3/32 and 7/32 at the list's steps.
# The bench sets the tone run's watchdog for the list's 8,000 cycles and
# lengthens every watchdog by +skew_cycles, which only the skew run reads
# otherwise, so these runs pass it to cover their length.
R22_TONE_LONG := $(R22_DIR)/bench_tone_long

.PHONY: bench-tone-long-2.2
bench-tone-long-2.2: $(R22_SRC)/applied
	@mkdir -p $(R22_TONE_LONG)/build/sim
	$(call r11_bench_files,$(R22_FAULTS_DESIGN),$(R22_TONE_LONG)/files.f)
	{ echo "+tone_mu_a=03030b0b +tone_mu_b=03030303"; \
	  echo "+tone_mu_a=04040c0c +tone_mu_b=04040404"; \
	  echo "+tone_mu_a=03030b0b +tone_mu_b=03030303 +tone_freq=0.09375"; \
	  echo "+tone_mu_a=03030b0b +tone_mu_b=03030303 +tone_freq=0.21875"; } \
	  | sed "s/^/+test=tone +tone_cycles=160000 /; s/$$/ +skew_cycles=200000 +period_ns=$(r22_faults_period)/" \
	  > $(R22_TONE_LONG)/plusargs.txt
	$(MAKE) --no-print-directory -C $(R22_TONE_LONG) -f $(CURDIR)/tools/tools.mk -f $(R22_FAULTS_MK) r22-fault-runs \
	  R22_FAULTS_TOP=$(call r11_bench_top,$(R22_FAULTS_DESIGN)) R22_FAULTS_ARGS=plusargs.txt
	@grep -h 'dB after' $(R22_TONE_LONG)/build/sim/*.log
