# HAND-OFF CHECKS
# Each view against what it describes: the timing models against the same
# corner's timing of the netlists and SPEF (flat at the top), the abstracts'
# pins against the DEF, the netlists' ports against the RTL, and the SPEF
# against the netlist. The views SDC is checked where it is written. Every
# check runs each time, on the views as they stand after make handoff, and
# builds nothing, so that a check never starts a layout run. A missing view
# fails its check.
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_LEVELS := dfe_lane panaca_dfe
HANDOFF_CORNERS := ss tt ff
YOSYS ?= yosys

# A port slack of a model may differ from the layout's by interpolation in its
# tables only. 5 ps is half the hold uncertainty.
HANDOFF_ARC_TOLERANCE ?= 5

HANDOFF_NETLISTS_dfe_lane := $(LANE_HANDOFF)/dfe_lane.v
HANDOFF_NETLISTS_panaca_dfe := $(LANE_HANDOFF)/dfe_lane.v $(TOP_HANDOFF)/panaca_dfe.v
HANDOFF_VIEWS_SDC_dfe_lane = $(LANE_PNR_DIR)/dfe_lane.views_$(1).sdc
HANDOFF_VIEWS_SDC_panaca_dfe = $(TOP_HANDOFF_WORK)/panaca_dfe.views_$(1).sdc
HANDOFF_RTL_dfe_lane := $(LANE_RTL)
HANDOFF_RTL_panaca_dfe := $(TOP_RTL)

.PHONY: handoff-check handoff-check-bad handoff-arcs handoff-abstracts handoff-ports handoff-spef handoff-sdc-case \
        handoff-arcs-bad handoff-abstract-bad handoff-ports-bad handoff-spef-bad handoff-sdc-bad

handoff_upper = $(shell echo $(1) | tr a-z A-Z)

# TIMING MODELS
# $(call handoff_arcs_rule,LEVEL,CORNER,VIEW,RESULTS) times the level's
# netlists and the view in two sessions and writes RESULTS_layout.txt and
# RESULTS_model.txt.
define handoff_arcs_rule
$(4)_layout.txt: FORCE
	@mkdir -p $$(@D)
	HANDOFF_ROLE=layout HANDOFF_CORNER=$(call handoff_upper,$(2)) HANDOFF_TOP=$(1) HANDOFF_NETLISTS="$(HANDOFF_NETLISTS_$(1))" \
	  HANDOFF_VIEWS_SDC=$(call HANDOFF_VIEWS_SDC_$(1),$(2)) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).$(2).spef \
	  HANDOFF_BLOCK=dfe_lane HANDOFF_BLOCK_SPEF=$(LANE_HANDOFF)/dfe_lane.$(2).spef HANDOFF_RESULTS=$$@ \
	  $(PNR) scripts/handoff/arcs.tcl > $(4)_layout.log 2>&1 || { rm -f $$@; tail -20 $(4)_layout.log; exit 1; }
$(4)_model.txt: $(4)_layout.txt FORCE
	HANDOFF_ROLE=model HANDOFF_CORNER=$(call handoff_upper,$(2)) HANDOFF_TOP=$(1) HANDOFF_VIEW=$(3) HANDOFF_PROBE=$$< \
	  HANDOFF_RESULTS=$$@ $(PNR) scripts/handoff/arcs.tcl > $(4)_model.log 2>&1 \
	  || { rm -f $$@; tail -20 $(4)_model.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_arcs_rule,$(level),$(corner),$(HANDOFF_DIR)/$(level)/$(level).$(corner).lib,$(HANDOFF_CHECKS)/arcs_$(level)_$(corner)))))

HANDOFF_ARC_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_CHECKS)/arcs_$(level)_$(corner)_model.txt))

handoff-arcs: $(HANDOFF_ARC_RESULTS)
	@failed=0; \
	for model in $^; do \
	  python3 scripts/handoff/compare_arcs.py $${model%_model.txt}_layout.txt $$model \
	    --tolerance $(HANDOFF_ARC_TOLERANCE) || failed=1; \
	done; \
	exit $$failed

# ABSTRACTS
handoff-abstracts:
	@failed=0; \
	python3 scripts/handoff/check_abstract.py $(LANE_HANDOFF)/dfe_lane.lef $(LANE_PNR_DIR)/5_final.def || failed=1; \
	python3 scripts/handoff/check_abstract.py $(TOP_HANDOFF)/panaca_dfe.lef $(TOP_PNR_DIR)/5_final.def || failed=1; \
	exit $$failed

# NETLIST PORTS
# The RTL reader elaborates each level to a JSON netlist, whose ports the
# check reads. It skips the RTL's assertions, some of which it cannot read.
$(HANDOFF_CHECKS)/%.rtl.json: FORCE
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@:.json=.log) -p "read_slang --ignore-assertions --top $* \
	  $(wildcard rtl/macros/*.sv tb/cells/*.sv) $(HANDOFF_RTL_$*); write_json $@" > /dev/null

handoff-ports: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_CHECKS)/$(level).rtl.json)
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	  python3 scripts/handoff/check_ports.py $(HANDOFF_DIR)/$$level/$$level.v $(HANDOFF_CHECKS)/$$level.rtl.json \
	    $$level || failed=1; \
	done; \
	exit $$failed

# SPEF
# $(call handoff_spef,LEVEL,CORNER,SPEF,LOG)
handoff_spef = HANDOFF_TOP=$(1) HANDOFF_CORNER=$(call handoff_upper,$(2)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
  HANDOFF_SPEF=$(3) HANDOFF_BLOCK_LIB=$(LANE_HANDOFF)/dfe_lane.$(2).lib \
  $(PNR) scripts/handoff/check_spef.tcl > $(4) 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(4) || tail -20 $(4)

handoff-spef:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_spef,$(level),$(corner),$(HANDOFF_DIR)/$(level)/$(level).$(corner).spef, \
	    $(HANDOFF_CHECKS)/spef_$(level)_$(corner).log); [ $$status -eq 0 ] || failed=1;)) \
	exit $$failed

# VIEWS SDC
# The lane's constraints with source latency, uncertainty between clocks and
# drivers added in the forms that constraints can take, and without
# LANE_PIN_ARRIVAL, so that the constraints' own latency is read too. None of
# it may reach the written file.
handoff-sdc-case:
	@mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_CORNER=SS HANDOFF_DB=$(LANE_PNR_DIR)/5_final.odb HANDOFF_SDC="$(LANE_SDC_FUNC) tests/cases/handoff_clock_arrival.sdc" \
	  HANDOFF_VIEWS_SDC=$(HANDOFF_CHECKS)/case_clock_arrival.sdc $(PNR) scripts/handoff/views_sdc.tcl \
	  > $(HANDOFF_CHECKS)/case_clock_arrival.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/case_clock_arrival.log; exit 1; }
	@grep '^VIEWS SDC' $(HANDOFF_CHECKS)/case_clock_arrival.log
	python3 scripts/handoff/check_sdc.py $(HANDOFF_CHECKS)/case_clock_arrival.sdc --clocks clk_smp clk_h clk_q

# Every check runs, so that one failure does not hide the others.
handoff-check:
	@failed=0; \
	for check in handoff-sdc-case handoff-arcs handoff-abstracts handoff-ports handoff-spef; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "hand-off checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# FAILING CASES
# Each check must fail on its bad input, on the item that the input spoils.
# The cases take the lane's views, which are the quickest to time.
# $(call handoff_expect_failure,LOG,PATTERN,COMMAND)
define handoff_expect_failure
	@mkdir -p $(HANDOFF_CHECKS)
	@if $(3) > $(1) 2>&1; then \
	  cat $(1); echo "the check passed a bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $(1); then \
	  cat $(1); echo "the check failed, but not on '$(2)'"; exit 1; \
	else \
	  grep -E '$(2)' $(1); echo "the check failed on its bad input, as it must"; \
	fi
endef

# Written constraints that kept a driver, a source latency and an uncertainty
# between two clocks.
handoff-sdc-bad:
	$(call handoff_expect_failure,$(HANDOFF_CHECKS)/case_sdc.log,^FAIL .*set_clock_latency, \
	  python3 scripts/handoff/check_sdc.py tests/cases/handoff_views_leftovers.sdc --clocks clk_smp clk_h clk_q)
	@for item in set_driving_cell set_clock_uncertainty; do \
	  grep -q "^FAIL .*$$item" $(HANDOFF_CHECKS)/case_sdc.log || { echo "no failure on $$item"; exit 1; }; \
	done

# The lane's SS view with the clock-to-output of dout_valid 40 ps late.
$(HANDOFF_CHECKS)/case_late_arc.lib: FORCE
	@mkdir -p $(@D)
	python3 tests/cases/handoff_late_arc.py $(LANE_HANDOFF)/dfe_lane.ss.lib $@ dout_valid 40

$(eval $(call handoff_arcs_rule,dfe_lane,ss,$(HANDOFF_CHECKS)/case_late_arc.lib,$(HANDOFF_CHECKS)/case_late_arc))

handoff-arcs-bad: $(HANDOFF_CHECKS)/case_late_arc.lib $(HANDOFF_CHECKS)/case_late_arc_model.txt
	$(call handoff_expect_failure,$(HANDOFF_CHECKS)/case_arcs.log,^FAIL dfe_lane SS dout_valid out clk_smp setup, \
	  python3 scripts/handoff/compare_arcs.py $(HANDOFF_CHECKS)/case_late_arc_layout.txt \
	    $(HANDOFF_CHECKS)/case_late_arc_model.txt \
	    --tolerance $(HANDOFF_ARC_TOLERANCE))

# The lane's abstract with clk_smp one M5 track to the east.
$(HANDOFF_CHECKS)/case_pin_moved.lef: FORCE
	@mkdir -p $(@D)
	python3 tests/cases/handoff_pin_moved.py $(LANE_HANDOFF)/dfe_lane.lef $@ clk_smp 0.216

handoff-abstract-bad: $(HANDOFF_CHECKS)/case_pin_moved.lef
	$(call handoff_expect_failure,$(HANDOFF_CHECKS)/case_abstract.log,^FAIL pin clk_smp: shapes differ, \
	  python3 scripts/handoff/check_abstract.py $< $(LANE_PNR_DIR)/5_final.def)

# The lane's netlist with smp_i one bit narrower.
$(HANDOFF_CHECKS)/case_port_narrowed.v: FORCE
	@mkdir -p $(@D)
	python3 tests/cases/handoff_port_narrowed.py $(LANE_HANDOFF)/dfe_lane.v $@ smp_i

handoff-ports-bad: $(HANDOFF_CHECKS)/case_port_narrowed.v $(HANDOFF_CHECKS)/dfe_lane.rtl.json
	$(call handoff_expect_failure,$(HANDOFF_CHECKS)/case_ports.log,^FAIL dfe_lane port smp_i, \
	  python3 scripts/handoff/check_ports.py $< $(HANDOFF_CHECKS)/dfe_lane.rtl.json dfe_lane)

# The lane's SPEF without the wires of one loaded net.
$(HANDOFF_CHECKS)/case_net_dropped.spef: FORCE
	@mkdir -p $(@D)
	python3 tests/cases/handoff_net_dropped.py $(LANE_HANDOFF)/dfe_lane.ss.spef $@

handoff-spef-bad: $(HANDOFF_CHECKS)/case_net_dropped.spef
	$(call handoff_expect_failure,$(HANDOFF_CHECKS)/case_spef.log,^FAIL dfe_lane: 1 nets with loads have no parasitics, \
	  HANDOFF_TOP=dfe_lane HANDOFF_CORNER=SS HANDOFF_NETLIST=$(LANE_HANDOFF)/dfe_lane.v HANDOFF_SPEF=$< \
	    $(PNR) scripts/handoff/check_spef.tcl)

handoff-check-bad:
	@failed=0; \
	for check in handoff-sdc-bad handoff-arcs-bad handoff-abstract-bad handoff-ports-bad handoff-spef-bad; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "hand-off failing cases: $$failed did not fail as they must"; \
	[ $$failed -eq 0 ]
