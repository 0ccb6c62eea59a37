# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 2
EQUIV_THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH = $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)
PNR_SHELL = $(LAYPNR) -no_init -no_splash -threads $(PNR_THREADS)

# $(call pnr_netlist,DATABASE,NETLIST,LOG) writes the Verilog netlist of a
# layout database.
pnr_netlist = printf 'write_verilog %s\nexit\n' $(2) | $(PNR_SHELL) -db $(1) > $(3) 2>&1
SIM = $(POPPY) sim --threads $(SIM_THREADS)
SYNTH_VERSION = $(shell $(GATESYN) --version)

empty :=
space := $(empty) $(empty)
comma := ,

# CONTENT STAMPS
# A stage depends on a stamp file that holds the checksums of its inputs and
# the words of its command. The stamp is rewritten only when that text
# changes, so the stage reruns on a change of content and never on a date
# alone. A layout stage can use the same rule:
#   $(eval $(call stamp_rule,STAMP,INPUT FILES,COMMAND WORDS))
#   OUTPUT: STAMP
.PHONY: FORCE
FORCE:

define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SYNTHESIS
# $(call synth_rule,TOP,SDC,MACRO LIBS,BLACKBOXES,RTL FILES)
# writes build/TOP/synth/TOP.v with its reports and the stages that guide the
# equivalence check.
define synth_rule
$(eval $(call stamp_rule,build/$(1)/synth/inputs.sum,$(2) $(5) tools/synth.tcl,$(3) $(4) $(SYNTH_VERSION)))
build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sum
	rm -rf build/$(1)/synth/stages
	$(SYNTH) top=$(1) out=build/$(1)/synth sdc=$(2) threads=$(SYNTH_THREADS) \
	  $(addprefix macro_lib=,$(3)) $(addprefix blackbox=,$(4)) $(5) \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' build/$(1)/synth/synth.log
endef

# EQUIVALENCE
# $(call equiv_rule,TOP,DIR,RTL FILES,NETLIST,STAGES,CLOCKS,SCAN OUTPUTS,LIBS,EXIT)
# compares NETLIST with the RTL, the scan enable held low, and writes
# DIR/verdict.txt when the checker ends with EXIT: 0 for a proof, 1 for a
# netlist with a planted fault, which must be found unequal. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below. Scan outputs are taken off
# both sides because the RTL ties them low.
define equiv_rule
$(2)/verdict.txt: $(4) $(3) tools/drop_ports.py
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(8)) $(addprefix --remove-port ,$(7)) \
	  -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(4) $(2)/in/net.v $(7)
	cp -r $(5) $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(8)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(6)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
	cd $$$$(realpath $(2)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$$$? > status.txt; }
	@grep -m1 Verdict $(2)/run.log || tail -20 $(2)/run.log
	@if [ "$$$$(cat $(2)/status.txt)" != "$(9)" ]; then \
	  echo "equivalence: exit $$$$(cat $(2)/status.txt), expected $(9)"; exit 1; fi
	grep -m1 Verdict $(2)/run.log > $$@
endef

# BENCH
# $(call bench_recipe,TOP,FILE LIST,PLUSARGS FILE) runs the bench once for
# each line of the plusargs file, from the project's root, and passes when
# every run exits 0 and ends with BENCH PASS.
define bench_recipe
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  if $(call bench_sim,$(1),$(2),1) $$args > build/sim/$$name.log 2>&1 \
	    && [ "$$(tail -1 build/sim/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$name FAILED"; tail -5 build/sim/$$name.log; \
	  fi; \
	done < $(3); \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# $(call bench_sim,TOP,FILE LIST,SEED) runs the bench once, with its plusargs
# after it.
bench_sim = $(SIM) -f $(2) --top $(1) --seed $(3)

# PROJECT CHECK SIMULATIONS
# $(call check_sim,TOP,FILE LIST,SEED,OPTIONS) runs one testbench of the
# project's own checks, without the cells' timing.
check_sim = $(SIM) -f $(2) --top $(1) --seed $(3) -nospecify $(4)

# $(call check_sim_timed,TOP,FILE LIST,SEED,OPTIONS) runs one testbench with
# the cells' delay paths and without timing checks.
check_sim_timed = $(SIM) -f $(2) --top $(1) --seed $(3) -notimingchecks $(4)

# $(call sim_sdf,SCOPE,FILE) gives one instance the late delays of an SDF file.
sim_sdf = -sdf max:$(1)=$(2)

# Options: registers of one RTL module from a random start state, kit cell
# registers of a netlist from a random start state, and a define.
sim_random_rtl = --two-state=random:$(1) --two-state-module $(2)
sim_random_cells = -initreg random:$(1)
sim_define = -D $(1)
