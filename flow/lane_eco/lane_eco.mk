# LANE ECO OF RELEASE 1.1
# The routed 1.0 lane is copied after a check against the release record, and each
# stage after it works on the copy. No stage reads or writes the 1.0 folders but for
# that copy.
LANE_ECO_FLOW     := flow/lane_eco
LANE_ECO_DIR      := build/r1_1/dfe_lane/pnr
LANE_ECO_LOGS     := $(LANE_ECO_DIR)/logs
LANE_ECO_SRC      ?= build/r1_1/src
LANE_ECO_SDC_FUNC := $(LANE_ECO_SRC)/constraints/dfe_lane.func.sdc
LANE_ECO_SDC_SHIFT := $(LANE_ECO_SRC)/constraints/dfe_lane.shift.sdc
LANE_ECO_LOGIC_DB ?= $(LANE_ECO_DIR)/e1_logic.odb
LANE_ECO_THREADS  := $(PNR_THREADS)
RELEASE_SUMS      := eco/release_1_0.sha256
LANE_START_DEF    := build/dfe_lane/pnr/5_final.def
LANE_START_ODB    := build/dfe_lane/pnr/5_final.odb
TOP_START_DEF     := build/panaca_dfe/pnr/5_final.def

# Every stage times the 1.1 constraints, so they are exported in place of 1.0's for
# the stage's own command only.
LANE_ECO_ENV := LANE_FLOW=$(LANE_FLOW) LANE_ECO_FLOW=$(LANE_ECO_FLOW) LANE_ECO_DIR=$(LANE_ECO_DIR) \
  LANE_ECO_THREADS=$(LANE_ECO_THREADS) LANE_SDC_FUNC=$(LANE_ECO_SDC_FUNC) LANE_SDC_SHIFT=$(LANE_ECO_SDC_SHIFT)

.PHONY: lane-eco lane-eco-start lane-eco-start-bad top-eco-start-check lane-eco-spares lane-eco-place \
        lane-eco-route lane-eco-final lane-eco-gds lane-eco-abstract lane-eco-views lane-eco-picture

lane-eco-start: $(LANE_ECO_DIR)/e0_start.odb
lane-eco-spares: $(LANE_ECO_DIR)/e2_spares.odb
lane-eco-place: $(LANE_ECO_DIR)/e3_place.odb
lane-eco-route: $(LANE_ECO_DIR)/e4_route.odb
lane-eco-final: $(LANE_ECO_DIR)/5_final.odb
lane-eco-gds: $(LANE_ECO_DIR)/5_final.gds
lane-eco-abstract: $(LANE_ECO_DIR)/dfe_lane_1_1.lef
lane-eco-views: $(foreach corner,ss tt ff,$(LANE_ECO_DIR)/dfe_lane_1_1.$(corner).lib)
lane-eco: lane-eco-gds lane-eco-abstract lane-eco-views lane-eco-picture

# RELEASE CHECK
# $(call release_check,RECORDED PATH,FILE) fails unless FILE has the checksum that the
# release record gives for the recorded path.
define release_check
expected=$$(awk '$$2 == "$(1)" {print $$1}' $(RELEASE_SUMS)); \
actual=$$(sha256sum $(2) | cut -d' ' -f1); \
if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
  echo "release check FAILED: $(2) has sha256 $$actual, the release record gives '$$expected' for $(1)"; exit 1; \
fi; \
echo "release check: $(2) is $(1) of release 1.0"
endef

top-eco-start-check:
	@$(call release_check,$(TOP_START_DEF),$(TOP_START_DEF))

# The check must refuse a lane DEF with one character changed.
lane-eco-start-bad: $(LANE_START_DEF)
	@mkdir -p $(LANE_ECO_LOGS)
	sed '0,/^DESIGN dfe_lane/s//DESIGN dfe_lanf/' $< > $(LANE_ECO_DIR)/case_start.def
	@if ( $(call release_check,$(LANE_START_DEF),$(LANE_ECO_DIR)/case_start.def) ) > $(LANE_ECO_LOGS)/case_start.log 2>&1; then \
	  echo "the release check passed a changed DEF"; exit 1; \
	elif ! grep -q "^release check FAILED" $(LANE_ECO_LOGS)/case_start.log; then \
	  cat $(LANE_ECO_LOGS)/case_start.log; echo "the release check failed, but not on the checksum"; exit 1; \
	else \
	  cat $(LANE_ECO_LOGS)/case_start.log; echo "the release check refused the changed DEF, as it must"; \
	fi

# CONTENT STAMPS
LANE_ECO_COMMON := $(addprefix $(LANE_FLOW)/,settings.tcl procs.tcl lefs.tcl libs.tcl) $(LANE_ECO_FLOW)/eco_procs.tcl
LANE_ECO_TIMED := $(LANE_ECO_COMMON) $(LANE_ECO_SDC_FUNC) $(LANE_ECO_SDC_SHIFT) \
  $(addprefix $(LANE_FLOW)/,timing.tcl reports.tcl clock_report.tcl stage_checks.tcl)

$(eval $(call stamp_rule,$(LANE_ECO_DIR)/e0_start.sum,$(LANE_START_DEF) $(LANE_START_ODB) $(RELEASE_SUMS) \
  $(LANE_ECO_COMMON) $(LANE_ECO_FLOW)/0_start.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_ECO_DIR)/e2_spares.sum,$(LANE_ECO_LOGIC_DB) $(LANE_ECO_DIR)/e0_start.odb \
  $(LANE_ECO_COMMON) $(LANE_ECO_FLOW)/2_spares.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_ECO_DIR)/e3_place.sum,$(LANE_ECO_DIR)/e2_spares.odb $(LANE_ECO_TIMED) \
  $(LANE_ECO_FLOW)/3_place.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_ECO_DIR)/e4_route.sum,$(LANE_ECO_DIR)/e3_place.odb $(LANE_ECO_TIMED) \
  $(LANE_ECO_FLOW)/4_route.tcl,$(PNR)))
$(eval $(call stamp_rule,$(LANE_ECO_DIR)/5_final.sum,$(LANE_ECO_DIR)/e4_route.odb $(LANE_ECO_TIMED) \
  $(LANE_ECO_FLOW)/5_final.tcl,$(PNR)))

# The 1.1 constraints are made by the patched copy of the sources.
$(LANE_ECO_SDC_FUNC) $(LANE_ECO_SDC_SHIFT): $(LANE_ECO_SRC)/applied
	@test -f $@ || { echo "the patched sources hold no $@"; exit 1; }

# STAGES
$(LANE_ECO_DIR)/e0_start.odb: $(LANE_ECO_DIR)/e0_start.sum
	@mkdir -p $(LANE_ECO_LOGS) $(LANE_ECO_DIR)/reports
	@$(call release_check,$(LANE_START_DEF),$(LANE_START_DEF))
	cp $(LANE_START_ODB) $@.new
	$(LANE_ECO_ENV) $(PNR) $(LANE_ECO_FLOW)/0_start.tcl > $(LANE_ECO_LOGS)/e0_start.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/e0_start.log; exit 1; }
	@$(call release_check,$(LANE_START_DEF),$(LANE_ECO_DIR)/e0_start.check.def)
	mv $(LANE_ECO_DIR)/e0_start.check.def $(LANE_ECO_DIR)/e0_start.def
	mv $@.new $@
	@grep '^start:' $(LANE_ECO_LOGS)/e0_start.log

$(LANE_ECO_DIR)/e2_spares.odb: $(LANE_ECO_DIR)/e2_spares.sum
	LANE_ECO_LOGIC_DB=$(LANE_ECO_LOGIC_DB) $(LANE_ECO_ENV) $(PNR) $(LANE_ECO_FLOW)/2_spares.tcl \
	  > $(LANE_ECO_LOGS)/e2_spares.log 2>&1 || { tail -20 $(LANE_ECO_LOGS)/e2_spares.log; exit 1; }
	@grep -E '^(new registers|spares|leaf loads|scan chains)' $(LANE_ECO_LOGS)/e2_spares.log

$(LANE_ECO_DIR)/e3_place.odb: $(LANE_ECO_DIR)/e3_place.sum
	$(LANE_ECO_ENV) $(PNR) $(LANE_ECO_FLOW)/3_place.tcl > $(LANE_ECO_LOGS)/e3_place.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/e3_place.log; exit 1; }
	@grep -E '^(legalized|before repair|repaired|after repair)' $(LANE_ECO_LOGS)/e3_place.log

$(LANE_ECO_DIR)/e4_route.odb: $(LANE_ECO_DIR)/e4_route.sum
	$(LANE_ECO_ENV) $(PNR) $(LANE_ECO_FLOW)/4_route.tcl > $(LANE_ECO_LOGS)/e4_route.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/e4_route.log; exit 1; }
	@grep -E '^(nets to route|routed:)' $(LANE_ECO_LOGS)/e4_route.log

$(LANE_ECO_DIR)/5_final.odb: $(LANE_ECO_DIR)/5_final.sum
	$(LANE_ECO_ENV) $(PNR) $(LANE_ECO_FLOW)/5_final.tcl > $(LANE_ECO_LOGS)/5_final.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/5_final.log; exit 1; }
	@grep -E '^(route checks|extracted|eco figures|scan_in)' $(LANE_ECO_LOGS)/5_final.log

$(addprefix $(LANE_ECO_DIR)/,5_final.def dfe_lane.final.v dfe_lane.ss.spef dfe_lane.tt.spef dfe_lane.ff.spef): \
  $(LANE_ECO_DIR)/5_final.odb
	@test -f $@ || { echo "the final stage wrote no $@"; exit 1; }

# GDS
# The kit's cells merged into the routed lane, as for release 1.0.
$(eval $(call stamp_rule,$(LANE_ECO_DIR)/gds.sum,$(LANE_ECO_DIR)/5_final.def $(LANE_FLOW)/merge_gds.py,$(KLAYOUT)))

$(LANE_ECO_DIR)/5_final.gds: $(LANE_ECO_DIR)/gds.sum
	$(KLAYOUT) -zz -r $(LANE_FLOW)/merge_gds.py -rd def_file=$(LANE_ECO_DIR)/5_final.def \
	  -rd "lef_files=$(LANE_GDS_LEFS)" -rd "gds_files=$(LANE_CELL_GDS)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=dfe_lane -rd empty_cells=fakeram_256x64 \
	  -rd out_file=$@ > $(LANE_ECO_LOGS)/gds.log 2>&1 || { tail -20 $(LANE_ECO_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LANE_ECO_LOGS)/gds.log

# ABSTRACT
$(eval $(call stamp_rule,$(LANE_ECO_DIR)/abstract.sum,$(LANE_ECO_DIR)/5_final.odb $(LANE_ECO_COMMON) \
  $(LANE_FLOW)/abstract.tcl,$(PNR)))

$(LANE_ECO_DIR)/dfe_lane_1_1.lef: $(LANE_ECO_DIR)/abstract.sum
	LANE_ABSTRACT_FROM=$(LANE_ECO_DIR)/5_final.odb LANE_ABSTRACT=$@ $(LANE_ECO_ENV) \
	  $(PNR) $(LANE_FLOW)/abstract.tcl > $(LANE_ECO_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/abstract.log; exit 1; }

# TIMING VIEWS
# Constraints of each corner's view come from the 1.1 functional constraints, written
# back without the top's side of the pins, and checked before a view is made from them.
LANE_ECO_HANDOFF := $(LANE_ECO_SRC)/scripts/handoff
$(LANE_ECO_HANDOFF)/views_sdc.tcl $(LANE_ECO_HANDOFF)/procs.tcl $(LANE_ECO_HANDOFF)/check_sdc.py: $(LANE_ECO_SRC)/applied
	@test -f $@ || { echo "the patched sources hold no $@"; exit 1; }

$(foreach corner,ss tt ff,$(eval $(call stamp_rule,$(LANE_ECO_DIR)/views_sdc_$(corner).sum, \
  $(LANE_ECO_DIR)/5_final.odb $(LANE_ECO_SDC_FUNC) \
  $(addprefix $(LANE_ECO_HANDOFF)/,views_sdc.tcl procs.tcl check_sdc.py),$(PNR))))
$(foreach corner,ss tt ff,$(eval $(call stamp_rule,$(LANE_ECO_DIR)/views_$(corner).sum, \
  $(LANE_ECO_DIR)/5_final.odb $(LANE_ECO_DIR)/dfe_lane.$(corner).spef $(LANE_ECO_DIR)/dfe_lane_1_1.views_$(corner).sdc \
  $(LANE_ECO_FLOW)/views.tcl $(LANE_ECO_COMMON),$(PNR))))

$(LANE_ECO_DIR)/dfe_lane_1_1.views_%.sdc: $(LANE_ECO_DIR)/views_sdc_%.sum
	LANE_PIN_ARRIVAL=none HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) HANDOFF_DB=$(LANE_ECO_DIR)/5_final.odb \
	  HANDOFF_SDC=$(LANE_ECO_SDC_FUNC) HANDOFF_VIEWS_SDC=$@.new \
	  $(PNR) $(LANE_ECO_HANDOFF)/views_sdc.tcl > $(LANE_ECO_LOGS)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/views_sdc_$*.log; exit 1; }
	@grep '^VIEWS SDC' $(LANE_ECO_LOGS)/views_sdc_$*.log
	python3 $(LANE_ECO_HANDOFF)/check_sdc.py $@.new --clocks clk_smp clk_h clk_q
	mv $@.new $@

$(LANE_ECO_DIR)/dfe_lane_1_1.%.lib: $(LANE_ECO_DIR)/views_%.sum
	LANE_PIN_ARRIVAL=none LANE_VIEWS_FROM=$(LANE_ECO_DIR)/5_final.odb LANE_VIEWS_SDC=$(LANE_ECO_DIR)/dfe_lane_1_1.views_$*.sdc \
	  LANE_VIEWS_SPEF=$(LANE_ECO_DIR)/dfe_lane.$*.spef LANE_VIEW=$@ LANE_CORNER=$(shell echo $* | tr a-z A-Z) \
	  $(LANE_ECO_ENV) $(PNR) $(LANE_ECO_FLOW)/views.tcl > $(LANE_ECO_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(LANE_ECO_LOGS)/views_$*.log; exit 1; }

# PICTURE
lane-eco-picture: $(LANE_ECO_DIR)/5_final.png

$(eval $(call stamp_rule,$(LANE_ECO_DIR)/picture.sum,$(LANE_ECO_DIR)/5_final.def $(LANE_FLOW)/picture.tcl \
  $(LANE_FLOW)/settings.tcl $(LANE_FLOW)/lefs.tcl,$(OPENROAD)))

$(LANE_ECO_DIR)/5_final.png: $(LANE_ECO_DIR)/picture.sum
	LANE_FLOW=$(LANE_FLOW) LANE_PICTURE_FROM=$(LANE_ECO_DIR)/5_final.def LANE_PICTURE=$@ LANE_PICTURE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) $(LANE_FLOW)/picture.tcl \
	  > $(LANE_ECO_LOGS)/picture.log 2>&1 || { tail -20 $(LANE_ECO_LOGS)/picture.log; exit 1; }
