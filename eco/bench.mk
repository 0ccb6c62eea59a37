# BENCH OF RELEASE 1.1
# The top's bench on the patched copy, one run for each plusargs entry of the
# copy's design description. The runs start in R11_BENCH, whose build/sim
# takes their logs, so that they never overwrite the logs of the 1.0 bench.
R11_BENCH_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
R11_BENCH := $(R11_DIR)/bench
R11_BENCH_RANDOM := $(R11_DIR)/bench_random
R11_BENCH_SEEDS := 3 5 7

# $(call r11_bench_files,DESIGN JSON,FILE LIST) writes the simulator's file
# list with paths from the project's root: the SRAM and kit cell models of the
# copy, then the design's files and the bench's.
define r11_bench_files
	python3 -c 'import glob, json, os, sys; \
	  root, design = sys.argv[1:3]; source = os.path.dirname(os.path.dirname(design)); \
	  top = json.load(open(design)); \
	  files = sorted(glob.glob(source + "/rtl/macros/*.sv")) + sorted(glob.glob(source + "/tb/cells/*.sv")); \
	  print(*[os.path.join(root, path) for path in files + top["files"] + top["bench"]["files"]], sep="\n")' \
	  $(CURDIR) $(1) > $(2)
endef

r11_bench_args = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' $(1)
r11_bench_top = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(1))

# Run from a folder of its own by a second make, which reads only the tool
# macros and this file.
R11_RUN_TOP ?=
R11_RUN_ARGS ?=
r11_bench_run = $(MAKE) --no-print-directory -C $(1) -f $(CURDIR)/tools/tools.mk -f $(R11_BENCH_MK) \
  r11-bench-runs R11_RUN_TOP=$(call r11_bench_top,$(R11_SRC)/designs/panaca_dfe.json) R11_RUN_ARGS=$(2)

.PHONY: r11-bench-runs
r11-bench-runs:
	$(call bench_recipe,$(R11_RUN_TOP),files.f,$(R11_RUN_ARGS))

.PHONY: bench-1.1 bench-random-1.1 bench-monitor-bad-1.1 bench-monitor-reset-bad-1.1
bench-1.1: $(R11_SRC)/applied
	@mkdir -p $(R11_BENCH)/build/sim
	$(call r11_bench_files,$(R11_SRC)/designs/panaca_dfe.json,$(R11_BENCH)/files.f)
	$(call r11_bench_args,$(R11_SRC)/designs/panaca_dfe.json) > $(R11_BENCH)/plusargs.txt
	$(call r11_bench_run,$(R11_BENCH),plusargs.txt)

# Three random start states of every register for each run, as bench-random
# does for 1.0.
bench-random-1.1: $(R11_SRC)/applied
	@mkdir -p $(R11_BENCH_RANDOM)/build/sim
	$(call r11_bench_files,$(R11_SRC)/designs/panaca_dfe.json,$(R11_BENCH_RANDOM)/files.f)
	$(call r11_bench_args,$(R11_SRC)/designs/panaca_dfe.json) > $(R11_BENCH_RANDOM)/plusargs.txt
	for seed in $(R11_BENCH_SEEDS); do \
	  sed "s/^/$(call sim_random_rtl,$$seed,panaca_dfe) /" $(R11_BENCH_RANDOM)/plusargs.txt; \
	done > $(R11_BENCH_RANDOM)/random_args.txt
	$(call r11_bench_run,$(R11_BENCH_RANDOM),random_args.txt)

# FAILING CASE OF THE MONITOR RUN
# A monitor whose flag clear also wins over a clipped row on the same edge
# reads 0x2 where the row must keep its own flag and an earlier one is still
# set. The target passes only when the monitor run fails on that read.
MONITOR_BAD_DIR := $(R11_DIR)/bench_monitor_bad

bench-monitor-bad-1.1: $(R11_SRC)/applied
	@mkdir -p $(MONITOR_BAD_DIR)
	sed "s/sat_flags <= (sat_flags & ~cleared) | (row_valid ? row_clip : '0);/sat_flags <= (sat_flags | (row_valid ? row_clip : '0)) \& ~cleared;/" \
	  $(R11_SRC)/rtl/lane/sat_monitor.sv > $(MONITOR_BAD_DIR)/sat_monitor.sv
	@if cmp -s $(R11_SRC)/rtl/lane/sat_monitor.sv $(MONITOR_BAD_DIR)/sat_monitor.sv; then \
	  echo "bench-monitor-bad-1.1: the flag update of sat_monitor.sv was not found"; exit 1; fi
	$(call r11_bench_files,$(R11_SRC)/designs/panaca_dfe.json,$(MONITOR_BAD_DIR)/files.f.all)
	sed "s|.*/rtl/lane/sat_monitor.sv$$|$(abspath $(MONITOR_BAD_DIR))/sat_monitor.sv|" $(MONITOR_BAD_DIR)/files.f.all \
	  > $(MONITOR_BAD_DIR)/files.f
	@grep -q '^$(abspath $(MONITOR_BAD_DIR))/sat_monitor.sv$$' $(MONITOR_BAD_DIR)/files.f
	$(call bench_sim,$(call r11_bench_top,$(R11_SRC)/designs/panaca_dfe.json),$(MONITOR_BAD_DIR)/files.f,1) \
	  +test=monitor > $(MONITOR_BAD_DIR)/run.log 2>&1 || true
	@grep -m1 'read 0x[89][048c]08 gave 0x00000002, model 0x00000003$$' $(MONITOR_BAD_DIR)/run.log
	@grep -q '^BENCH FAIL$$' $(MONITOR_BAD_DIR)/run.log
	@echo "bench-monitor-bad-1.1: the monitor run failed on the flag clear that beat a clipped row, as required"

# FAILING CASE OF THE MONITOR WRITES AGAINST RST_N
# A monitor whose SAT_FLAGS survives rst_n keeps the offset flag that the
# gaps run sets before each reset. The copy still clears its flags in the
# power-up reset, because the four-state simulator would otherwise show an
# unknown value and not the kept flag. The target passes only when the gaps
# run fails on a SAT_FLAGS read that returns the kept flag after a reset.
MONITOR_RESET_BAD_DIR := $(R11_DIR)/bench_monitor_reset_bad

bench-monitor-reset-bad-1.1: $(R11_SRC)/applied
	@mkdir -p $(MONITOR_RESET_BAD_DIR)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  old = "  always_ff @(posedge clk_smp) begin\n    if (rst_smp)\n      sat_flags"; \
	  new = "  logic first_reset;\n  initial first_reset = 1;\n\n  always @(posedge clk_smp) begin\n" \
	        "    if (rst_smp === 1'"'"'b0)\n      first_reset <= 0;\n  end\n\n" \
	        "  always_ff @(posedge clk_smp) begin\n    if (rst_smp && first_reset)\n      sat_flags"; \
	  open(sys.argv[2], "w").write(text.replace(old, new))' \
	  $(R11_SRC)/rtl/lane/sat_monitor.sv $(MONITOR_RESET_BAD_DIR)/sat_monitor.sv
	@if cmp -s $(R11_SRC)/rtl/lane/sat_monitor.sv $(MONITOR_RESET_BAD_DIR)/sat_monitor.sv; then \
	  echo "bench-monitor-reset-bad-1.1: the flag reset of sat_monitor.sv was not found"; exit 1; fi
	$(call r11_bench_files,$(R11_SRC)/designs/panaca_dfe.json,$(MONITOR_RESET_BAD_DIR)/files.f.all)
	sed "s|.*/rtl/lane/sat_monitor.sv$$|$(abspath $(MONITOR_RESET_BAD_DIR))/sat_monitor.sv|" $(MONITOR_RESET_BAD_DIR)/files.f.all \
	  > $(MONITOR_RESET_BAD_DIR)/files.f
	@grep -q '^$(abspath $(MONITOR_RESET_BAD_DIR))/sat_monitor.sv$$' $(MONITOR_RESET_BAD_DIR)/files.f
	$(call bench_sim,$(call r11_bench_top,$(R11_SRC)/designs/panaca_dfe.json),$(MONITOR_RESET_BAD_DIR)/files.f,1) \
	  +test=gaps > $(MONITOR_RESET_BAD_DIR)/run.log 2>&1 || true
	@grep -m1 'read 0x[89][048c]08 gave 0x00000001, expected 0x00000000$$' $(MONITOR_RESET_BAD_DIR)/run.log
	@grep -q '^BENCH FAIL$$' $(MONITOR_RESET_BAD_DIR)/run.log
	@echo "bench-monitor-reset-bad-1.1: the gaps run failed on SAT_FLAGS kept across rst_n, as required"
