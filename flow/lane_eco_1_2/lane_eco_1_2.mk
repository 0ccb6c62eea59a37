# LANE ECO OF RELEASE 1.2
# Metal-only: the routed 1.1 lane is copied after a check against the release record,
# the changed nets are routed in a scratch session with every other net held, and
# their wiring is spliced into a copy of the 1.1 DEF. No stage writes into build/r1_1.
LANE_R12_FLOW     := flow/lane_eco_1_2
LANE_R12_DIR      := $(R12_DIR)/dfe_lane/pnr
LANE_R12_LOGS     := $(LANE_R12_DIR)/logs
LANE_R12_THREADS  := $(PNR_THREADS)
LANE_R12_SDC_FUNC := $(R12_SRC)/constraints/dfe_lane.func.sdc
LANE_R12_SDC_SHIFT := $(R12_SRC)/constraints/dfe_lane.shift.sdc
LANE_R12_REWIRE      ?= $(LANE_R12_FLOW)/rewire.txt
LANE_R12_REWIRE_PROC ?= $(LANE_R12_FLOW)/rewire.tcl
RELEASE_SUMS_1_1  := eco/release_1_1.sha256
LANE_R12_START_RECORD := build/r1_1/dfe_lane/pnr/5_final.def

# The signed-off 1.1 files are named by their paths in the build folder, so that the
# stamps that sum them still hold when the folder moves. Make then reaches them through
# the 1.1 rules, as release-1.1-rebuilt does, and the start stage checks the 1.1 DEF
# against the release record before the ECO reads it.
LANE_R11_DIR      := build/r1_1/dfe_lane/pnr
LANE_R12_START_DEF := $(LANE_R11_DIR)/5_final.def
LANE_R12_START_ODB := $(LANE_R11_DIR)/5_final.odb

# New wiring stays on M1 to M5 and their vias.
LANE_R12_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5

LANE_R12_ENV := LANE_FLOW=$(LANE_FLOW) LANE_ECO_FLOW=$(LANE_ECO_FLOW) LANE_R12_DIR=$(LANE_R12_DIR) \
  LANE_R12_THREADS=$(LANE_R12_THREADS) LANE_ECO_THREADS=$(LANE_R12_THREADS) \
  LANE_SDC_FUNC=$(LANE_R12_SDC_FUNC) LANE_SDC_SHIFT=$(LANE_R12_SDC_SHIFT)

.PHONY: lane-eco-1.2 lane-eco-1.2-start lane-eco-1.2-start-bad lane-eco-1.2-route lane-eco-1.2-route-bad lane-eco-1.2-held-bad \
        lane-eco-1.2-splice lane-eco-1.2-splice-bad lane-eco-1.2-final lane-eco-1.2-final-bad lane-eco-1.2-gds lane-eco-1.2-abstract \
        lane-eco-1.2-views lane-eco-1.2-picture

lane-eco-1.2-start: $(LANE_R12_DIR)/e0_start.odb
lane-eco-1.2-route: $(LANE_R12_DIR)/e1_route.def
lane-eco-1.2-splice: $(LANE_R12_DIR)/5_final.def
lane-eco-1.2-final: $(LANE_R12_DIR)/5_final.odb
lane-eco-1.2-gds: $(LANE_R12_DIR)/5_final.gds
lane-eco-1.2-abstract: $(LANE_R12_DIR)/dfe_lane_1_2.lef
lane-eco-1.2-views: $(foreach corner,ss tt ff,$(LANE_R12_DIR)/dfe_lane_1_2.$(corner).lib)
lane-eco-1.2-picture: $(LANE_R12_DIR)/5_final.png
lane-eco-1.2: lane-eco-1.2-gds lane-eco-1.2-abstract lane-eco-1.2-views lane-eco-1.2-picture

# RELEASE CHECK
# $(call release_check_1_1,RECORDED PATH,FILE) fails unless FILE has the checksum that
# the 1.1 release record gives for the recorded path.
define release_check_1_1
expected=$$(awk '$$2 == "$(1)" {print $$1}' $(RELEASE_SUMS_1_1)); \
actual=$$(sha256sum $(2) | cut -d' ' -f1); \
if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
  echo "release check FAILED: $(2) has sha256 $$actual, the release record gives '$$expected' for $(1)"; exit 1; \
fi; \
echo "release check: $(2) is $(1) of release 1.1"
endef

# The check must refuse a 1.1 DEF with one character changed.
lane-eco-1.2-start-bad: $(LANE_R12_START_DEF)
	@mkdir -p $(LANE_R12_LOGS)
	sed '0,/^DESIGN dfe_lane/s//DESIGN dfe_lanf/' $< > $(LANE_R12_DIR)/case_start.def
	@if ( $(call release_check_1_1,$(LANE_R12_START_RECORD),$(LANE_R12_DIR)/case_start.def) ) \
	    > $(LANE_R12_LOGS)/case_start.log 2>&1; then \
	  echo "the release check passed a changed DEF"; exit 1; \
	elif ! grep -q "^release check FAILED" $(LANE_R12_LOGS)/case_start.log; then \
	  cat $(LANE_R12_LOGS)/case_start.log; echo "the release check failed, but not on the checksum"; exit 1; \
	else \
	  cat $(LANE_R12_LOGS)/case_start.log; echo "the release check refused the changed DEF, as it must"; \
	fi
	rm $(LANE_R12_DIR)/case_start.def

# CONTENT STAMPS
LANE_R12_COMMON := $(addprefix $(LANE_FLOW)/,settings.tcl procs.tcl lefs.tcl libs.tcl)
LANE_R12_TIMED := $(LANE_R12_COMMON) $(LANE_R12_SDC_FUNC) $(LANE_R12_SDC_SHIFT) $(LANE_FLOW)/timing.tcl
LANE_R12_DEF_SCRIPTS := $(addprefix $(LANE_R12_FLOW)/,def_nets.py splice_def.py compare_def.py)

$(eval $(call stamp_rule,$(LANE_R12_DIR)/e0_start.sum,$(LANE_R12_START_DEF) $(LANE_R12_START_ODB) \
  $(RELEASE_SUMS_1_1) $(LANE_FLOW)/settings.tcl $(LANE_R12_FLOW)/0_start.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_R12_DIR)/e1_route.sum,$(LANE_R12_DIR)/e0_start.def $(LANE_R12_REWIRE) \
  $(LANE_R12_REWIRE_PROC) $(LANE_R12_COMMON) $(LANE_ECO_FLOW)/eco_procs.tcl $(LANE_R12_FLOW)/1_route.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_R12_DIR)/splice.sum,$(LANE_R12_DIR)/e0_start.def $(LANE_R12_DIR)/e1_route.def \
  $(LANE_R12_DIR)/e1_route.nets $(LANE_R12_DEF_SCRIPTS),$(LANE_R12_LAYERS)))
$(eval $(call stamp_rule,$(LANE_R12_DIR)/5_final.sum,$(LANE_R12_DIR)/5_final.def $(LANE_R12_DIR)/e1_route.nets \
  $(LANE_R12_TIMED) $(LANE_R12_FLOW)/5_final.tcl,$(PNR)))

# The 1.2 constraints are made by the patched copy of the sources.
$(LANE_R12_SDC_FUNC) $(LANE_R12_SDC_SHIFT): $(R12_SRC)/applied
	@test -f $@ || { echo "the patched sources hold no $@"; exit 1; }

# START
$(LANE_R12_DIR)/e0_start.odb: $(LANE_R12_DIR)/e0_start.sum
	@mkdir -p $(LANE_R12_LOGS) $(LANE_R12_DIR)/reports
	@$(call release_check_1_1,$(LANE_R12_START_RECORD),$(LANE_R12_START_DEF))
	cp $(LANE_R12_START_ODB) $@.new
	$(LANE_R12_ENV) $(PNR) $(LANE_R12_FLOW)/0_start.tcl > $(LANE_R12_LOGS)/e0_start.log 2>&1 \
	  || { tail -20 $(LANE_R12_LOGS)/e0_start.log; exit 1; }
	@$(call release_check_1_1,$(LANE_R12_START_RECORD),$(LANE_R12_DIR)/e0_start.check.def)
	mv $(LANE_R12_DIR)/e0_start.check.def $(LANE_R12_DIR)/e0_start.def
	mv $@.new $@
	@grep '^start:' $(LANE_R12_LOGS)/e0_start.log

$(LANE_R12_DIR)/e0_start.def: $(LANE_R12_DIR)/e0_start.odb
	@test -f $@ || { echo "the start stage wrote no $@"; exit 1; }

# ROUTE
# The rewire list is applied in a scratch session read from the start DEF, and only its
# changed nets are routed. The session writes its DEF and the list of changed nets.
$(LANE_R12_DIR)/e1_route.def: $(LANE_R12_DIR)/e1_route.sum
	@mkdir -p $(LANE_R12_LOGS) $(LANE_R12_DIR)/reports
	rm -f $@ $(LANE_R12_DIR)/e1_route.nets
	LANE_R12_REWIRE=$(LANE_R12_REWIRE) LANE_R12_REWIRE_PROC=$(LANE_R12_REWIRE_PROC) $(LANE_R12_ENV) \
	  $(PNR) $(LANE_R12_FLOW)/1_route.tcl > $(LANE_R12_LOGS)/e1_route.log 2>&1 \
	  || { tail -20 $(LANE_R12_LOGS)/e1_route.log; exit 1; }
	@grep -E '^(changed nets|routed:)' $(LANE_R12_LOGS)/e1_route.log

$(LANE_R12_DIR)/e1_route.nets: $(LANE_R12_DIR)/e1_route.def
	@test -f $@ || { echo "the route stage wrote no $@"; exit 1; }

# The route stage must stop on a changed net that has M6 wiring in the start layout
# (eco_net_00033 has).
lane-eco-1.2-held-bad: $(LANE_R12_DIR)/e0_start.def
	@mkdir -p $(LANE_R12_DIR)/case_held/reports
	cp $< $(LANE_R12_DIR)/case_held/e0_start.def
	printf 'connect spare_4_2_nand2 A eco_net_00033\n' > $(LANE_R12_DIR)/case_held/rewire.txt
	@if LANE_R12_REWIRE=$(LANE_R12_DIR)/case_held/rewire.txt LANE_R12_REWIRE_PROC=$(LANE_R12_REWIRE_PROC) \
	    $(LANE_R12_ENV) LANE_R12_DIR=$(LANE_R12_DIR)/case_held \
	    $(PNR) $(LANE_R12_FLOW)/1_route.tcl > $(LANE_R12_LOGS)/case_held.log 2>&1; then \
	  echo "the route stage took a net with M6 wiring"; exit 1; \
	elif ! grep -q "eco_net_00033 has M6 wiring" $(LANE_R12_LOGS)/case_held.log; then \
	  tail -20 $(LANE_R12_LOGS)/case_held.log; echo "the route stage failed, but not on the held layer"; exit 1; \
	else \
	  grep -A1 "held layers" $(LANE_R12_LOGS)/case_held.log; echo "the route stage refused the M6 net, as it must"; \
	fi
	rm -rf $(LANE_R12_DIR)/case_held

# The route stage must stop on router violations, which the router leaves when it is
# stopped after its first pass.
lane-eco-1.2-route-bad: $(LANE_R12_DIR)/e0_start.def
	@mkdir -p $(LANE_R12_DIR)/case_route/reports
	cp $< $(LANE_R12_DIR)/case_route/e0_start.def
	@if LANE_R12_REWIRE=$(LANE_R12_REWIRE) LANE_R12_REWIRE_PROC=$(LANE_R12_REWIRE_PROC) LANE_R12_ROUTE_ITERATIONS=1 \
	    $(LANE_R12_ENV) LANE_R12_DIR=$(LANE_R12_DIR)/case_route \
	    $(PNR) $(LANE_R12_FLOW)/1_route.tcl > $(LANE_R12_LOGS)/case_route.log 2>&1; then \
	  echo "the route stage passed a route with its first pass only"; exit 1; \
	elif ! grep -q "^routed: [1-9][0-9]* router violations" $(LANE_R12_LOGS)/case_route.log; then \
	  tail -20 $(LANE_R12_LOGS)/case_route.log; echo "the route stage failed, but not on router violations"; exit 1; \
	else \
	  grep "^routed:" $(LANE_R12_LOGS)/case_route.log; echo "the route stage refused the unfinished route, as it must"; \
	fi
	rm -rf $(LANE_R12_DIR)/case_route

# SPLICE
# The start DEF with the changed nets' entries taken from the scratch DEF, checked
# against the start: every other line must be the same.
$(LANE_R12_DIR)/5_final.def: $(LANE_R12_DIR)/splice.sum
	python3 $(LANE_R12_FLOW)/splice_def.py --drop-rule eco12_spaced $(LANE_R12_DIR)/e0_start.def $(LANE_R12_DIR)/e1_route.def \
	  $(LANE_R12_DIR)/e1_route.nets $@.new
	python3 $(LANE_R12_FLOW)/compare_def.py $(LANE_R12_DIR)/e0_start.def $@.new $(LANE_R12_DIR)/e1_route.nets \
	  --layers $(LANE_R12_LAYERS) > $(LANE_R12_LOGS)/splice.log 2>&1 || { cat $(LANE_R12_LOGS)/splice.log; exit 1; }
	@cat $(LANE_R12_LOGS)/splice.log
	mv $@.new $@

# The check must refuse a spliced DEF with one cell moved, one with a connection added
# to a net that is not listed, and a listed net with M6 wiring (eco_net_00033 has).
LANE_R12_CASES := $(LANE_R12_DIR)/cases

lane-eco-1.2-splice-bad: $(LANE_R12_DIR)/5_final.def
	@mkdir -p $(LANE_R12_CASES)
	sed '0,/^    - spare_4_2_inv \(.*\) ( \([0-9]*\) /s//    - spare_4_2_inv \1 ( 1\2 /' $< > $(LANE_R12_CASES)/moved.def
	sed '0,/^    - eco_net_00033 /s//&( PIN scan_in[0] ) /' $< > $(LANE_R12_CASES)/net.def
	cp $< $(LANE_R12_CASES)/layers.def
	cp $(LANE_R12_DIR)/e1_route.nets $(LANE_R12_CASES)/moved.nets
	cp $(LANE_R12_DIR)/e1_route.nets $(LANE_R12_CASES)/net.nets
	{ cat $(LANE_R12_DIR)/e1_route.nets; echo eco_net_00033; } > $(LANE_R12_CASES)/layers.nets
	@for case in moved net layers; do \
	  if python3 $(LANE_R12_FLOW)/compare_def.py $(LANE_R12_DIR)/e0_start.def $(LANE_R12_CASES)/$$case.def \
	      $(LANE_R12_CASES)/$$case.nets --layers $(LANE_R12_LAYERS) > $(LANE_R12_LOGS)/case_$$case.log 2>&1; then \
	    echo "the DEF check passed the case $$case"; exit 1; \
	  elif ! grep -q "^DEF check FAILED" $(LANE_R12_LOGS)/case_$$case.log; then \
	    tail -5 $(LANE_R12_LOGS)/case_$$case.log; echo "the DEF check failed on the case $$case, but not on its finding"; exit 1; \
	  fi; \
	  grep -A3 "^DEF check FAILED" $(LANE_R12_LOGS)/case_$$case.log; \
	  echo "the DEF check refused the case $$case, as it must"; \
	done
	rm -rf $(LANE_R12_CASES)

# FINAL
# A database read from the spliced DEF, its netlist as 1.1 wrote it, route checks,
# extraction and the timing of the paths through the changed nets.
$(LANE_R12_DIR)/5_final.odb: $(LANE_R12_DIR)/5_final.sum
	$(LANE_R12_ENV) $(PNR) $(LANE_R12_FLOW)/5_final.tcl > $(LANE_R12_LOGS)/5_final.log 2>&1 \
	  || { tail -20 $(LANE_R12_LOGS)/5_final.log; exit 1; }
	@cmp $(LANE_R12_DIR)/5_final.check.def $(LANE_R12_DIR)/5_final.def \
	  || { echo "the database does not write back the spliced DEF"; exit 1; }
	rm $(LANE_R12_DIR)/5_final.check.def
	mv $@.new $@
	@grep -E '^(route checks|changed paths)' $(LANE_R12_LOGS)/5_final.log

# The route checks must find a short: an M3 wire of eco_net_00033 copied into the first
# changed net.
lane-eco-1.2-final-bad: $(LANE_R12_DIR)/5_final.def
	@mkdir -p $(LANE_R12_DIR)/case_final/reports
	cp $(LANE_R12_DIR)/e1_route.nets $(LANE_R12_DIR)/case_final/e1_route.nets
	segment=$$(awk '/^    - eco_net_00033 /{found=1} found && / NEW M3 /{print; exit}' $<); \
	net=$$(head -1 $(LANE_R12_DIR)/e1_route.nets); \
	awk -v net="$$net" -v segment="$$segment" 'index($$0, "    - " net " ") == 1 {found=1} {print} \
	  found && /\+ ROUTED/ {print segment; found=0}' $< > $(LANE_R12_DIR)/case_final/5_final.def
	@if $(LANE_R12_ENV) LANE_R12_DIR=$(LANE_R12_DIR)/case_final \
	    $(PNR) $(LANE_R12_FLOW)/5_final.tcl > $(LANE_R12_LOGS)/case_final.log 2>&1; then \
	  echo "the route checks passed a short"; exit 1; \
	elif ! grep -q "^route checks: [1-9][0-9]* router violations" $(LANE_R12_LOGS)/case_final.log; then \
	  tail -20 $(LANE_R12_LOGS)/case_final.log; echo "the final stage failed, but not on router violations"; exit 1; \
	else \
	  grep "^route checks:" $(LANE_R12_LOGS)/case_final.log; echo "the route checks refused the short, as they must"; \
	fi
	rm -rf $(LANE_R12_DIR)/case_final

$(addprefix $(LANE_R12_DIR)/,dfe_lane.final.v dfe_lane.ss.spef dfe_lane.tt.spef dfe_lane.ff.spef): \
  $(LANE_R12_DIR)/5_final.odb
	@test -f $@ || { echo "the final stage wrote no $@"; exit 1; }

# GDS
# The DEF is read with the LEFs by full path, so its folder does not matter.
$(eval $(call stamp_rule,$(LANE_R12_DIR)/gds.sum,$(LANE_R12_DIR)/5_final.def $(LANE_FLOW)/merge_gds.py,$(KLAYOUT)))

$(LANE_R12_DIR)/5_final.gds: $(LANE_R12_DIR)/gds.sum
	$(KLAYOUT) -zz -r $(LANE_FLOW)/merge_gds.py -rd def_file=$(LANE_R12_DIR)/5_final.def \
	  -rd "lef_files=$(LANE_GDS_LEFS)" -rd "gds_files=$(LANE_CELL_GDS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=dfe_lane -rd empty_cells=fakeram_256x64 \
	  -rd out_file=$@ > $(LANE_R12_LOGS)/gds.log 2>&1 || { tail -20 $(LANE_R12_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LANE_R12_LOGS)/gds.log

# ABSTRACT
# The stage reports whether the abstract equals that of 1.1, and how it differs. A
# difference is shown, not failed.
LANE_R12_START_LEF := $(LANE_R11_DIR)/dfe_lane_1_1.lef
$(eval $(call stamp_rule,$(LANE_R12_DIR)/abstract.sum,$(LANE_R12_DIR)/5_final.odb $(LANE_R12_START_LEF) \
  $(LANE_R12_COMMON) $(LANE_FLOW)/abstract.tcl $(LANE_R12_FLOW)/compare_lef.py,$(PNR)))

$(LANE_R12_DIR)/dfe_lane_1_2.lef: $(LANE_R12_DIR)/abstract.sum
	LANE_ABSTRACT_FROM=$(LANE_R12_DIR)/5_final.odb LANE_ABSTRACT=$@.new $(LANE_R12_ENV) \
	  $(PNR) $(LANE_FLOW)/abstract.tcl > $(LANE_R12_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(LANE_R12_LOGS)/abstract.log; exit 1; }
	python3 $(LANE_R12_FLOW)/compare_lef.py $@.new $(LANE_R12_START_LEF) > $(LANE_R12_LOGS)/abstract_compare.txt
	@sed 's|$@.new|$@|' $(LANE_R12_LOGS)/abstract_compare.txt
	mv $@.new $@

# TIMING VIEWS
# Constraints of each corner's view come from the 1.2 functional constraints as 1.1
# makes them, and each view is written in a session of its own.
LANE_R12_HANDOFF := $(R12_SRC)/scripts/handoff
$(LANE_R12_HANDOFF)/views_sdc.tcl $(LANE_R12_HANDOFF)/procs.tcl $(LANE_R12_HANDOFF)/check_sdc.py: $(R12_SRC)/applied
	@test -f $@ || { echo "the patched sources hold no $@"; exit 1; }

$(foreach corner,ss tt ff,$(eval $(call stamp_rule,$(LANE_R12_DIR)/views_sdc_$(corner).sum, \
  $(LANE_R12_DIR)/5_final.odb $(LANE_R12_SDC_FUNC) \
  $(addprefix $(LANE_R12_HANDOFF)/,views_sdc.tcl procs.tcl check_sdc.py),$(PNR))))
$(foreach corner,ss tt ff,$(eval $(call stamp_rule,$(LANE_R12_DIR)/views_$(corner).sum, \
  $(LANE_R12_DIR)/5_final.odb $(LANE_R12_DIR)/dfe_lane.$(corner).spef $(LANE_R12_DIR)/dfe_lane_1_2.views_$(corner).sdc \
  $(LANE_R12_FLOW)/views.tcl $(LANE_R12_COMMON),$(PNR))))

$(LANE_R12_DIR)/dfe_lane_1_2.views_%.sdc: $(LANE_R12_DIR)/views_sdc_%.sum
	LANE_PIN_ARRIVAL=none HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) HANDOFF_DB=$(LANE_R12_DIR)/5_final.odb \
	  HANDOFF_SDC=$(LANE_R12_SDC_FUNC) HANDOFF_VIEWS_SDC=$@.new \
	  $(PNR) $(LANE_R12_HANDOFF)/views_sdc.tcl > $(LANE_R12_LOGS)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(LANE_R12_LOGS)/views_sdc_$*.log; exit 1; }
	@grep '^VIEWS SDC' $(LANE_R12_LOGS)/views_sdc_$*.log
	python3 $(LANE_R12_HANDOFF)/check_sdc.py $@.new --clocks clk_smp clk_h clk_q
	mv $@.new $@

$(LANE_R12_DIR)/dfe_lane_1_2.%.lib: $(LANE_R12_DIR)/views_%.sum
	LANE_PIN_ARRIVAL=none LANE_VIEWS_FROM=$(LANE_R12_DIR)/5_final.odb \
	  LANE_VIEWS_SDC=$(LANE_R12_DIR)/dfe_lane_1_2.views_$*.sdc LANE_VIEWS_SPEF=$(LANE_R12_DIR)/dfe_lane.$*.spef \
	  LANE_VIEW=$@ LANE_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(LANE_R12_ENV) $(PNR) $(LANE_R12_FLOW)/views.tcl > $(LANE_R12_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_R12_LOGS)/views_$*.log; exit 1; }

# PICTURE
$(eval $(call stamp_rule,$(LANE_R12_DIR)/picture.sum,$(LANE_R12_DIR)/5_final.def $(LANE_FLOW)/picture.tcl \
  $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/lefs.tcl,$(OPENROAD)))

$(LANE_R12_DIR)/5_final.png: $(LANE_R12_DIR)/picture.sum
	LANE_FLOW=$(LANE_FLOW) LANE_PICTURE_FROM=$(LANE_R12_DIR)/5_final.def LANE_PICTURE=$@ LANE_PICTURE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) $(LANE_FLOW)/picture.tcl \
	  > $(LANE_R12_LOGS)/picture.log 2>&1 || { tail -20 $(LANE_R12_LOGS)/picture.log; exit 1; }
