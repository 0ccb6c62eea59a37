# BENCH OF RELEASE 1.2
# The top's bench on the 1.2 copy, one run for each plusargs entry of the
# copy's design description, with the file list and plusargs macros of the
# 1.1 bench. The runs start in folders of their own under R12_DIR, whose
# build/sim takes their logs. The list keeps its twelve runs, the most that
# sign-off takes, and the mask cases join the monitor, gaps and mixed runs.
R12_BENCH_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
R12_BENCH := $(R12_DIR)/bench
R12_BENCH_RANDOM := $(R12_DIR)/bench_random
R12_BENCH_SEEDS := 3 5 7
R12_DESIGN = $(R12_SRC)/designs/panaca_dfe.json

R12_RUN_TOP ?=
R12_RUN_ARGS ?=
r12_bench_run = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/tools.mk -f $(R12_BENCH_MK) \
  r12-bench-runs R12_RUN_TOP=$(call r11_bench_top,$(R12_DESIGN)) R12_RUN_ARGS=$(2)

.PHONY: r12-bench-runs
r12-bench-runs:
	$(call bench_recipe,$(R12_RUN_TOP),files.f,$(R12_RUN_ARGS))

.PHONY: bench-1.2 bench-random-1.2
bench-1.2: $(R12_SRC)/applied
	@mkdir -p $(R12_BENCH)/build/sim
	$(call r11_bench_files,$(R12_DESIGN),$(R12_BENCH)/files.f)
	$(call r11_bench_args,$(R12_DESIGN)) > $(R12_BENCH)/plusargs.txt
	$(call r12_bench_run,$(R12_BENCH),plusargs.txt)

bench-random-1.2: $(R12_SRC)/applied
	@mkdir -p $(R12_BENCH_RANDOM)/build/sim
	$(call r11_bench_files,$(R12_DESIGN),$(R12_BENCH_RANDOM)/files.f)
	$(call r11_bench_args,$(R12_DESIGN)) > $(R12_BENCH_RANDOM)/plusargs.txt
	for seed in $(R12_BENCH_SEEDS); do \
	  sed "s/^/$(call sim_random_rtl,$$seed,panaca_dfe) /" $(R12_BENCH_RANDOM)/plusargs.txt; \
	done > $(R12_BENCH_RANDOM)/random_args.txt
	$(call r12_bench_run,$(R12_BENCH_RANDOM),random_args.txt)

# FAILING CASES OF THE COUNT MASK
# Each case edits a copy of the 1.2 sat_monitor.sv, runs one bench run on it
# and passes only when the bench fails on the expected read. An edit that no
# longer finds its line stops the case.
#   $(call r12_bad_run,DIR,RUN,PATTERN) runs +test=RUN with DIR/sat_monitor.sv
#   and looks for PATTERN in its log.
define r12_bad_run
	@if cmp -s $(R12_SRC)/rtl/lane/sat_monitor.sv $(1)/sat_monitor.sv; then \
	  echo "$@: the line to change was not found in sat_monitor.sv"; exit 1; fi
	$(call r11_bench_files,$(R12_DESIGN),$(1)/files.f.all)
	sed "s|.*/rtl/lane/sat_monitor.sv$$|$(abspath $(1))/sat_monitor.sv|" $(1)/files.f.all > $(1)/files.f
	@grep -q '^$(abspath $(1))/sat_monitor.sv$$' $(1)/files.f
	$(call bench_sim,$(call r11_bench_top,$(R12_DESIGN)),$(1)/files.f,1) +test=$(2) > $(1)/run.log 2>&1 || true
	@grep -m1 '$(3)' $(1)/run.log
	@grep -q '^BENCH FAIL$$' $(1)/run.log
endef

# A SAT_MASK write that also clears the flags its data names, as a clear
# that ignores the address bit would. In the monitor run the offset flag of
# lane 0 is lost to the first mask write of the paired writes.
MASK_BAD_DIR := $(R12_DIR)/bench_mask_bad

.PHONY: bench-mask-bad-1.2 bench-mask-count-bad-1.2 bench-mask-reset-bad-1.2 bench-mask-write-bad-1.2
bench-mask-bad-1.2: $(R12_SRC)/applied
	@mkdir -p $(MASK_BAD_DIR)
	sed 's/^\(  *assign flags_clear = \).*;$$/\1flags_strobe \&\& !flags_seen;/' \
	  $(R12_SRC)/rtl/lane/sat_monitor.sv > $(MASK_BAD_DIR)/sat_monitor.sv
	$(call r12_bad_run,$(MASK_BAD_DIR),monitor,read 0x8008 gave 0x00000000$(comma) model 0x00000001$$)
	@echo "$@: the monitor run failed on a flag cleared by a SAT_MASK write, as required"

# A count that ignores the mask counts the rows of mask 0, so in the monitor
# run the first clipping lane reads a count where the model holds 0.
MASK_COUNT_BAD_DIR := $(R12_DIR)/bench_mask_count_bad

bench-mask-count-bad-1.2: $(R12_SRC)/applied
	@mkdir -p $(MASK_COUNT_BAD_DIR)
	sed 's/^\(  *assign counted = \).*;$$/\1row_valid \&\& (|row_clip);/' \
	  $(R12_SRC)/rtl/lane/sat_monitor.sv > $(MASK_COUNT_BAD_DIR)/sat_monitor.sv
	$(call r12_bad_run,$(MASK_COUNT_BAD_DIR),monitor,read 0x8007 gave 0x0000[0-9a-f]*$(comma) model 0x00000000$$)
	@echo "$@: the monitor run failed on rows counted under mask 0, as required"

# A mask that survives rst_n keeps the value that a write acknowledged before
# the drain left in it, which the gaps run reads back. The copy still sets
# its mask in the power-up reset, because the four-state simulator would
# otherwise show an unknown value and not the kept mask.
MASK_RESET_BAD_DIR := $(R12_DIR)/bench_mask_reset_bad

bench-mask-reset-bad-1.2: $(R12_SRC)/applied
	@mkdir -p $(MASK_RESET_BAD_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  keep = "  logic first_reset;\n  initial first_reset = 1;\n\n  always @(posedge clk_smp) begin\n" \
	         "    if (rst_smp === 1'"'"'b0)\n      first_reset <= 0;\n  end\n\n"; \
	  text = re.sub(r"(  always_ff @\(posedge clk_smp\) begin\n    if \()rst_smp(\)\n +(?:sat_mask|mask_off)\w* <=)", \
	                lambda found: keep + found.group(1) + "rst_smp && first_reset" + found.group(2), text, count=1); \
	  open(sys.argv[2], "w").write(text)' \
	  $(R12_SRC)/rtl/lane/sat_monitor.sv $(MASK_RESET_BAD_DIR)/sat_monitor.sv
	$(call r12_bad_run,$(MASK_RESET_BAD_DIR),gaps,read 0x[89][048c]09 gave 0x0000000[0-9a-e]$(comma) model 0x0000000f$$)
	@echo "$@: the gaps run failed on SAT_MASK kept across rst_n, as required"

# A mask that never loads keeps 0xF, which the mixed run's random mask writes
# read back against the value written.
MASK_WRITE_BAD_DIR := $(R12_DIR)/bench_mask_write_bad

bench-mask-write-bad-1.2: $(R12_SRC)/applied
	@mkdir -p $(MASK_WRITE_BAD_DIR)
	sed 's/^\(  *assign mask_load = \).*;$$/\11'"'"'b0;/' \
	  $(R12_SRC)/rtl/lane/sat_monitor.sv > $(MASK_WRITE_BAD_DIR)/sat_monitor.sv
	$(call r12_bad_run,$(MASK_WRITE_BAD_DIR),mixed,read 0x[89][048c]09 gave 0x0000000f$(comma) model 0x0000000[0-9a-e]$$)
	@echo "$@: the mixed run failed on a SAT_MASK write that did not load, as required"
