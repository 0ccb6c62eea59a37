# PROJECT CHECKS
# Clock phase, four-state reset and scan shift simulations. The simulator and
# the router come in through tools/tools.mk: check_sim, sim_random_rtl,
# sim_random_cells, sim_define and PNR.
CHECKS_DIR := build/checks
CHECK_SEEDS ?= 1 2 3
CHECK_TOOLS := check_sim sim_random_rtl sim_random_cells sim_define PNR

.PHONY: phase phase-rtl phase-rtl-x phase-netlist phase-bad xprop xprop-rtl xprop-netlist xprop-bad \
        scan scan-lane scan-top scan-bad checks-tools

phase: phase-rtl phase-netlist
xprop: xprop-rtl xprop-netlist
scan: scan-lane scan-top

checks-tools:
	@$(foreach name,$(CHECK_TOOLS),$(if $(value $(name)),,echo "FAIL checks: tools/tools.mk defines no $(name)"; exit 1;)) true

# CELL MODELS
# The PDK's models under the names of every threshold flavor, written again on
# each run and never committed.
CHECK_CELLS := $(CHECKS_DIR)/cells.v
CHECK_MACROS := rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv

$(CHECK_CELLS): scripts/scan/cell_models.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan/cell_models.py $@ L SL R

# NETLISTS
# The final netlist of each level once layout has written it, the synthesized
# one until then. Every run says which one it took. The checks build neither,
# because other stages share those folders.
TOP_SYNTH_NETLIST := build/panaca_dfe/synth/panaca_dfe.v
LANE_SYNTH_NETLIST := build/dfe_lane/synth/dfe_lane.v
TOP_FINAL_DB := build/panaca_dfe/pnr/5_final.odb
LANE_FINAL_DB := build/dfe_lane/pnr/5_final.odb

# $(call db_netlist,DATABASE,NETLIST) writes the netlist of a layout database.
define db_netlist
	@mkdir -p $(dir $(2))
	@LAYOUT_DB=$(1) NETLIST_OUT=$(2) $(PNR) scripts/scan/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -5 $(2).log; echo "FAIL checks: no netlist from $(1)"; exit 1; }
	@echo "netlist $(2) from $(1)"
endef

# $(call netlist_list,DIR) lists the netlists of both levels in DIR/netlists.f.
define netlist_list
	@mkdir -p $(1)
	@if [ -f $(TOP_FINAL_DB) ]; then \
	  [ -f $(LANE_FINAL_DB) ] || { echo "FAIL checks: $(TOP_FINAL_DB) exists, $(LANE_FINAL_DB) does not"; exit 1; }; \
	  for level in panaca_dfe dfe_lane; do \
	    LAYOUT_DB=build/$$level/pnr/5_final.odb NETLIST_OUT=$(1)/$$level.v \
	      $(PNR) scripts/scan/write_netlist.tcl > $(1)/$$level.log 2>&1 \
	      || { tail -5 $(1)/$$level.log; echo "FAIL checks: no netlist from build/$$level/pnr/5_final.odb"; exit 1; }; \
	  done; \
	  echo "netlists: final layouts $(TOP_FINAL_DB) and $(LANE_FINAL_DB)"; \
	  printf '%s\n' $(1)/panaca_dfe.v $(1)/dfe_lane.v > $(1)/netlists.f; \
	else \
	  for netlist in $(TOP_SYNTH_NETLIST) $(LANE_SYNTH_NETLIST); do \
	    [ -f $$netlist ] || { echo "FAIL checks: no final layout and no $$netlist"; exit 1; }; \
	  done; \
	  echo "netlists: no final layout yet, so the synthesized $(TOP_SYNTH_NETLIST) and $(LANE_SYNTH_NETLIST)"; \
	  printf '%s\n' $(TOP_SYNTH_NETLIST) $(LANE_SYNTH_NETLIST) > $(1)/netlists.f; \
	fi
endef

# $(call check_run,NAME,LOG,TOP,FILE LIST,SEED,OPTIONS,PASS LINE) runs one
# testbench, prints its summary and passes on its verdict line alone.
define check_run
	@echo "$(1): $(notdir $(2))"
	@$(call check_sim,$(3),$(4),$(5),$(6)) > $(2) 2>&1; status=$$?; \
	grep '^FAIL' $(2) | head -8; grep -E '^(phase|xprop|scan)' $(2) | head -24; \
	verdict=$$(grep -E '^(PHASE|XPROP|SCAN) (PASS|FAIL)' $(2) | tail -1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "$(7)" ]; then \
	  echo "$${verdict:-no verdict}, exit status $$status"; echo "$(1) FAILED, see $(2)"; exit 1; \
	fi; \
	echo "$(7)"
endef

# $(call expect_fail,NAME,LOG,TOP,FILE LIST,OPTIONS,PASS LINE,PATTERN) runs a
# testbench on a bad input and passes only when it fails with PATTERN.
define expect_fail
	@$(call check_sim,$(3),$(4),1,$(5)) > $(2) 2>&1; \
	if [ "$$(grep -E '^(PHASE|XPROP|SCAN) (PASS|FAIL)' $(2) | tail -1)" = "$(6)" ]; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	elif ! grep -q -E '$(7)' $(2); then \
	  tail -5 $(2); echo "$(1): the check failed, but not on the fault"; exit 1; \
	else \
	  grep -m 2 -E '$(7)' $(2); echo "$(1): the check failed on the fault, as it must"; \
	fi
endef

# CLOCK PHASE
PHASE_DIR := $(CHECKS_DIR)/phase
PHASE_BENCH := scripts/phase/phase_monitor.sv scripts/phase/phase_tb.sv

$(PHASE_DIR)/rtl.f: checks-tools $(CHECK_CELLS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH) > $@

$(PHASE_DIR)/netlist.f: PNR_THREADS := 2
$(PHASE_DIR)/netlist.f: checks-tools $(CHECK_CELLS) FORCE
	$(call netlist_list,$(PHASE_DIR)/netlist)
	@{ cat $(PHASE_DIR)/netlist/netlists.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH); } > $@

phase-rtl: phase-rtl-x $(addprefix phase-rtl-random-,$(CHECK_SEEDS))
phase-netlist: $(addprefix phase-netlist-random-,$(CHECK_SEEDS))

phase-rtl-x: $(PHASE_DIR)/rtl.f
	$(call check_run,phase RTL from an unknown state,$(PHASE_DIR)/rtl_x.log,phase_tb,$<,1,,PHASE PASS)

phase-rtl-random-%: $(PHASE_DIR)/rtl.f
	$(call check_run,phase RTL from random state $*,$(PHASE_DIR)/rtl_random_$*.log,phase_tb,$<,$*, \
	  $(call sim_random_rtl,$*,panaca_dfe),PHASE PASS)

phase-netlist-random-%: $(PHASE_DIR)/netlist.f
	$(call check_run,phase netlist from random state $*,$(PHASE_DIR)/netlist_random_$*.log,phase_tb,$<,$*, \
	  $(call sim_random_cells,$*) $(call sim_define,NETLIST),PHASE PASS)

# The check must fail when the clk_q root runs one clk_smp cycle late.
phase-bad: checks-tools $(CHECK_CELLS)
	@mkdir -p $(PHASE_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH) tests/cases/phase_clk_q_late.sv \
	  > $(PHASE_DIR)/bad.f
	$(call expect_fail,phase-bad,$(PHASE_DIR)/bad.log,phase_tb,$(PHASE_DIR)/bad.f,$(call sim_define,PHASE_FAULT), \
	  PHASE PASS,^phase clock roots: .*clk_q without clk_h)

# FOUR-STATE RESET
XPROP_DIR := $(CHECKS_DIR)/xprop

xprop-rtl: checks-tools $(CHECK_CELLS)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) scripts/xprop/xprop_tb.sv > $(XPROP_DIR)/rtl.f
	$(call check_run,four-state RTL,$(XPROP_DIR)/rtl.log,xprop_tb,$(XPROP_DIR)/rtl.f,1,,XPROP PASS)

xprop-netlist: PNR_THREADS := 2
xprop-netlist: checks-tools $(CHECK_CELLS)
	$(call netlist_list,$(XPROP_DIR)/netlist)
	@{ cat $(XPROP_DIR)/netlist/netlists.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_CELLS) scripts/xprop/xprop_tb.sv; } \
	  > $(XPROP_DIR)/netlist.f
	$(call check_run,four-state netlist,$(XPROP_DIR)/netlist.log,xprop_tb,$(XPROP_DIR)/netlist.f,1, \
	  $(call sim_define,NETLIST),XPROP PASS)

# The check must fail when lane 2's estimator clock gate stays shut through
# the power-up reset, the design review's R2 case.
xprop-bad: checks-tools $(CHECK_CELLS)
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) scripts/xprop/xprop_tb.sv tests/cases/xprop_gate_shut.sv \
	  > $(XPROP_DIR)/bad.f
	$(call expect_fail,xprop-bad,$(XPROP_DIR)/bad.log,xprop_tb,$(XPROP_DIR)/bad.f,$(call sim_define,XPROP_FAULT), \
	  XPROP PASS,COEF_[0-9] of lane 2 .* reads x)

# SCAN SHIFT
# Chains are traced in the last database that layout has written for each
# level, after stitching, and the tracer's lengths and polarities drive the
# shift.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_STAGES := 5_final 4_route 3_cts 2_place
SCAN_UNSCANNED := '\u_clk_rst.div_count*'

# $(call last_db,LEVEL) names the newest stage database of a level.
last_db = $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),build/$(1)/pnr/$(stage).odb)))

scan-lane: PNR_THREADS := 2
scan-lane: checks-tools $(CHECK_CELLS)
	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in build/dfe_lane/pnr"; exit 1; }
	$(call db_netlist,$(call last_db,dfe_lane),$(SCAN_DIR)/lane/dfe_lane.v)
	python3 scripts/scan/chains.py --netlist $(SCAN_DIR)/lane/dfe_lane.v --top dfe_lane --chains 4 \
	  --plusargs $(SCAN_DIR)/lane/chains.plusargs
	@printf '%s\n' $(SCAN_DIR)/lane/dfe_lane.v $(CHECK_MACROS) $(CHECK_CELLS) scripts/scan/scan_tb.sv > $(SCAN_DIR)/lane/files.f
	$(call check_run,scan lane,$(SCAN_DIR)/lane/shift.log,scan_tb,$(SCAN_DIR)/lane/files.f,1, \
	  $$(cat $(SCAN_DIR)/lane/chains.plusargs),SCAN PASS)

scan-top: PNR_THREADS := 2
scan-top: checks-tools $(CHECK_CELLS)
	@[ -n "$(call last_db,panaca_dfe)" ] || { echo "FAIL scan: no layout database in build/panaca_dfe/pnr"; exit 1; }
	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in build/dfe_lane/pnr"; exit 1; }
	$(call db_netlist,$(call last_db,panaca_dfe),$(SCAN_DIR)/top/panaca_dfe.v)
	$(call db_netlist,$(call last_db,dfe_lane),$(SCAN_DIR)/top/dfe_lane.v)
	python3 scripts/scan/chains.py --netlist $(SCAN_DIR)/top/panaca_dfe.v --netlist $(SCAN_DIR)/top/dfe_lane.v \
	  --top panaca_dfe --chains 16 --block dfe_lane --block-chains 4 --unscanned $(SCAN_UNSCANNED) \
	  --plusargs $(SCAN_DIR)/top/chains.plusargs
	@printf '%s\n' $(SCAN_DIR)/top/panaca_dfe.v $(SCAN_DIR)/top/dfe_lane.v $(CHECK_MACROS) $(CHECK_CELLS) \
	  scripts/scan/scan_tb.sv > $(SCAN_DIR)/top/files.f
	$(call check_run,scan top,$(SCAN_DIR)/top/shift.log,scan_tb,$(SCAN_DIR)/top/files.f,1, \
	  $(call sim_define,TOP_LEVEL) $$(cat $(SCAN_DIR)/top/chains.plusargs),SCAN PASS)

# The check must fail on a lane whose first scan flop has its scan enable
# tied low.
scan-bad: PNR_THREADS := 2
scan-bad: checks-tools $(CHECK_CELLS)
	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in build/dfe_lane/pnr"; exit 1; }
	$(call db_netlist,$(call last_db,dfe_lane),$(SCAN_DIR)/bad/dfe_lane.v)
	python3 tests/cases/scan_enable_tied.py $(SCAN_DIR)/bad/dfe_lane.v $(SCAN_DIR)/bad/dfe_lane_bad.v
	python3 scripts/scan/chains.py --netlist $(SCAN_DIR)/bad/dfe_lane_bad.v --top dfe_lane --chains 4 \
	  --plusargs $(SCAN_DIR)/bad/chains.plusargs > $(SCAN_DIR)/bad/chains.log
	@printf '%s\n' $(SCAN_DIR)/bad/dfe_lane_bad.v $(CHECK_MACROS) $(CHECK_CELLS) scripts/scan/scan_tb.sv \
	  > $(SCAN_DIR)/bad/files.f
	$(call expect_fail,scan-bad,$(SCAN_DIR)/bad/shift.log,scan_tb,$(SCAN_DIR)/bad/files.f, \
	  $$(cat $(SCAN_DIR)/bad/chains.plusargs),SCAN PASS,^FAIL scan chain)
