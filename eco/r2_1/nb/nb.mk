# NB ARRIVAL: THE TOP'S REPORT AGAINST FLAT TIMING
# The top's own nb report (top-nb-arrival-2.0) times the top alone, with the
# lane as its view, and takes the lane's reference from the view's clock
# tree. The flat check times both levels' netlists and counts from the mean
# early arrival of the lane's registers. nb-compare-2.0 puts the parts of
# both figures side by side on the 2.0 layouts: a flat session a corner and
# mode, and the top's report once more on the parasitics that the flat check
# extracts, to tell the wires' share from the reference's.
R21_NB_DIR := build/r2_1/nb_compare
R21_NB_TIMING := $(R20_CHECKS)/timing
R21_NB_RUNS := $(foreach corner,SS FF,$(foreach mode,func shift,$(corner)_$(mode)))
R21_NB_TOP_COPY := $(R21_NB_DIR)/top_spef

.PHONY: nb-compare-2.0
nb-compare-2.0: src-2.0
	$(R20_MAKE) $(R21_NB_TIMING)/dfe_lane.spef $(R21_NB_TIMING)/panaca_dfe.spef
	$(MAKE) --no-print-directory top-nb-arrival-2.0
	@mkdir -p $(R21_NB_DIR) $(R21_NB_TOP_COPY)
	@for run in $(R21_NB_RUNS); do \
	  corner=$${run%_*}; mode=$${run#*_}; lower=$$(echo $$corner | tr A-Z a-z); \
	  NB_CORNER=$$corner NB_MODE=$$mode NB_SDC=$(R20_SRC)/constraints/panaca_dfe.$$mode.sdc \
	    NB_LANE_NETLIST=$(R21_NB_TIMING)/dfe_lane.v NB_LANE_SPEF=$(R21_NB_TIMING)/dfe_lane.spef \
	    NB_TOP_NETLIST=$(R21_NB_TIMING)/panaca_dfe.v NB_TOP_SPEF=$(R21_NB_TIMING)/panaca_dfe.spef \
	    NB_LANE_VIEW=$(T20_LANE_DIR)/$(T20_LANE_VIEW).$$lower.lib NB_LANE_TREE_SCRIPT=$(T20_FLOW)/lane_tree.tcl \
	    NB_RESULTS=$(R21_NB_DIR)/flat_$$run.txt $(PNR) eco/r2_1/nb/nb_compare.tcl > $(R21_NB_DIR)/flat_$$run.log 2>&1 \
	    || { tail -20 $(R21_NB_DIR)/flat_$$run.log; exit 1; }; \
	  grep -qx end $(R21_NB_DIR)/flat_$$run.txt || { echo "FAIL nb-compare-2.0: $$run did not finish"; exit 1; }; \
	done
	ln -sf $(abspath $(T20_PNR_DIR)/5_final.odb) $(R21_NB_TOP_COPY)/5_final.odb
	ln -sf $(abspath $(R21_NB_TIMING)/panaca_dfe.spef) $(R21_NB_TOP_COPY)/5_final.spef
	@for corner in SS FF; do \
	  NB_CORNER=$$corner $(T20_ENV) TOP_PNR_DIR=$(R21_NB_TOP_COPY) $(PNR) $(T20_FLOW)/nb_arrival.tcl \
	    > $(R21_NB_DIR)/top_check_spef_$$corner.log 2>&1 || { tail -20 $(R21_NB_DIR)/top_check_spef_$$corner.log; exit 1; }; \
	  grep '^NB' $(R21_NB_DIR)/top_check_spef_$$corner.log; \
	done
	@for run in $(R21_NB_RUNS); do \
	  awk -v run=$$run '$$1 == "lane" { for (i = 1; i < NF; i++) value[$$i] = $$(i + 1); \
	    print run, "lane", $$2, "flat figure", value["figure"], "view figure", value["view_figure"] }' \
	    $(R21_NB_DIR)/flat_$$run.txt; \
	done
