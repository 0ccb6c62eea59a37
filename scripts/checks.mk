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
# The netlist runs take the final layouts of both levels as they stand when
# the run starts. Databases, parasitics and the lane's timing views are copied
# first, so that a layout written during the run cannot mix two versions, and
# each level's netlist and delay files are written from that copy.
PHASE_DIR := $(CHECKS_DIR)/phase
PHASE_LAYOUT := $(PHASE_DIR)/layout
PHASE_BENCH := scripts/phase/phase_monitor.sv scripts/phase/phase_tb.sv
PHASE_CORNERS := ss ff
PHASE_TIMED_SEEDS ?= $(CHECK_SEEDS)

# A timed run takes about 10 ms of wall time for each clk_smp cycle, so it
# keeps every fixed list of resets and fewer random ones. The timed failing
# case stops after a few random resets.
PHASE_TIMED_ARGS := +random_pulses=4 +mixed_pulses=6
PHASE_BAD_TIMED_ARGS := +random_only=1 +random_pulses=2 +mixed_pulses=4

.PHONY: phase-timed phase-tools phase-bad-rtl phase-bad-timed phase-bad-late

phase: phase-rtl phase-netlist phase-timed
phase-rtl: phase-rtl-x $(addprefix phase-rtl-random-,$(CHECK_SEEDS))
phase-netlist: $(addprefix phase-netlist-random-,$(CHECK_SEEDS))
phase-timed: $(addprefix phase-timed-ss-,$(PHASE_TIMED_SEEDS)) phase-timed-ff-1
phase-bad: phase-bad-rtl phase-bad-timed phase-bad-late

# Timed runs keep the cells' delay paths, which the zero-delay form of the
# simulator command turns off, and take the delays of one SDF file for each
# instance of a level.
PHASE_TOOLS := check_sim_timed sim_sdf

phase-tools: checks-tools
	@$(foreach name,$(PHASE_TOOLS),$(if $(value $(name)),,echo "FAIL phase: tools/tools.mk defines no $(name)"; exit 1;)) true

phase-timed-%: check_sim = $(check_sim_timed)
phase-bad-timed: check_sim = $(check_sim_timed)

# FINAL LAYOUTS
# $(call phase_delays,LEVEL,MACRO VIEWS) writes the netlist of one level and
# its delay file at each corner. The views may name the corner as $$corner.
define phase_delays
	@for corner in $(PHASE_CORNERS); do \
	  PHASE_CORNER=$$corner PHASE_DB=$(PHASE_LAYOUT)/$(1).odb PHASE_SPEF=$(PHASE_LAYOUT)/$(1).spef \
	    PHASE_LIBS="$(2)" PHASE_NETLIST=$(PHASE_LAYOUT)/$(1).v PHASE_SDF=$(PHASE_LAYOUT)/$(1).$$corner.sdf \
	    $(PNR) scripts/phase/layout_delays.tcl > $(PHASE_LAYOUT)/$(1).$$corner.log 2>&1 \
	    || { tail -5 $(PHASE_LAYOUT)/$(1).$$corner.log; echo "FAIL phase: no delays of $(1) at $$corner"; exit 1; }; \
	done
endef

$(PHASE_LAYOUT)/layouts.txt: PNR_THREADS := 2
$(PHASE_LAYOUT)/layouts.txt: checks-tools FORCE
	@for level in panaca_dfe dfe_lane; do \
	  [ -f build/$$level/pnr/5_final.odb ] || { echo "FAIL phase: no final layout in build/$$level/pnr"; exit 1; }; \
	done
	@rm -rf $(PHASE_LAYOUT) && mkdir -p $(PHASE_LAYOUT)
	@cp build/panaca_dfe/pnr/5_final.odb $(PHASE_LAYOUT)/panaca_dfe.odb
	@cp build/panaca_dfe/pnr/5_final.spef $(PHASE_LAYOUT)/panaca_dfe.spef
	@cp build/dfe_lane/pnr/5_final.odb $(PHASE_LAYOUT)/dfe_lane.odb
	@cp build/dfe_lane/pnr/dfe_lane.ss.spef $(PHASE_LAYOUT)/dfe_lane.spef
	@cp build/dfe_lane/pnr/dfe_lane.ss.lib build/dfe_lane/pnr/dfe_lane.ff.lib $(PHASE_LAYOUT)/
	$(call phase_delays,dfe_lane,$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib)
	$(call phase_delays,panaca_dfe,$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PHASE_LAYOUT)/dfe_lane.$$corner.lib)
	@for corner in $(PHASE_CORNERS); do \
	  python3 scripts/phase/sdf_zero_paths.py $(PHASE_LAYOUT)/panaca_dfe.$$corner.sdf \
	    $(PHASE_LAYOUT)/panaca_dfe.$$corner.top.sdf dfe_lane || exit 1; \
	done
	@cd $(PHASE_LAYOUT) && sha256sum panaca_dfe.odb dfe_lane.odb > $(@F)
	@echo "netlists and delays: final layouts build/panaca_dfe/pnr/5_final.odb and build/dfe_lane/pnr/5_final.odb"
	@sed 's/^/  /' $@

# RUNS
$(PHASE_DIR)/rtl.f: checks-tools $(CHECK_CELLS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH) > $@

$(PHASE_DIR)/netlist.f: $(PHASE_LAYOUT)/layouts.txt $(CHECK_CELLS)
	@printf '%s\n' $(PHASE_LAYOUT)/panaca_dfe.v $(PHASE_LAYOUT)/dfe_lane.v $(CHECK_MACROS) $(CHECK_CELLS) \
	  $(PHASE_BENCH) > $@

# $(call phase_sdf,CORNER) gives the top and every lane their delay files.
phase_sdf = $(call sim_sdf,phase_tb.dut,$(PHASE_LAYOUT)/panaca_dfe.$(1).top.sdf) \
  $(foreach lane,0 1 2 3 4 5 6 7,$(call sim_sdf,phase_tb.dut.u_lane$(lane),$(PHASE_LAYOUT)/dfe_lane.$(1).sdf))

phase-rtl-x: $(PHASE_DIR)/rtl.f
	$(call check_run,phase RTL from an unknown state,$(PHASE_DIR)/rtl_x.log,phase_tb,$<,1,,PHASE PASS)

phase-rtl-random-%: $(PHASE_DIR)/rtl.f
	$(call check_run,phase RTL from random state $*,$(PHASE_DIR)/rtl_random_$*.log,phase_tb,$<,$*, \
	  $(call sim_random_rtl,$*,panaca_dfe),PHASE PASS)

phase-netlist-random-%: $(PHASE_DIR)/netlist.f
	$(call check_run,phase netlist from random state $*,$(PHASE_DIR)/netlist_random_$*.log,phase_tb,$<,$*, \
	  $(call sim_random_cells,$*) $(call sim_define,NETLIST),PHASE PASS)

# phase-timed-CORNER-SEED
phase-timed-%: $(PHASE_DIR)/netlist.f phase-tools
	$(call check_run,phase netlist with $(word 1,$(subst -, ,$*)) delays from random state $(word 2,$(subst -, ,$*)), \
	  $(PHASE_DIR)/timed_$*.log,phase_tb,$<,$(word 2,$(subst -, ,$*)), \
	  $(call sim_random_cells,$(word 2,$(subst -, ,$*))) $(call sim_define,NETLIST) $(call sim_define,TIMED) \
	  $(call phase_sdf,$(word 1,$(subst -, ,$*))) $(PHASE_TIMED_ARGS),PHASE PASS)

# FAILING CASES
# The check must fail when the clk_q divider leaves its hold one clk_smp edge
# after the clk_h divider, on RTL and on the timed final netlists.
PHASE_RELEASE_FAULT := ^phase clock roots: .*clk_q without clk_h

phase-bad-rtl: checks-tools $(CHECK_CELLS)
	@mkdir -p $(PHASE_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH) tests/cases/phase_release_apart.sv \
	  > $(PHASE_DIR)/bad_rtl.f
	$(call expect_fail,phase-bad-rtl,$(PHASE_DIR)/bad_rtl.log,phase_tb,$(PHASE_DIR)/bad_rtl.f, \
	  $(call sim_define,PHASE_FAULT),PHASE PASS,$(PHASE_RELEASE_FAULT))

phase-bad-timed: $(PHASE_DIR)/netlist.f phase-tools
	@{ cat $<; echo tests/cases/phase_release_apart.sv; } > $(PHASE_DIR)/bad_timed.f
	$(call expect_fail,phase-bad-timed,$(PHASE_DIR)/bad_timed.log,phase_tb,$(PHASE_DIR)/bad_timed.f, \
	  $(call sim_random_cells,1) $(call sim_define,NETLIST) $(call sim_define,TIMED) $(call sim_define,PHASE_FAULT) \
	  $(call phase_sdf,ss) $(PHASE_BAD_TIMED_ARGS),PHASE PASS,$(PHASE_RELEASE_FAULT))

# The check must also fail when the clk_q root runs one clk_smp cycle late.
phase-bad-late: checks-tools $(CHECK_CELLS)
	@mkdir -p $(PHASE_DIR)
	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(PHASE_BENCH) tests/cases/phase_clk_q_late.sv \
	  > $(PHASE_DIR)/bad_late.f
	$(call expect_fail,phase-bad-late,$(PHASE_DIR)/bad_late.log,phase_tb,$(PHASE_DIR)/bad_late.f, \
	  $(call sim_define,PHASE_FAULT),PHASE PASS,^phase clock roots: .*clk_q without clk_h)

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
