--- a/designs/dfe_lane.json
+++ b/designs/dfe_lane.json
@@ -20,9 +20,9 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk_smp", "period_ns": 1.0, "target_ns": 1.0},
-    {"port": "clk_h", "period_ns": 2.0, "target_ns": 2.0},
-    {"port": "clk_q", "period_ns": 4.0, "target_ns": 4.0}
+    {"port": "clk_smp", "period_ns": 0.908, "target_ns": 0.908},
+    {"port": "clk_h", "period_ns": 1.816, "target_ns": 1.816},
+    {"port": "clk_q", "period_ns": 3.632, "target_ns": 3.632}
   ],
   "reset": {"port": "rst_smp", "active": "high", "sync": true},
   "more_resets": [
@@ -58,7 +58,7 @@
   "model": "model/dfe_model.sv",
   "macros": ["fakeram_256x64"],
   "platform": "asap7",
-  "flow": {"config": "flow/lane/lane.mk", "sdc": ["constraints/dfe_lane.func.sdc"]},
+  "flow": {"config": "flow/lane_2_0/lane.mk", "sdc": ["constraints/dfe_lane.func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": []}
 }
--- a/designs/panaca_dfe.json
+++ b/designs/panaca_dfe.json
@@ -32,7 +32,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk_smp", "period_ns": 1.0, "target_ns": 1.0},
+    {"port": "clk_smp", "period_ns": 0.908, "target_ns": 0.908},
     {"port": "clk_cfg", "period_ns": 5.0, "target_ns": 5.0},
     {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
   ],
@@ -56,7 +56,7 @@
   "model": "model/dfe_model.sv",
   "macros": ["fakeregfile_128x64", "fakeram_256x64", "dfe_lane"],
   "platform": "asap7",
-  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/panaca_dfe.func.sdc"]},
+  "flow": {"config": "flow/top_2_0/top.mk", "sdc": ["constraints/panaca_dfe.func.sdc"]},
   "goal": null,
   "lineage": {"kind": "own", "documents": []}
 }
