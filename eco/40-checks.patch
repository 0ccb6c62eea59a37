diff -ruN a/scripts/checks.mk b/scripts/checks.mk
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -32,8 +32,14 @@
 # because other stages share those folders.
 TOP_SYNTH_NETLIST := build/panaca_dfe/synth/panaca_dfe.v
 LANE_SYNTH_NETLIST := build/dfe_lane/synth/dfe_lane.v
-TOP_FINAL_DB := build/panaca_dfe/pnr/5_final.odb
-LANE_FINAL_DB := build/dfe_lane/pnr/5_final.odb
+CHECK_TOP_PNR ?= build/panaca_dfe/pnr
+CHECK_LANE_PNR ?= build/dfe_lane/pnr
+TOP_FINAL_DB := $(CHECK_TOP_PNR)/5_final.odb
+LANE_FINAL_DB := $(CHECK_LANE_PNR)/5_final.odb
+
+# A release that must be judged on its own final layouts sets this to 1, so
+# that a missing layout fails instead of falling back to synthesis.
+CHECK_FINAL_ONLY ?= 0
 
 # $(call db_netlist,DATABASE,NETLIST) writes the netlist of a layout database.
 define db_netlist
@@ -48,13 +54,15 @@
 	@mkdir -p $(1)
 	@if [ -f $(TOP_FINAL_DB) ]; then \
 	  [ -f $(LANE_FINAL_DB) ] || { echo "FAIL checks: $(TOP_FINAL_DB) exists, $(LANE_FINAL_DB) does not"; exit 1; }; \
-	  for level in panaca_dfe dfe_lane; do \
-	    LAYOUT_DB=build/$$level/pnr/5_final.odb NETLIST_OUT=$(1)/$$level.v \
-	      $(PNR) scripts/scan/write_netlist.tcl > $(1)/$$level.log 2>&1 \
-	      || { tail -5 $(1)/$$level.log; echo "FAIL checks: no netlist from build/$$level/pnr/5_final.odb"; exit 1; }; \
+	  for level in panaca_dfe:$(TOP_FINAL_DB) dfe_lane:$(LANE_FINAL_DB); do \
+	    LAYOUT_DB=$${level#*:} NETLIST_OUT=$(1)/$${level%%:*}.v \
+	      $(PNR) scripts/scan/write_netlist.tcl > $(1)/$${level%%:*}.log 2>&1 \
+	      || { tail -5 $(1)/$${level%%:*}.log; echo "FAIL checks: no netlist from $${level#*:}"; exit 1; }; \
 	  done; \
 	  echo "netlists: final layouts $(TOP_FINAL_DB) and $(LANE_FINAL_DB)"; \
 	  printf '%s\n' $(1)/panaca_dfe.v $(1)/dfe_lane.v > $(1)/netlists.f; \
+	elif [ $(CHECK_FINAL_ONLY) = 1 ]; then \
+	  echo "FAIL checks: no final layout $(TOP_FINAL_DB)"; exit 1; \
 	else \
 	  for netlist in $(TOP_SYNTH_NETLIST) $(LANE_SYNTH_NETLIST); do \
 	    [ -f $$netlist ] || { echo "FAIL checks: no final layout and no $$netlist"; exit 1; }; \
@@ -97,8 +105,9 @@
 # each level's netlist and delay files are written from that copy.
 PHASE_DIR := $(CHECKS_DIR)/phase
 PHASE_LAYOUT := $(PHASE_DIR)/layout
-PHASE_BENCH := scripts/phase/phase_monitor.sv scripts/phase/phase_tb.sv
+PHASE_BENCH := scripts/phase/phase_monitor.sv scripts/phase/branch_monitor.sv scripts/phase/phase_tb.sv
 PHASE_CORNERS := ss ff
+PHASE_LANE_VIEW ?= dfe_lane
 PHASE_TIMED_SEEDS ?= $(CHECK_SEEDS)
 
 # A timed run takes about 10 ms of wall time for each clk_smp cycle, so it
@@ -140,15 +149,17 @@
 
 $(PHASE_LAYOUT)/layouts.txt: PNR_THREADS := 2
 $(PHASE_LAYOUT)/layouts.txt: checks-tools FORCE
-	@for level in panaca_dfe dfe_lane; do \
-	  [ -f build/$$level/pnr/5_final.odb ] || { echo "FAIL phase: no final layout in build/$$level/pnr"; exit 1; }; \
+	@for folder in $(CHECK_TOP_PNR) $(CHECK_LANE_PNR); do \
+	  [ -f $$folder/5_final.odb ] || { echo "FAIL phase: no final layout in $$folder"; exit 1; }; \
 	done
 	@rm -rf $(PHASE_LAYOUT) && mkdir -p $(PHASE_LAYOUT)
-	@cp build/panaca_dfe/pnr/5_final.odb $(PHASE_LAYOUT)/panaca_dfe.odb
-	@cp build/panaca_dfe/pnr/5_final.spef $(PHASE_LAYOUT)/panaca_dfe.spef
-	@cp build/dfe_lane/pnr/5_final.odb $(PHASE_LAYOUT)/dfe_lane.odb
-	@cp build/dfe_lane/pnr/dfe_lane.ss.spef $(PHASE_LAYOUT)/dfe_lane.spef
-	@cp build/dfe_lane/pnr/dfe_lane.ss.lib build/dfe_lane/pnr/dfe_lane.ff.lib $(PHASE_LAYOUT)/
+	@cp $(CHECK_TOP_PNR)/5_final.odb $(PHASE_LAYOUT)/panaca_dfe.odb
+	@cp $(CHECK_TOP_PNR)/5_final.spef $(PHASE_LAYOUT)/panaca_dfe.spef
+	@cp $(CHECK_LANE_PNR)/5_final.odb $(PHASE_LAYOUT)/dfe_lane.odb
+	@cp $(CHECK_LANE_PNR)/dfe_lane.ss.spef $(PHASE_LAYOUT)/dfe_lane.spef
+	@for corner in $(PHASE_CORNERS); do \
+	  cp $(CHECK_LANE_PNR)/$(PHASE_LANE_VIEW).$$corner.lib $(PHASE_LAYOUT)/dfe_lane.$$corner.lib || exit 1; \
+	done
 	$(call phase_delays,dfe_lane,$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib)
 	$(call phase_delays,panaca_dfe,$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PHASE_LAYOUT)/dfe_lane.$$corner.lib)
 	@for corner in $(PHASE_CORNERS); do \
@@ -156,7 +167,7 @@
 	    $(PHASE_LAYOUT)/panaca_dfe.$$corner.top.sdf dfe_lane || exit 1; \
 	done
 	@cd $(PHASE_LAYOUT) && sha256sum panaca_dfe.odb dfe_lane.odb > $(@F)
-	@echo "netlists and delays: final layouts build/panaca_dfe/pnr/5_final.odb and build/dfe_lane/pnr/5_final.odb"
+	@echo "netlists and delays: final layouts $(CHECK_TOP_PNR)/5_final.odb and $(CHECK_LANE_PNR)/5_final.odb"
 	@sed 's/^/  /' $@
 
 # RUNS
@@ -218,27 +229,29 @@
 
 # FOUR-STATE RESET
 XPROP_DIR := $(CHECKS_DIR)/xprop
+XPROP_ARGS ?=
+XPROP_BENCH ?= scripts/xprop/xprop_tb.sv
 
 xprop-rtl: checks-tools $(CHECK_CELLS)
 	@mkdir -p $(XPROP_DIR)
-	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) scripts/xprop/xprop_tb.sv > $(XPROP_DIR)/rtl.f
-	$(call check_run,four-state RTL,$(XPROP_DIR)/rtl.log,xprop_tb,$(XPROP_DIR)/rtl.f,1,,XPROP PASS)
+	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH) > $(XPROP_DIR)/rtl.f
+	$(call check_run,four-state RTL,$(XPROP_DIR)/rtl.log,xprop_tb,$(XPROP_DIR)/rtl.f,1,$(XPROP_ARGS),XPROP PASS)
 
 xprop-netlist: PNR_THREADS := 2
 xprop-netlist: checks-tools $(CHECK_CELLS)
 	$(call netlist_list,$(XPROP_DIR)/netlist)
-	@{ cat $(XPROP_DIR)/netlist/netlists.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_CELLS) scripts/xprop/xprop_tb.sv; } \
+	@{ cat $(XPROP_DIR)/netlist/netlists.f; printf '%s\n' $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH); } \
 	  > $(XPROP_DIR)/netlist.f
 	$(call check_run,four-state netlist,$(XPROP_DIR)/netlist.log,xprop_tb,$(XPROP_DIR)/netlist.f,1, \
-	  $(call sim_define,NETLIST),XPROP PASS)
+	  $(call sim_define,NETLIST) $(XPROP_ARGS),XPROP PASS)
 
 # The check must fail when lane 2's estimator clock gate stays shut through
 # the power-up reset, the design review's R2 case.
 xprop-bad: checks-tools $(CHECK_CELLS)
 	@mkdir -p $(XPROP_DIR)
-	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) scripts/xprop/xprop_tb.sv tests/cases/xprop_gate_shut.sv \
+	@printf '%s\n' $(TOP_RTL) $(CHECK_MACROS) $(CHECK_CELLS) $(XPROP_BENCH) tests/cases/xprop_gate_shut.sv \
 	  > $(XPROP_DIR)/bad.f
-	$(call expect_fail,xprop-bad,$(XPROP_DIR)/bad.log,xprop_tb,$(XPROP_DIR)/bad.f,$(call sim_define,XPROP_FAULT), \
+	$(call expect_fail,xprop-bad,$(XPROP_DIR)/bad.log,xprop_tb,$(XPROP_DIR)/bad.f,$(call sim_define,XPROP_FAULT) $(XPROP_ARGS), \
 	  XPROP PASS,COEF_[0-9] of lane 2 .* reads x)
 
 # SCAN SHIFT
@@ -250,11 +263,13 @@
 SCAN_UNSCANNED := '\u_clk_rst.div_count*'
 
 # $(call last_db,LEVEL) names the newest stage database of a level.
-last_db = $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),build/$(1)/pnr/$(stage).odb)))
+SCAN_PNR_panaca_dfe = $(CHECK_TOP_PNR)
+SCAN_PNR_dfe_lane = $(CHECK_LANE_PNR)
+last_db = $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(SCAN_PNR_$(1))/$(stage).odb)))
 
 scan-lane: PNR_THREADS := 2
 scan-lane: checks-tools $(CHECK_CELLS)
-	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in build/dfe_lane/pnr"; exit 1; }
+	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in $(CHECK_LANE_PNR)"; exit 1; }
 	$(call db_netlist,$(call last_db,dfe_lane),$(SCAN_DIR)/lane/dfe_lane.v)
 	python3 scripts/scan/chains.py --netlist $(SCAN_DIR)/lane/dfe_lane.v --top dfe_lane --chains 4 \
 	  --plusargs $(SCAN_DIR)/lane/chains.plusargs
@@ -264,8 +279,8 @@
 
 scan-top: PNR_THREADS := 2
 scan-top: checks-tools $(CHECK_CELLS)
-	@[ -n "$(call last_db,panaca_dfe)" ] || { echo "FAIL scan: no layout database in build/panaca_dfe/pnr"; exit 1; }
-	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in build/dfe_lane/pnr"; exit 1; }
+	@[ -n "$(call last_db,panaca_dfe)" ] || { echo "FAIL scan: no layout database in $(CHECK_TOP_PNR)"; exit 1; }
+	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in $(CHECK_LANE_PNR)"; exit 1; }
 	$(call db_netlist,$(call last_db,panaca_dfe),$(SCAN_DIR)/top/panaca_dfe.v)
 	$(call db_netlist,$(call last_db,dfe_lane),$(SCAN_DIR)/top/dfe_lane.v)
 	python3 scripts/scan/chains.py --netlist $(SCAN_DIR)/top/panaca_dfe.v --netlist $(SCAN_DIR)/top/dfe_lane.v \
@@ -280,7 +295,7 @@
 # tied low.
 scan-bad: PNR_THREADS := 2
 scan-bad: checks-tools $(CHECK_CELLS)
-	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in build/dfe_lane/pnr"; exit 1; }
+	@[ -n "$(call last_db,dfe_lane)" ] || { echo "FAIL scan: no layout database in $(CHECK_LANE_PNR)"; exit 1; }
 	$(call db_netlist,$(call last_db,dfe_lane),$(SCAN_DIR)/bad/dfe_lane.v)
 	python3 tests/cases/scan_enable_tied.py $(SCAN_DIR)/bad/dfe_lane.v $(SCAN_DIR)/bad/dfe_lane_bad.v
 	python3 scripts/scan/chains.py --netlist $(SCAN_DIR)/bad/dfe_lane_bad.v --top dfe_lane --chains 4 \
diff -ruN a/scripts/phase/branch_monitor.sv b/scripts/phase/branch_monitor.sv
--- a/scripts/phase/branch_monitor.sv
+++ b/scripts/phase/branch_monitor.sv
@@ -0,0 +1,113 @@
+// Rules of a gated clock at one leaf: each rise comes with a rise of its parent tree, and lasts as long.
+module branch_monitor #(
+  parameter string   PLACE = "gate",
+  parameter int      LANE = 0,
+  parameter realtime SMP_PERIOD = 1.0,
+  parameter realtime HIGH = 0.5,          // high time of the parent, in ns
+  parameter realtime EDGE_WINDOW = 0.0,   // largest distance of a rise from the parent's
+  parameter realtime DUTY_WINDOW = 0.0,   // largest error of a high time
+  parameter int      FLUSH = 4            // parent rises after arming that are not judged
+) (
+  input logic parent,                     // a leaf of the ungated tree of the same lane
+  input logic gated,
+  input logic armed                       // the lane's phase rules are armed
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam realtime RESOLUTION = 1.0e-6;
+
+  // STATE
+  realtime parent_last;
+  realtime parent_before;
+  realtime rise_at;
+  logic    level;
+  int      errors;
+  int      rises;
+  realtime largest_offset;
+  string   where;
+  int      skipped;
+  bit      live;
+
+  initial begin
+    where = $sformatf("lane %0d %s", LANE, PLACE);
+    parent_last = -1.0;
+    parent_before = -1.0;
+    rise_at = -1.0;
+    level = 1'bx;
+    errors = 0;
+    rises = 0;
+    largest_offset = 0.0;
+    skipped = 0;
+    live = 1'b0;
+  end
+
+  function automatic realtime distance(realtime a, realtime b);
+    return a > b ? a - b : b - a;
+  endfunction
+
+  function automatic void fail(string text);
+    errors++;
+    if (errors <= 10) begin
+      $display("FAIL phase %s at %.3f ns: %s", where, $realtime, text);
+    end
+  endfunction
+
+  // PARENT
+  // From a random start the gate's enable stays unknown until the lane's
+  // reset synchronizers have flushed, three parent edges after the first
+  // release with the layout's delays, so the rules start after FLUSH rises.
+  // A gated clock that stays high past a parent rise has missed its fall.
+  always @(posedge parent) begin
+    parent_before = parent_last;
+    parent_last = $realtime;
+    if (armed === 1'b1 && !live && ++skipped > FLUSH) live = 1'b1;
+    if (live && level === 1'b1 && $realtime - rise_at > SMP_PERIOD) begin
+      fail($sformatf("still high %.3f ns after it rose", $realtime - rise_at));
+    end
+  end
+
+  // The parent's rise may come after the gated one, so a rise is judged once
+  // the window has passed.
+  task automatic judge_rise(input realtime at);
+    realtime offset;
+    #(EDGE_WINDOW + 0.001);
+    offset = distance(parent_last, at) < distance(parent_before, at) ? distance(parent_last, at)
+                                                                       : distance(parent_before, at);
+    if (offset > EDGE_WINDOW + RESOLUTION) begin
+      fail($sformatf("rose at %.3f ns, %.3f ns from the nearest rise of its parent", at, offset));
+    end else begin
+      rises++;
+      if (offset > largest_offset) largest_offset = offset;
+    end
+  endtask
+
+  // GATED CLOCK
+  always @(gated) begin
+    if (live && $isunknown(gated)) begin
+      fail("the gated clock is unknown");
+    end
+    if (level === 1'b0 && gated === 1'b1) begin
+      rise_at = $realtime;
+      if (live) begin
+        fork
+          judge_rise(rise_at);
+        join_none
+      end
+    end else if (level === 1'b1 && gated === 1'b0 && live
+                 && distance($realtime - rise_at, HIGH) > DUTY_WINDOW + RESOLUTION) begin
+      fail($sformatf("high for %.3f ns, not %.3f ns", $realtime - rise_at, HIGH));
+    end
+    level = gated;
+  end
+
+  // SUMMARY
+  // A branch that never opened was not checked, which fails too.
+  function automatic void summary(output int error_count);
+    error_count = errors + (rises == 0);
+    $display("phase %s: %0d rises checked against the parent, at most %.3f ns from it, %0d errors%s",
+             where, rises, largest_offset, errors, rises == 0 ? ", and the branch never opened" : "");
+  endfunction
+
+endmodule
diff -ruN a/scripts/phase/phase_monitor.sv b/scripts/phase/phase_monitor.sv
--- a/scripts/phase/phase_monitor.sv
+++ b/scripts/phase/phase_monitor.sv
@@ -1,6 +1,7 @@
 // Phase and duty rules of clk_h and clk_q against clk_smp at one point of the clock tree.
 module phase_monitor #(
   parameter string   PLACE = "roots",
+  parameter int      LANE = -1,           // lane of the point, or -1 for a point of the top
   parameter realtime SMP_PERIOD = 1.0,
   parameter int      H_EDGES = 2,         // clk_smp cycles in a clk_h period
   parameter int      Q_EDGES = 4,         // clk_smp cycles in a clk_q period
@@ -59,6 +60,7 @@
   int           by_rule[string];
   int           releases;
   realtime      largest_h_to_q;
+  string        where;
 
   // reset_done sampled on the falling edges of clk_smp, the newest first
   logic         done_level;
@@ -69,6 +71,7 @@
   bit           q_rose_before;
 
   initial begin
+    where = LANE < 0 ? PLACE : $sformatf("lane %0d %s", LANE, PLACE);
     clk_h_state = '{"clk_h", H_EDGES, H_HIGH * SMP_PERIOD, 1'bx, -1000, -1.0, -1.0,
                     1'b0, 1'b0, 1'b0, 1'b0, 0, 0.0};
     clk_q_state = '{"clk_q", Q_EDGES, Q_HIGH * SMP_PERIOD, 1'bx, -1000, -1.0, -1.0,
@@ -95,7 +98,7 @@
     errors++;
     by_rule[rule]++;
     if (errors <= 20) begin
-      $display("FAIL phase %s at %.3f ns: %s", PLACE, $realtime, text);
+      $display("FAIL phase %s at %.3f ns: %s", where, $realtime, text);
     end
   endfunction
 
@@ -294,9 +297,9 @@
     end
     if (rules != "") rules = {rules, ")"};
     $display("phase %s: %0d releases, %0d clk_h and %0d clk_q rising edges checked, %0d errors%s",
-             PLACE, releases, clk_h_state.rises, clk_q_state.rises, errors, rules);
+             where, releases, clk_h_state.rises, clk_q_state.rises, errors, rules);
     $display("phase %s: clk_smp %.3f ns after the pin, rises at most %.3f ns (clk_h) and %.3f ns (clk_q) from it, clk_h to clk_q %.3f ns",
-             PLACE, latency, clk_h_state.largest_offset, clk_q_state.largest_offset, largest_h_to_q);
+             where, latency, clk_h_state.largest_offset, clk_q_state.largest_offset, largest_h_to_q);
   endfunction
 
 endmodule
diff -ruN a/scripts/phase/phase_tb.sv b/scripts/phase/phase_tb.sv
--- a/scripts/phase/phase_tb.sv
+++ b/scripts/phase/phase_tb.sv
@@ -74,21 +74,22 @@
   // PROBES
   // The netlist keeps the RTL instance names of the clock cells and
   // registers, and the register of reset_done has only an inverted output
-  // there. The flops are the last stages of the lane's reset trees, one leaf
-  // of each clock tree.
-  logic smp_root;
-  logic h_root;
-  logic q_root;
-  logic h_buffer;
-  logic q_buffer;
-  logic reset_done;
-  logic lane0_smp_flop;
-  logic lane0_h_flop;
-  logic lane0_q_flop;
-  logic lane7_smp_flop;
-  logic lane7_h_flop;
-  logic lane7_q_flop;
-  bit   powered_up;                     // the power-up pulse has reached the sequencer
+  // there. Each lane has a leaf flop on every tree: the last stages of its
+  // reset trees on clk_smp, clk_h and clk_q, the first capture register of
+  // the estimator behind its clk_h gate, and the decimation count of the
+  // log behind its clk_q gate.
+  logic       smp_root;
+  logic       h_root;
+  logic       q_root;
+  logic       h_buffer;
+  logic       q_buffer;
+  logic       reset_done;
+  logic [7:0] lane_smp_flop;
+  logic [7:0] lane_h_flop;
+  logic [7:0] lane_q_flop;
+  logic [7:0] lane_est_flop;
+  logic [7:0] lane_log_flop;
+  bit         powered_up;               // the power-up pulse has reached the sequencer
 
 `ifdef NETLIST
   assign smp_root = dut.\u_clk_rst.u_smp_mux.u_cell .Y;
@@ -97,12 +98,12 @@
   assign h_buffer = dut.\u_clk_rst.u_h_buf.u_cell .Y;
   assign q_buffer = dut.\u_clk_rst.u_q_buf.u_cell .Y;
   assign reset_done = !dut.\u_clk_rst.reset_done$_DFFE_PP_ .QN;
-  assign lane0_smp_flop = dut.u_lane0.\u_reset.smp_stage[2]$_DFF_P_ .CLK;
-  assign lane0_h_flop = dut.u_lane0.\u_reset.h_stage[2]$_DFF_P_ .CLK;
-  assign lane0_q_flop = dut.u_lane0.\u_reset.q_stage[2]$_DFF_P_ .CLK;
-  assign lane7_smp_flop = dut.u_lane7.\u_reset.smp_stage[2]$_DFF_P_ .CLK;
-  assign lane7_h_flop = dut.u_lane7.\u_reset.h_stage[2]$_DFF_P_ .CLK;
-  assign lane7_q_flop = dut.u_lane7.\u_reset.q_stage[2]$_DFF_P_ .CLK;
+`define LANE_LEAVES(lane) \
+  assign lane_smp_flop[lane] = dut.u_lane``lane``.\u_reset.smp_stage[2]$_DFF_P_ .CLK; \
+  assign lane_h_flop[lane] = dut.u_lane``lane``.\u_reset.h_stage[2]$_DFF_P_ .CLK; \
+  assign lane_q_flop[lane] = dut.u_lane``lane``.\u_reset.q_stage[2]$_DFF_P_ .CLK; \
+  assign lane_est_flop[lane] = dut.u_lane``lane``.\u_lms.cap_i[0]$_DFF_P_ .CLK; \
+  assign lane_log_flop[lane] = dut.u_lane``lane``.\u_log.count[0]$_DFFE_PP_ .CLK;
 `else
   assign smp_root = dut.u_clk_rst.u_smp_mux.u_cell.Y;
   assign h_root = dut.u_clk_rst.u_h_mux.u_cell.Y;
@@ -110,14 +111,23 @@
   assign h_buffer = dut.u_clk_rst.u_h_buf.u_cell.Y;
   assign q_buffer = dut.u_clk_rst.u_q_buf.u_cell.Y;
   assign reset_done = dut.u_clk_rst.reset_done;
-  assign lane0_smp_flop = dut.u_lane0.u_reset.clk_smp;
-  assign lane0_h_flop = dut.u_lane0.u_reset.clk_h;
-  assign lane0_q_flop = dut.u_lane0.u_reset.clk_q;
-  assign lane7_smp_flop = dut.u_lane7.u_reset.clk_smp;
-  assign lane7_h_flop = dut.u_lane7.u_reset.clk_h;
-  assign lane7_q_flop = dut.u_lane7.u_reset.clk_q;
+`define LANE_LEAVES(lane) \
+  assign lane_smp_flop[lane] = dut.u_lane``lane``.u_reset.clk_smp; \
+  assign lane_h_flop[lane] = dut.u_lane``lane``.u_reset.clk_h; \
+  assign lane_q_flop[lane] = dut.u_lane``lane``.u_reset.clk_q; \
+  assign lane_est_flop[lane] = dut.u_lane``lane``.u_lms.clk_est; \
+  assign lane_log_flop[lane] = dut.u_lane``lane``.u_log.clk_log;
 `endif
 
+  `LANE_LEAVES(0)
+  `LANE_LEAVES(1)
+  `LANE_LEAVES(2)
+  `LANE_LEAVES(3)
+  `LANE_LEAVES(4)
+  `LANE_LEAVES(5)
+  `LANE_LEAVES(6)
+  `LANE_LEAVES(7)
+
 `ifdef PHASE_FAULT
   phase_fault u_fault ();
 `endif
@@ -135,29 +145,37 @@
     .power_up_done (powered_up)
   );
 
-  phase_monitor #(.PLACE("lane 0 pins"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
-                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_lane0 (
-    .pin (clk_smp), .smp (dut.u_lane0.clk_smp), .h (dut.u_lane0.clk_h), .q (dut.u_lane0.clk_q),
-    .reset_done (reset_done), .power_up_done (powered_up)
-  );
-
-  phase_monitor #(.PLACE("lane 7 pins"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
-                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_lane7 (
-    .pin (clk_smp), .smp (dut.u_lane7.clk_smp), .h (dut.u_lane7.clk_h), .q (dut.u_lane7.clk_q),
-    .reset_done (reset_done), .power_up_done (powered_up)
-  );
-
-  phase_monitor #(.PLACE("lane 0 flops"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
-                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_flops0 (
-    .pin (clk_smp), .smp (lane0_smp_flop), .h (lane0_h_flop), .q (lane0_q_flop), .reset_done (reset_done),
-    .power_up_done (powered_up)
+  // Every lane at its pins and at its leaves. The gated branches are judged
+  // against the leaf of their parent tree in the same lane, from the moment
+  // that lane's rules are armed.
+`define LANE_MONITORS(lane) \
+  phase_monitor #(.PLACE("pins"), .LANE(lane), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH), \
+                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_pins``lane ( \
+    .pin (clk_smp), .smp (dut.u_lane``lane``.clk_smp), .h (dut.u_lane``lane``.clk_h), \
+    .q (dut.u_lane``lane``.clk_q), .reset_done (reset_done), .power_up_done (powered_up) \
+  ); \
+  phase_monitor #(.PLACE("flops"), .LANE(lane), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH), \
+                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_flops``lane ( \
+    .pin (clk_smp), .smp (lane_smp_flop[lane]), .h (lane_h_flop[lane]), .q (lane_q_flop[lane]), \
+    .reset_done (reset_done), .power_up_done (powered_up) \
+  ); \
+  branch_monitor #(.PLACE("estimator gate"), .LANE(lane), .SMP_PERIOD(SMP_PERIOD), .HIGH(H_HIGH * SMP_PERIOD), \
+                   .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_est``lane ( \
+    .parent (lane_h_flop[lane]), .gated (lane_est_flop[lane]), .armed (u_flops``lane.armed) \
+  ); \
+  branch_monitor #(.PLACE("log gate"), .LANE(lane), .SMP_PERIOD(SMP_PERIOD), .HIGH(Q_HIGH * SMP_PERIOD), \
+                   .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_log``lane ( \
+    .parent (lane_q_flop[lane]), .gated (lane_log_flop[lane]), .armed (u_flops``lane.armed) \
   );
 
-  phase_monitor #(.PLACE("lane 7 flops"), .SMP_PERIOD(SMP_PERIOD), .H_HIGH(H_HIGH), .Q_HIGH(Q_HIGH),
-                  .EDGE_WINDOW(EDGE_WINDOW), .DUTY_WINDOW(DUTY_WINDOW)) u_flops7 (
-    .pin (clk_smp), .smp (lane7_smp_flop), .h (lane7_h_flop), .q (lane7_q_flop), .reset_done (reset_done),
-    .power_up_done (powered_up)
-  );
+  `LANE_MONITORS(0)
+  `LANE_MONITORS(1)
+  `LANE_MONITORS(2)
+  `LANE_MONITORS(3)
+  `LANE_MONITORS(4)
+  `LANE_MONITORS(5)
+  `LANE_MONITORS(6)
+  `LANE_MONITORS(7)
 
   // DESIGN ASSERTIONS
   // The design's assertions stay off until 200 clk_smp cycles after the
@@ -386,6 +404,7 @@
     longint q_rises;
     int total_errors;
     int power_up;
+    realtime lowest_latency;
 
     if (!$value$plusargs("random_pulses=%d", random_pulses)) random_pulses = 20;
     if (!$value$plusargs("mixed_pulses=%d", mixed_pulses)) mixed_pulses = 12;
@@ -516,16 +535,28 @@
       $display("FAIL phase: the roots saw %0d of %0d releases and %0d clk_q rising edges",
                release_count, releases_seen, q_rises);
     end
-    u_lane0.summary(error_count, release_count, h_rises, q_rises);
-    total_errors += error_count;
-    u_lane7.summary(error_count, release_count, h_rises, q_rises);
-    total_errors += error_count;
-    u_flops0.summary(error_count, release_count, h_rises, q_rises);
-    total_errors += error_count;
-    u_flops7.summary(error_count, release_count, h_rises, q_rises);
-    total_errors += error_count;
+`define LANE_SUMMARY(lane) \
+    u_pins``lane.summary(error_count, release_count, h_rises, q_rises); \
+    total_errors += error_count; \
+    u_flops``lane.summary(error_count, release_count, h_rises, q_rises); \
+    total_errors += error_count; \
+    u_est``lane.summary(error_count); \
+    total_errors += error_count; \
+    u_log``lane.summary(error_count); \
+    total_errors += error_count; \
+    if (u_flops``lane.pin_latency() < lowest_latency) lowest_latency = u_flops``lane.pin_latency();
+
+    lowest_latency = 1.0e6;
+    `LANE_SUMMARY(0)
+    `LANE_SUMMARY(1)
+    `LANE_SUMMARY(2)
+    `LANE_SUMMARY(3)
+    `LANE_SUMMARY(4)
+    `LANE_SUMMARY(5)
+    `LANE_SUMMARY(6)
+    `LANE_SUMMARY(7)
 `ifdef TIMED
-    if (u_flops0.pin_latency() < 0.05 || u_flops7.pin_latency() < 0.05) begin
+    if (lowest_latency < 0.05) begin
       total_errors++;
       $display("FAIL phase: clk_smp reaches the lane flops with no delay, so the layout's delays are missing");
     end
diff -ruN a/scripts/timing.mk b/scripts/timing.mk
--- a/scripts/timing.mk
+++ b/scripts/timing.mk
@@ -153,9 +153,12 @@
 
 # The placed lane with half of its LVT cells on SLVT, one M6 band taken away
 # and one lane wire drawn on M6 across another band.
-$(TIMING_DIR)/case_lane.odb: tests/cases/timing_lane_spoiled.tcl FORCE
+TIMING_SIZE_CASE_FROM ?= $(LANE_PNR_DIR)/2_place.odb
+TIMING_SIZE_CASE_SCRIPT ?= tests/cases/timing_lane_spoiled.tcl
+
+$(TIMING_DIR)/case_lane.odb: $(TIMING_SIZE_CASE_SCRIPT) FORCE
 	@mkdir -p $(TIMING_LOGS)
-	TIMING_CASE_FROM=$(LANE_PNR_DIR)/2_place.odb TIMING_CASE=$@ $(PNR) tests/cases/timing_lane_spoiled.tcl \
+	TIMING_CASE_FROM=$(TIMING_SIZE_CASE_FROM) TIMING_CASE=$@ $(PNR) $(TIMING_SIZE_CASE_SCRIPT) \
 	  > $(TIMING_LOGS)/case_lane.log 2>&1 || { tail -20 $(TIMING_LOGS)/case_lane.log; exit 1; }
 
 TIMING_CASE_SIZE = TIMING_LEVEL=dfe_lane TIMING_STAGE=case TIMING_DB=$< $(PNR) $(TIMING_SCRIPTS)/size.tcl
diff -ruN a/scripts/xprop/xprop_tb.sv b/scripts/xprop/xprop_tb.sv
--- a/scripts/xprop/xprop_tb.sv
+++ b/scripts/xprop/xprop_tb.sv
@@ -207,6 +207,18 @@
     cfg_access(1'b1, address, data, ignored);
   endtask
 
+  task automatic read_revision(input logic [15:0] address, input string name, input int expected);
+    logic [31:0] value;
+    cfg_access(1'b0, address, '0, value);
+    if ($isunknown(value) || value[15:12] !== 4'(expected)) begin
+      fail("wrong read", $sformatf("%s reads %h, not revision %0d", name, value, expected));
+    end
+  endtask
+
+  // The lanes' release, from +lane_revision. From release 1.1 on the
+  // saturation count and flags are read too.
+  int lane_revision;
+
   // Every gated branch must be disabled by reset and every register behind
   // it readable without unknown bits: estimator coefficients, log status and
   // the correlation engine's sweep count.
@@ -221,6 +233,13 @@
       read_expect(base + 16'h001, $sformatf("EST_FREEZE of lane %0d %s", lane, when), 32'hFF);
       read_expect(base + 16'h005, $sformatf("LOG_CTRL of lane %0d %s", lane, when), 32'h1);
       read_known(base + 16'h006, $sformatf("LOG_STATUS of lane %0d %s", lane, when));
+      if (lane_revision >= 0) begin
+        read_revision(base + 16'h000, $sformatf("LANE_INFO of lane %0d %s", lane, when), lane_revision);
+      end
+      if (lane_revision >= 1) begin
+        read_expect(base + 16'h007, $sformatf("SAT_COUNT of lane %0d %s", lane, when), 32'h0);
+        read_expect(base + 16'h008, $sformatf("SAT_FLAGS of lane %0d %s", lane, when), 32'h0);
+      end
       for (int coef = 0; coef < 8; coef++) begin
         read_known(base + 16'h010 + coef, $sformatf("COEF_%0d of lane %0d %s", coef, lane, when));
       end
@@ -251,6 +270,7 @@
     string rules;
 
     if (!$value$plusargs("power_up=%d", power_up)) power_up = RST_MIN;
+    if (!$value$plusargs("lane_revision=%d", lane_revision)) lane_revision = -1;
     errors = 0;
     checks = 0;
     accesses = 0;
diff -ruN a/tests/cases/timing_lane_spoiled.tcl b/tests/cases/timing_lane_spoiled.tcl
--- a/tests/cases/timing_lane_spoiled.tcl
+++ b/tests/cases/timing_lane_spoiled.tcl
@@ -4,11 +4,14 @@
 set m6 [[ord::get_db_tech] findLayer M6]
 
 # HALF THE LVT CELLS ON SLVT
+# Spare cells are held with dont_touch, which forbids a swap, so they keep
+# their flavor.
 set swapped 0
 set index 0
 foreach inst [$block getInsts] {
   set master [$inst getMaster]
   if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
+  if {[$inst isDoNotTouch]} continue
   incr index
   set twin [$db findMaster ${base}_ASAP7_75t_SL]
   if {$index % 2 == 0 && $twin ne "NULL"} {
