diff -ruN a/scripts/phase/phase_tb.sv b/scripts/phase/phase_tb.sv
--- a/scripts/phase/phase_tb.sv
+++ b/scripts/phase/phase_tb.sv
@@ -4,7 +4,7 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam realtime SMP_PERIOD = 1.0;
+  localparam realtime SMP_PERIOD = 0.908;
   localparam realtime CFG_PERIOD = 5.0;
   localparam int      RST_MIN = 72;         // the specification's minimum rst_n length, clk_smp cycles
   localparam int      RST_CFG_MIN = 4;      // the same for rst_cfg_n, clk_cfg cycles
@@ -98,12 +98,14 @@
   assign h_buffer = dut.\u_clk_rst.u_h_buf.u_cell .Y;
   assign q_buffer = dut.\u_clk_rst.u_q_buf.u_cell .Y;
   assign reset_done = !dut.\u_clk_rst.reset_done$_DFFE_PP_ .QN;
+  // Synthesis of the 2.0 lane gives the log counter flops a synchronous
+  // reset, which their names carry.
 `define LANE_LEAVES(lane) \
   assign lane_smp_flop[lane] = dut.u_lane``lane``.\u_reset.smp_stage[2]$_DFF_P_ .CLK; \
   assign lane_h_flop[lane] = dut.u_lane``lane``.\u_reset.h_stage[2]$_DFF_P_ .CLK; \
   assign lane_q_flop[lane] = dut.u_lane``lane``.\u_reset.q_stage[2]$_DFF_P_ .CLK; \
   assign lane_est_flop[lane] = dut.u_lane``lane``.\u_lms.cap_i[0]$_DFF_P_ .CLK; \
-  assign lane_log_flop[lane] = dut.u_lane``lane``.\u_log.count[0]$_DFFE_PP_ .CLK;
+  assign lane_log_flop[lane] = dut.u_lane``lane``.\u_log.count[0]$_SDFFE_PP0P_ .CLK;
 `else
   assign smp_root = dut.u_clk_rst.u_smp_mux.u_cell.Y;
   assign h_root = dut.u_clk_rst.u_h_mux.u_cell.Y;
@@ -186,7 +188,6 @@
   initial $assertoff(0, dut);
 
   // CLOCKS
-  // clk_cfg is offset so that none of its edges meets a clk_smp edge.
   initial begin
     clk_smp = 1'b0;
     forever #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;
@@ -194,7 +195,9 @@
 
   initial begin
     clk_cfg = 1'b0;
-    #0.8;
+    // Every clk_smp edge falls on an even picosecond at 0.908 ns, so an
+    // odd offset keeps the clk_cfg edges off them.
+    #0.801;
     forever #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
   end
 
diff -ruN a/scripts/timing/flat.tcl b/scripts/timing/flat.tcl
--- a/scripts/timing/flat.tcl
+++ b/scripts/timing/flat.tcl
@@ -170,6 +170,115 @@
     [tcl::mathfunc::min {*}$early_lags] [tcl::mathfunc::max {*}$late_lags]]
 }
 
+# NEIGHBOR SAMPLES AT THE LANE PINS
+# The least arrival of nb_data and nb_valid at each lane's pins, early rise
+# or fall, after the mean early arrival of that lane's registers on the
+# clock of its clk_smp pin, which are the registers that the lane's own
+# constraints count from (latches included, SRAM and clock gates left out).
+# Early against early, because the lane's hold analysis starts its -min
+# input delay from the early arrival of its reference register, and the lag
+# check bounds the divided clocks' spread. The midway mean and the early
+# arrival of the register nearest it, which at_mean_arrival takes as the
+# reference, are given too. In shift scan_clk reaches every register, so the
+# registers are found by a walk from the lane's clk_smp pin.
+proc clock_arrivals {pin clock} {
+  with_output_to_variable text [list report_arrival -digits 3 $pin]
+  return [regexp -all -inline "\\($clock \[\\^v\]\\) r (\[-0-9.\]+):\[-0-9.\]+ f (\[-0-9.\]+):\[-0-9.\]+" $text]
+}
+proc register_arrival {pin clock} {
+  with_output_to_variable text [list report_arrival -digits 3 $pin]
+  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
+    return {}
+  }
+  return [list $early $late]
+}
+set nb_clock [expr {$mode eq "func" ? "clk_smp" : "scan_clk"}]
+foreach lane $lanes {
+  set arrivals {}
+  foreach pin [get_fanout -from [get_pins u_lane$lane/clk_smp] -endpoints_only -trace_arcs all] {
+    if {![get_property $pin is_register_clock]} continue
+    set cell [get_cells -of_objects $pin]
+    if {[string match fake* [get_property $cell ref_name]]} continue
+    set drives_clock 0
+    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
+      if {[sta::is_clock $output]} {
+        set drives_clock 1
+      }
+    }
+    if {$drives_clock} continue
+    set arrival [register_arrival $pin $nb_clock]
+    if {$arrival ne {}} {
+      dict set arrivals [get_full_name $pin] $arrival
+    }
+  }
+  if {[dict size $arrivals] == 0} {
+    error "$nb_clock reaches no register of u_lane$lane through its clk_smp pin"
+  }
+  set early_sum 0.0
+  set middle_sum 0.0
+  dict for {pin arrival} $arrivals {
+    lassign $arrival early late
+    set early_sum [expr {$early_sum + $early}]
+    set middle_sum [expr {$middle_sum + ($early + $late) / 2}]
+  }
+  set early_mean [expr {$early_sum / [dict size $arrivals]}]
+  set middle_mean [expr {$middle_sum / [dict size $arrivals]}]
+  set reference {}
+  dict for {pin arrival} $arrivals {
+    lassign $arrival early late
+    set off [expr {abs(($early + $late) / 2 - $middle_mean)}]
+    if {$reference eq {} || $off < [lindex $reference 0]} {
+      set reference [list $off $pin $early]
+    }
+  }
+
+  set least {}
+  set pins [get_pins [list u_lane$lane/nb_data* u_lane$lane/nb_valid]]
+  foreach pin $pins {
+    set times {}
+    foreach {match rise fall} [clock_arrivals $pin $nb_clock] {
+      lappend times $rise $fall
+    }
+    if {$times eq {}} {
+      error "no $nb_clock arrival at [get_full_name $pin]"
+    }
+    set time [tcl::mathfunc::min {*}$times]
+    if {$least eq {} || $time < [lindex $least 0]} {
+      set least [list $time [get_full_name $pin]]
+    }
+  }
+  puts $results [format "nb u_lane%s early_mean %.1f mean %.1f reference %s early %.1f registers %d least %.1f at %s pins %d figure %.1f" \
+    $lane $early_mean $middle_mean [lindex $reference 1] [lindex $reference 2] [dict size $arrivals] \
+    [lindex $least 0] [lindex $least 1] [llength $pins] [expr {[lindex $least 0] - $early_mean}]]
+}
+
+# PORT PATHS
+# The worst setup and hold path of each group of the top's ports, with the
+# port budgets of the top's constraints. A group without a path reads a dash.
+set port_groups {
+  adc from {adc_valid adc_data*}
+  rst_n from {rst_n}
+  output to {out_valid out_data*}
+  register_in from {cfg_req cfg_wr cfg_addr* cfg_wdata* rst_cfg_n}
+  register_out to {cfg_ack cfg_rdata*}
+  scan_in from {scan_in*}
+  scan_out to {scan_out*}
+}
+foreach {group side ports} $port_groups {
+  set row "port $group"
+  foreach delay {max min} check {setup hold} {
+    set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1]
+    if {[llength $paths] == 0} {
+      append row " $check - -"
+      continue
+    }
+    set path [lindex $paths 0]
+    set far [expr {$side eq "from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
+    append row [format " %s %.1f %s" $check [get_property $path slack] [get_full_name $far]]
+  }
+  puts $results $row
+}
+
 # CLOCKS AND RATIOS
 # Only the functional mode has the synchronous family. Register clock pins are
 # sorted by the clocks that reach them, since all_registers -clock also
diff -ruN a/scripts/timing/judge.py b/scripts/timing/judge.py
--- a/scripts/timing/judge.py
+++ b/scripts/timing/judge.py
@@ -145,6 +145,36 @@
     return verdict
 
 
+# Port groups that func mode must time. In shift every port is timed on
+# scan_clk, and a group without a path there is noted.
+PORT_GROUPS = ("adc", "rst_n", "output", "register_in", "register_out", "scan_in", "scan_out")
+FUNC_PORT_GROUPS = ("adc", "rst_n", "output", "register_in", "register_out")
+
+
+def judge_ports(paths):
+    verdict = Verdict()
+    for session in verdict.sessions(paths):
+        describe(session)
+        rows = {row[0]: row for row in session.rows("port") if len(row) == 7}
+        for group in PORT_GROUPS:
+            row = rows.get(group)
+            if row is None:
+                verdict.item(False, f"{session.name()} port {group}: missing")
+                continue
+            for check, value, far in ((row[1], row[2], row[3]), (row[4], row[5], row[6])):
+                if value == "-":
+                    if session.mode == "func" and group in FUNC_PORT_GROUPS:
+                        verdict.item(False, f"{session.name()} port {group} {check}: no path")
+                    else:
+                        print(f"NOTE {session.name()} port {group} {check}: no path")
+                    continue
+                slack = number(value)
+                verdict.item(slack is not None and slack >= 0,
+                             f"{session.name()} port {group} {check}: worst {value} ps at {far}")
+        verdict.problems(session)
+    return verdict
+
+
 # A ratio entry: the worst slack and its endpoint, or None for no path.
 def ratio_entry(words):
     value, endpoint = words
@@ -190,7 +220,8 @@
         "=" * len(title),
         "",
         textwrap.fill(
-            "Panaca-DFE runs three synchronous clocks: clk_smp at 1 GHz, and clk_h and clk_q, which the "
+            "Panaca-DFE runs three synchronous clocks: clk_smp at 0.908 ns in the 1.1 GHz grade, and clk_h "
+            "and clk_q, which the "
             "top divides from it by 2 and by 4. This report gives the worst setup and hold slack of every "
             "ordered pair of these clocks, from launch to capture and with the same-clock pairs, for each "
             "lane instance u_lane0 to u_lane7 and for the top's own registers, at the "
@@ -321,7 +352,7 @@
 
 def main():
     parser = argparse.ArgumentParser(description="Judges the results of the flat timing sessions.")
-    parser.add_argument("check", choices=("flat", "clocks", "ratio"))
+    parser.add_argument("check", choices=("flat", "clocks", "ratio", "ports"))
     parser.add_argument("results", nargs="+", help="results files of the flat sessions")
     parser.add_argument("--table", help="where the ratio table goes")
     parser.add_argument("--target", help="the make target that writes the ratio table")
@@ -335,6 +366,8 @@
         verdict = judge_flat(arguments.results)
     elif arguments.check == "clocks":
         verdict = judge_clocks(arguments.results)
+    elif arguments.check == "ports":
+        verdict = judge_ports(arguments.results)
     else:
         if not arguments.table:
             parser.error("the ratio check needs --table")
diff -ruN a/scripts/timing/lag_check.py b/scripts/timing/lag_check.py
--- a/scripts/timing/lag_check.py
+++ b/scripts/timing/lag_check.py
@@ -5,6 +5,7 @@
 import sys
 
 DIVIDED = ("clk_h", "clk_q")
+LANES = tuple(f"u_lane{lane}" for lane in range(8))
 
 
 def sdc_dict(text, name):
@@ -18,8 +19,30 @@
     return found
 
 
+# A dict of one figure per corner, such as {SS 40 TT 28 FF 20}.
+def sdc_figures(text, name):
+    match = re.search(rf"^set {name} \[dict create ([^\]]*)\]\s*$", text, re.M)
+    if not match:
+        raise ValueError(f"no 'set {name} [dict create ...]' line")
+    words = match.group(1).split()
+    if len(words) % 2:
+        raise ValueError(f"'set {name}' has an odd number of words")
+    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
+
+
+# An nb line: u_laneN, then pairs of a word and its value, where the
+# reference register has its name and then its early arrival.
+def nb_row(words):
+    fields = dict(zip(words[1:5:2], words[2:5:2]))
+    fields["reference"] = words[6]
+    fields.update(zip(words[7::2], words[8::2]))
+    for key in ("early_mean", "mean", "least", "figure"):
+        fields[key] = float(fields[key])
+    return words[0], fields
+
+
 def results(path):
-    found = {}
+    found = {"nb": {}}
     with open(path) as handle:
         for line in handle:
             words = line.split()
@@ -27,6 +50,9 @@
                 found[words[0]] = words[1]
             elif words[:1] == ["lag"]:
                 found[words[1]] = dict(zip(words[2::2], map(float, words[3::2])))
+            elif words[:1] == ["nb"]:
+                lane, fields = nb_row(words[1:])
+                found["nb"][lane] = fields
             elif words[:1] == ["end"]:
                 found["end"] = True
     return found
@@ -49,6 +75,12 @@
     texts = {"func": open(args.func_sdc).read(), "shift": open(args.shift_sdc).read()}
     lags = {mode: sdc_dict(text, "pin_lag") for mode, text in texts.items()}
     ranges = {mode: sdc_dict(text, "lag_range") for mode, text in texts.items()}
+    least = {}
+    for mode, text in texts.items():
+        try:
+            least[mode] = sdc_figures(text, "nb_least_arrival")
+        except ValueError as error:
+            item(False, f"{mode} nb: the lane constraints give no nb_data -min ({error})")
     for path in args.results:
         session = results(path)
         if not session.get("end") or "corner" not in session or "mode" not in session:
@@ -69,6 +101,24 @@
             item(measured["early"] >= low and measured["late"] <= high,
                  f"{corner} {mode} {clock}: flat lag {measured['early']:.1f} to {measured['late']:.1f} ps "
                  f"(mean {measured['mean']:.1f}), constraints {low:.1f} to {high:.1f} ps")
+        # The least nb_data or nb_valid arrival of each lane, after its mean
+        # clk_smp register arrival, must not come before the -min that the
+        # lane's constraints give its nb inputs.
+        if mode not in least:
+            continue
+        if corner not in least[mode]:
+            item(False, f"{corner} {mode} nb: the lane constraints give no nb_data -min for this corner")
+            continue
+        bound = least[mode][corner]
+        for lane in LANES:
+            row = session["nb"].get(lane)
+            if row is None:
+                item(False, f"{corner} {mode} nb {lane}: no least arrival in {path}")
+                continue
+            item(row["figure"] >= bound,
+                 f"{corner} {mode} nb {lane}: least arrival {row['figure']:.1f} ps after the registers' mean early "
+                 f"clock arrival ({row['least']:.1f} at {row['at']}, mean {row['early_mean']:.1f}), "
+                 f"constraints -min {bound:.1f} ps")
     print(f"lag: {failures} failed")
     return 1 if failures else 0
 
diff -ruN a/scripts/timing.mk b/scripts/timing.mk
--- a/scripts/timing.mk
+++ b/scripts/timing.mk
@@ -73,7 +73,8 @@
 TIMING_JUDGE := python3 $(TIMING_SCRIPTS)/judge.py
 
 # The divided clocks' lag behind clk_smp at the lane pins, in each corner and
-# mode, which the lane's constraints take as their source latency.
+# mode, which the lane's constraints take as their source latency, and the
+# least nb_data and nb_valid arrival of each lane against its nb -min.
 TIMING_LAG_RESULTS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(TIMING_DIR)/flat_$(corner)_$(mode).txt))
 TIMING_LAG_CHECK := python3 $(TIMING_SCRIPTS)/lag_check.py --func-sdc $(LANE_SDC_FUNC) --shift-sdc $(LANE_SDC_SHIFT)
 timing-lag: $(TIMING_LAG_RESULTS)
@@ -85,6 +86,11 @@
 timing-clocks: $(TIMING_FUNC_RESULTS)
 	$(TIMING_JUDGE) clocks $^
 
+# The worst path of each group of the top's ports, in each corner and mode.
+.PHONY: timing-ports timing-ports-bad
+timing-ports: $(TIMING_LAG_RESULTS)
+	$(TIMING_JUDGE) ports $^
+
 timing-ratio: $(TIMING_FUNC_RESULTS)
 	$(TIMING_JUDGE) ratio $^ --table $(TIMING_DIR)/ratio.rst
 
@@ -138,9 +144,28 @@
 	$(call timing_expect_failure,$(TIMING_LOGS)/case_flat.log,^FAIL SS func setup,$(TIMING_JUDGE) flat $<)
 
 # FF func results whose clk_h reaches the lane pins 80 ps after clk_smp at
-# the latest.
+# the latest, and results in which lane 5's least nb_data arrival comes 5 ps
+# after its mean clk_smp register arrival. Each must fail on that line alone.
+TIMING_CASES ?= tests/cases
+
+# $(call timing_fails_alone,LOG,PATTERN) passes when the log has exactly one
+# failing item, the one that matches.
+timing_fails_alone = @[ "$$(grep -c '^FAIL' $(1))" -eq 1 ] || { echo "the check failed on more than '$(2)'"; exit 1; }
+
+.PHONY: timing-nb-bad
 timing-lag-bad:
-	$(call timing_expect_failure,$(TIMING_LOGS)/case_lag.log,^FAIL FF func clk_h,$(TIMING_LAG_CHECK) tests/cases/timing_lag_late.txt)
+	$(call timing_expect_failure,$(TIMING_LOGS)/case_lag.log,^FAIL FF func clk_h,$(TIMING_LAG_CHECK) $(TIMING_CASES)/timing_lag_late.txt)
+	$(call timing_fails_alone,$(TIMING_LOGS)/case_lag.log,^FAIL FF func clk_h)
+
+timing-nb-bad:
+	$(call timing_expect_failure,$(TIMING_LOGS)/case_nb.log,^FAIL FF func nb u_lane5: ,$(TIMING_LAG_CHECK) $(TIMING_CASES)/timing_nb_early.txt)
+	$(call timing_fails_alone,$(TIMING_LOGS)/case_nb.log,^FAIL FF func nb u_lane5: )
+
+# SS func results whose output path misses setup by 3 ps, which must fail on
+# that group alone.
+timing-ports-bad:
+	$(call timing_expect_failure,$(TIMING_LOGS)/case_ports.log,^FAIL SS func port output setup,$(TIMING_JUDGE) ports $(TIMING_CASES)/timing_port_late.txt)
+	$(call timing_fails_alone,$(TIMING_LOGS)/case_ports.log,^FAIL SS func port output setup)
 
 # Results of a session with late lane clocks, and of one that stopped early.
 timing-clocks-bad:
diff -ruN a/scripts/xprop/xprop_tb.sv b/scripts/xprop/xprop_tb.sv
--- a/scripts/xprop/xprop_tb.sv
+++ b/scripts/xprop/xprop_tb.sv
@@ -4,7 +4,7 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam realtime SMP_PERIOD = 1.0;
+  localparam realtime SMP_PERIOD = 0.908;
   localparam realtime CFG_PERIOD = 5.0;
   localparam int      RST_MIN = 72;         // the specification's minimum rst_n length, clk_smp cycles
   localparam int      RST_CFG_MIN = 4;      // the same for rst_cfg_n, clk_cfg cycles
@@ -96,7 +96,9 @@
 
   initial begin
     clk_cfg = 1'b0;
-    #0.8;
+    // Every clk_smp edge falls on an even picosecond at 0.908 ns, so an
+    // odd offset keeps the clk_cfg edges off them.
+    #0.801;
     forever #(CFG_PERIOD / 2.0) clk_cfg = !clk_cfg;
   end
 
diff -ruN a/tests/cases/timing_lag_late.txt b/tests/cases/timing_lag_late.txt
--- a/tests/cases/timing_lag_late.txt
+++ b/tests/cases/timing_lag_late.txt
@@ -12,6 +12,14 @@
 gaps 0 
 lag clk_h mean 36.3 min 31.8 max 41.9 early 8.8 late 80.0
 lag clk_q mean 36.3 min 28.9 max 39.2 early 6.1 late 61.5
+nb u_lane0 early_mean 254.8 mean 274.4 reference u_lane0/u_skew.delayed[10][16]$_DFF_P_/CLK early 254.8 registers 1799 least 317.4 at u_lane0/nb_data[2] pins 57 figure 62.6
+nb u_lane1 early_mean 266.5 mean 286.1 reference u_lane1/u_skew.delayed[10][16]$_DFF_P_/CLK early 266.5 registers 1799 least 322.3 at u_lane1/nb_valid pins 57 figure 55.8
+nb u_lane2 early_mean 254.7 mean 274.3 reference u_lane2/u_skew.delayed[10][16]$_DFF_P_/CLK early 254.7 registers 1799 least 341.4 at u_lane2/nb_data[41] pins 57 figure 86.7
+nb u_lane3 early_mean 260.4 mean 280.0 reference u_lane3/u_skew.delayed[10][16]$_DFF_P_/CLK early 260.4 registers 1799 least 320.3 at u_lane3/nb_data[55] pins 57 figure 59.9
+nb u_lane4 early_mean 252.4 mean 272.0 reference u_lane4/u_skew.delayed[10][16]$_DFF_P_/CLK early 252.4 registers 1799 least 293.2 at u_lane4/nb_data[2] pins 57 figure 40.8
+nb u_lane5 early_mean 282.9 mean 302.5 reference u_lane5/u_skew.delayed[10][16]$_DFF_P_/CLK early 282.9 registers 1799 least 343.4 at u_lane5/nb_data[5] pins 57 figure 60.5
+nb u_lane6 early_mean 255.9 mean 275.5 reference u_lane6/u_skew.delayed[10][16]$_DFF_P_/CLK early 255.9 registers 1799 least 336.3 at u_lane6/nb_data[46] pins 57 figure 80.4
+nb u_lane7 early_mean 254.8 mean 274.4 reference u_lane7/u_skew.delayed[10][16]$_DFF_P_/CLK early 254.8 registers 1799 least 305.5 at u_lane7/nb_data[29] pins 57 figure 50.7
 constraints constraints/panaca_dfe.func.sdc
 derate early 0.95 late 1.05
 end
diff -ruN a/tests/cases/timing_nb_early.txt b/tests/cases/timing_nb_early.txt
--- a/tests/cases/timing_nb_early.txt
+++ b/tests/cases/timing_nb_early.txt
@@ -0,0 +1,23 @@
+corner FF
+mode func
+stage dfe_lane 5_final
+stage panaca_dfe 5_final
+parasitics dfe_lane extracted
+parasitics panaca_dfe extracted
+clocks propagated
+cells 439494
+unannotated 0 
+slack setup 142.4 tns 0.0 failing 0
+slack hold 10.6 tns 0.0 failing 0
+gaps 0 
+lag clk_h mean 35.3 min 26.1 max 42.3 early 3.3 late 64.9
+lag clk_q mean 37.2 min 30.5 max 41.6 early 7.6 late 63.9
+nb u_lane0 early_mean 254.8 mean 274.4 reference u_lane0/u_skew.delayed[10][16]$_DFF_P_/CLK early 254.8 registers 1799 least 317.4 at u_lane0/nb_data[2] pins 57 figure 62.6
+nb u_lane1 early_mean 266.5 mean 286.1 reference u_lane1/u_skew.delayed[10][16]$_DFF_P_/CLK early 266.5 registers 1799 least 322.3 at u_lane1/nb_valid pins 57 figure 55.8
+nb u_lane2 early_mean 254.7 mean 274.3 reference u_lane2/u_skew.delayed[10][16]$_DFF_P_/CLK early 254.7 registers 1799 least 341.4 at u_lane2/nb_data[41] pins 57 figure 86.7
+nb u_lane3 early_mean 260.4 mean 280.0 reference u_lane3/u_skew.delayed[10][16]$_DFF_P_/CLK early 260.4 registers 1799 least 320.3 at u_lane3/nb_data[55] pins 57 figure 59.9
+nb u_lane4 early_mean 252.4 mean 272.0 reference u_lane4/u_skew.delayed[10][16]$_DFF_P_/CLK early 252.4 registers 1799 least 293.2 at u_lane4/nb_data[2] pins 57 figure 40.8
+nb u_lane5 early_mean 282.9 mean 302.5 reference u_lane5/u_skew.delayed[10][16]$_DFF_P_/CLK early 282.9 registers 1799 least 287.9 at u_lane5/nb_data[5] pins 57 figure 5.0
+nb u_lane6 early_mean 255.9 mean 275.5 reference u_lane6/u_skew.delayed[10][16]$_DFF_P_/CLK early 255.9 registers 1799 least 336.3 at u_lane6/nb_data[46] pins 57 figure 80.4
+nb u_lane7 early_mean 254.8 mean 274.4 reference u_lane7/u_skew.delayed[10][16]$_DFF_P_/CLK early 254.8 registers 1799 least 305.5 at u_lane7/nb_data[29] pins 57 figure 50.7
+end
diff -ruN a/tests/cases/timing_port_late.txt b/tests/cases/timing_port_late.txt
--- a/tests/cases/timing_port_late.txt
+++ b/tests/cases/timing_port_late.txt
@@ -0,0 +1,18 @@
+corner SS
+mode func
+stage dfe_lane 5_final
+stage panaca_dfe 5_final
+parasitics dfe_lane extracted
+parasitics panaca_dfe extracted
+clocks propagated
+cells 439494
+unannotated 0 
+gaps 0 
+port adc setup 24.8 u_adc_capture.smp_valid[7]$_SDFF_PP0_/D hold 126.7 u_adc_capture.row_data[191]$_DFF_P_/D
+port rst_n setup 86.6 u_clk_rst.rst_pin_q$_DFF_P_/D hold 139.2 u_clk_rst.rst_pin_q$_DFF_P_/D
+port output setup -3.0 u_out_stage.out_data[172]$_DFF_P_/QN hold 138.6 u_out_stage.out_data[130]$_DFF_P_/QN
+port register_in setup 1798.5 u_cfg_bridge.state[1]$_SDFFE_PP0P_/D hold 190.0 u_cfg_bridge.cfg_ack$_SDFFE_PP0P_/D
+port register_out setup 2058.3 u_cfg_bridge.cfg_rdata[25]$_DFFE_PP_/QN hold 156.7 u_cfg_bridge.cfg_ack$_SDFFE_PP0P_/QN
+port scan_in setup 75.7 u_lane3/u_deriv.minus[4][15]$_DFF_P_/SI hold 118.6 u_lane0/u_deriv.minus[4][15]$_DFF_P_/SI
+port scan_out setup 198.7 u_out_stage.out_data[138]$_DFF_P_/QN hold 93.9 u_clk_rst.lane_rst_smp[0]$_DFF_P_/QN
+end
