diff -ruN a/scripts/timing/judge.py b/scripts/timing/judge.py
--- a/scripts/timing/judge.py
+++ b/scripts/timing/judge.py
@@ -182,11 +182,12 @@
     return "\n".join(lines + [rule]) + "\n"
 
 
-def write_ratio_document(path, sessions, entries, misses, target, commit, stamps):
+def write_ratio_document(path, sessions, entries, misses, target, commit, stamps, release=None, run=None):
     first = sessions[0]
+    title = f"Ratio report of release {release}" if release else "Ratio report"
     lines = [
-        "Ratio report",
-        "============",
+        title,
+        "=" * len(title),
         "",
         textwrap.fill(
             "Panaca-DFE runs three synchronous clocks: clk_smp at 1 GHz, and clk_h and clk_q, which the "
@@ -204,6 +205,8 @@
         "",
     ]
     source = [["commit", commit or "not recorded"]]
+    if release:
+        source.append(["run", run or "not named"])
     stages = {row[0]: row[1] for row in first.rows("stage")}
     parasitics = {row[0]: row[1] for row in first.rows("parasitics")}
     for level in ("dfe_lane", "panaca_dfe"):
@@ -271,7 +274,7 @@
         handle.write("\n".join(lines) + "\n")
 
 
-def judge_ratio(paths, table, target=None, commit=None, stamp_paths=()):
+def judge_ratio(paths, table, target=None, commit=None, stamp_paths=(), release=None, run=None):
     verdict = Verdict()
     entries = {}
     misses = []
@@ -311,7 +314,7 @@
         verdict.item(source is not None, f"ratio: layout stamp {path}" + ("" if source else " cannot be read"))
         if source:
             stamps[os.path.basename(path).split(".")[0]] = source
-    write_ratio_document(table, sessions, entries, misses, target, commit, stamps)
+    write_ratio_document(table, sessions, entries, misses, target, commit, stamps, release, run)
     print(f"ratio table: {table}")
     return verdict
 
@@ -323,6 +326,8 @@
     parser.add_argument("--table", help="where the ratio table goes")
     parser.add_argument("--target", help="the make target that writes the ratio table")
     parser.add_argument("--commit", help="the commit that the ratio table is made from")
+    parser.add_argument("--release", help="the release whose layouts the ratio table is made from")
+    parser.add_argument("--run", help="the run that makes the ratio table")
     parser.add_argument("--stamp", action="append", default=[],
                         help="a layout stamp of a level, whose first line gives the database and its checksum")
     arguments = parser.parse_args()
@@ -334,7 +339,7 @@
         if not arguments.table:
             parser.error("the ratio check needs --table")
         verdict = judge_ratio(arguments.results, arguments.table, arguments.target, arguments.commit,
-                              arguments.stamp)
+                              arguments.stamp, arguments.release, arguments.run)
     print(f"{arguments.check}: {verdict.failures} failed")
     return 1 if verdict.failures else 0
 
diff -ruN a/scripts/timing.mk b/scripts/timing.mk
--- a/scripts/timing.mk
+++ b/scripts/timing.mk
@@ -178,9 +178,16 @@
 RATIO_COMMIT = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(TIMING_SCRIPTS) $(TOP_SDC_FUNC) \
   || echo ' with changes to the timing scripts or the top constraints')
 
+# A release's report names the release, the run and the target that the run
+# makes, which may be a target of another makefile that calls this one.
+RATIO_RELEASE ?=
+RATIO_RUN ?=
+RATIO_TARGET ?= $@
+
 .PHONY: ratio-report ratio-report-bad
 ratio-report: $(TIMING_FUNC_RESULTS)
-	$(TIMING_JUDGE) ratio $^ --table $(RATIO_REPORT) --target $@ --commit "$(RATIO_COMMIT)" \
+	$(TIMING_JUDGE) ratio $^ --table $(RATIO_REPORT) --target $(RATIO_TARGET) --commit "$(RATIO_COMMIT)" \
+	  $(if $(RATIO_RELEASE),--release "$(RATIO_RELEASE)" --run "$(RATIO_RUN)") \
 	  --stamp $(TIMING_DIR)/dfe_lane.sum --stamp $(TIMING_DIR)/panaca_dfe.sum
 
 # The results without u_lane5 and with a hold miss in u_lane2 must fail on
diff -ruN a/scripts/xprop/xprop_tb.sv b/scripts/xprop/xprop_tb.sv
--- a/scripts/xprop/xprop_tb.sv
+++ b/scripts/xprop/xprop_tb.sv
@@ -216,7 +216,7 @@
   endtask
 
   // The lanes' release, from +lane_revision. From release 1.1 on the
-  // saturation count and flags are read too.
+  // saturation count and flags are read too, and from 1.2 the count mask.
   int lane_revision;
 
   // Every gated branch must be disabled by reset and every register behind
@@ -240,6 +240,9 @@
         read_expect(base + 16'h007, $sformatf("SAT_COUNT of lane %0d %s", lane, when), 32'h0);
         read_expect(base + 16'h008, $sformatf("SAT_FLAGS of lane %0d %s", lane, when), 32'h0);
       end
+      if (lane_revision >= 2) begin
+        read_expect(base + 16'h009, $sformatf("SAT_MASK of lane %0d %s", lane, when), 32'hF);
+      end
       for (int coef = 0; coef < 8; coef++) begin
         read_known(base + 16'h010 + coef, $sformatf("COEF_%0d of lane %0d %s", coef, lane, when));
       end
@@ -306,6 +309,7 @@
       base = 16'h8000 + 16'h0400 * lane;
       write(base + 16'h001, 32'h0);
       write(base + 16'h005, 32'h0);
+      if (lane_revision >= 2) write(base + 16'h009, 32'h0000_0005 << (lane % 2));
     end
     write(16'h0002, 32'h1);
     fork
@@ -329,12 +333,20 @@
     adc_valid <= 1'b0;
     read_back("after a pulse in traffic");
 
-    // rst_cfg_n alone
+    // rst_cfg_n alone, which leaves SAT_MASK as written
+    if (lane_revision >= 2) begin
+      for (int lane = 0; lane < 8; lane++) write(16'h8000 + 16'h0400 * lane + 16'h009, 32'hFFFF_FFF3);
+    end
     @(negedge clk_cfg);
     rst_cfg_n <= 1'b0;
     repeat (RST_CFG_MIN) @(negedge clk_cfg);
     rst_cfg_n <= 1'b1;
     read_expect(16'h0000, "ID after rst_cfg_n", 32'h5044_4645);
+    if (lane_revision >= 2) begin
+      for (int lane = 0; lane < 8; lane++) begin
+        read_expect(16'h8000 + 16'h0400 * lane + 16'h009, $sformatf("SAT_MASK of lane %0d after rst_cfg_n", lane), 32'h3);
+      end
+    end
 
     rules = "";
     foreach (by_rule[rule]) begin
diff -ruN a/tests/cases/xprop_mask_reset.sv b/tests/cases/xprop_mask_reset.sv
--- a/tests/cases/xprop_mask_reset.sv
+++ b/tests/cases/xprop_mask_reset.sv
@@ -0,0 +1,12 @@
+// Fault for the four-state check: lane 6's SAT_MASK resets to 0xB, its skew bit low (mask_off holds the complement).
+module xprop_fault;
+
+  always begin
+    wait (xprop_tb.rst_n === 1'b0);
+    force xprop_tb.dut.u_lane6.u_monitor.mask_off = 4'h4;
+    wait (xprop_tb.rst_n === 1'b1);
+    wait (xprop_tb.reset_done === 1'b1);
+    release xprop_tb.dut.u_lane6.u_monitor.mask_off;
+  end
+
+endmodule
