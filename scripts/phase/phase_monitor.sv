// Phase and duty rules of clk_h and clk_q against clk_smp at one point of the clock tree.
module phase_monitor #(
  parameter string   PLACE = "roots",
  parameter realtime SMP_PERIOD = 1.0,
  parameter int      H_EDGES = 2,         // clk_smp cycles in a clk_h period
  parameter int      Q_EDGES = 4,         // clk_smp cycles in a clk_q period
  parameter real     H_HIGH = 1.0,        // clk_smp cycles with clk_h high
  parameter real     Q_HIGH = 2.0,        // clk_smp cycles with clk_q high
  parameter realtime EDGE_WINDOW = 0.0,   // largest distance of a rise from its clk_smp edge
  parameter realtime DUTY_WINDOW = 0.0    // largest error of a high time
) (
  input logic pin,                        // clk_smp at the top's port
  input logic smp,
  input logic h,
  input logic q,
  input logic reset_done,
  input logic power_up_done               // rst_n has reached the sequencer since power-up
);

  timeunit 1ns;
  timeprecision 1ps;

  // Times are whole picoseconds held in ns, so sums and differences carry
  // rounding errors far below this.
  localparam realtime RESOLUTION = 1.0e-6;

  typedef struct {
    realtime at;
    logic    level;
  } change_t;

  typedef struct {
    string   name;
    int      period;                      // in clk_smp cycles
    realtime high;                        // in ns
    logic    level;
    longint  last_rise;                   // clk_smp edge index
    realtime rise_at;
    realtime fall_at;
    bit      running;
    bit      rose;
    bit      fell;
    bit      late;
    longint  rises;
    realtime largest_offset;
  } clock_state_t;

  // STATE
  change_t      h_changes[$];
  change_t      q_changes[$];
  clock_state_t clk_h_state;
  clock_state_t clk_q_state;
  longint       edge_index;
  realtime      smp_rise;
  realtime      pin_rise;
  realtime      latency;
  bit           armed;
  int           errors;
  int           by_rule[string];
  int           releases;
  realtime      largest_h_to_q;

  // reset_done sampled on the falling edges of clk_smp, the newest first
  logic         done_level;
  logic         done_before;

  // Rises of the previous edge, for the release rule
  bit           h_rose_before;
  bit           q_rose_before;

  initial begin
    clk_h_state = '{"clk_h", H_EDGES, H_HIGH * SMP_PERIOD, 1'bx, -1000, -1.0, -1.0,
                    1'b0, 1'b0, 1'b0, 1'b0, 0, 0.0};
    clk_q_state = '{"clk_q", Q_EDGES, Q_HIGH * SMP_PERIOD, 1'bx, -1000, -1.0, -1.0,
                    1'b0, 1'b0, 1'b0, 1'b0, 0, 0.0};
    edge_index = 0;
    smp_rise = -1.0;
    pin_rise = -1.0;
    latency = 0.0;
    armed = 1'b0;
    errors = 0;
    releases = 0;
    largest_h_to_q = 0.0;
    done_level = 1'bx;
    done_before = 1'bx;
    h_rose_before = 1'b0;
    q_rose_before = 1'b0;
  end

  function automatic realtime distance(realtime a, realtime b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic void fail(string rule, string text);
    errors++;
    by_rule[rule]++;
    if (errors <= 20) begin
      $display("FAIL phase %s at %.3f ns: %s", PLACE, $realtime, text);
    end
  endfunction

  // CHANGE RECORDS
  always @(h) h_changes.push_back('{$realtime, h});
  always @(q) q_changes.push_back('{$realtime, q});

  // reset_done leaves its register some time after the clock edge, so it is
  // sampled half a cycle later and matched to the edge before.
  always @(negedge smp) begin
    done_before = done_level;
    done_level = reset_done;
  end

  // CLK_SMP
  always @(posedge pin) pin_rise = $realtime;

  always @(smp) begin
    if (armed && $isunknown(smp)) begin
      fail("unknown", "clk_smp is unknown");
    end
    if (smp === 1'b1) begin
      if (armed && distance($realtime - smp_rise, SMP_PERIOD) > RESOLUTION) begin
        fail("clk_smp", $sformatf("clk_smp period of %.3f ns", $realtime - smp_rise));
      end
      smp_rise = $realtime;
      if (pin_rise >= 0.0) latency = $realtime - pin_rise;
    end else if (smp === 1'b0 && armed
                 && distance($realtime - smp_rise, SMP_PERIOD / 2.0) > DUTY_WINDOW + RESOLUTION) begin
      fail("clk_smp", $sformatf("clk_smp high for %.3f ns", $realtime - smp_rise));
    end
  end

  // One clock's changes since the last evaluation. A clock rises only
  // together with a clk_smp rising edge, stays high for its share of the
  // period, and never changes twice in one instant.
  function automatic void take_changes(ref change_t changes[$], ref clock_state_t state,
                                       input realtime edge_at);
    state.rose = 1'b0;
    state.fell = 1'b0;
    foreach (changes[i]) begin
      if (armed && i > 0 && changes[i].at == changes[i - 1].at) begin
        fail("glitch", $sformatf("%s changed twice at %.3f ns", state.name, changes[i].at));
      end
      if ($isunknown(changes[i].level)) begin
        if (armed) fail("unknown", $sformatf("%s is unknown", state.name));
        state.running = 1'b0;
      end else if (state.level === 1'b0 && changes[i].level === 1'b1) begin
        state.rose = 1'b1;
        state.rise_at = changes[i].at;
        if (armed && distance(changes[i].at, edge_at) > EDGE_WINDOW + RESOLUTION) begin
          fail("rise off a clk_smp edge", $sformatf("%s rose at %.3f ns, off a clk_smp rising edge", state.name, changes[i].at));
        end
        if (armed && distance(changes[i].at, edge_at) > state.largest_offset) begin
          state.largest_offset = distance(changes[i].at, edge_at);
        end
        if (armed && changes[i].at - state.fall_at < state.period * SMP_PERIOD - state.high - DUTY_WINDOW - RESOLUTION) begin
          fail("short low", $sformatf("%s low for %.3f ns only", state.name, changes[i].at - state.fall_at));
        end
      end else if (state.level === 1'b1 && changes[i].level === 1'b0) begin
        state.fell = 1'b1;
        state.fall_at = changes[i].at;
        if (armed && distance(changes[i].at - state.rise_at, state.high) > DUTY_WINDOW + RESOLUTION) begin
          fail("duty", $sformatf("%s high for %.3f ns of its %.3f ns period", state.name,
                         changes[i].at - state.rise_at, state.period * SMP_PERIOD));
        end
      end
      state.level = changes[i].level;
    end
    changes.delete();
  endfunction

  // A clock that stays high a full cycle past its share never falls, so the
  // edge count catches it.
  function automatic void check_stuck(ref clock_state_t state);
    if (state.rose) begin
      state.late = 1'b0;
    end else if (armed && !state.late && state.level === 1'b1
        && (edge_index - state.last_rise) * SMP_PERIOD >= state.high + SMP_PERIOD) begin
      state.late = 1'b1;
      fail("stuck high", $sformatf("%s still high %0d clk_smp cycles after it rose", state.name,
                     edge_index - state.last_rise));
    end
  endfunction

  // EDGE RULES
  // Each edge is judged a quarter cycle after it, on the changes seen since
  // the judgement of the edge before.
  always @(posedge smp) begin
    realtime edge_at;
    bit      done_rose;
    bit      h_due;
    bit      q_due;

    edge_at = $realtime;
    #(SMP_PERIOD / 4.0);
    edge_index++;

    take_changes(h_changes, clk_h_state, edge_at);
    take_changes(q_changes, clk_q_state, edge_at);
    if (armed && $isunknown(done_level)) fail("unknown", "reset_done is unknown");
    done_rose = done_level === 1'b1 && done_before === 1'b0;

    // The rules are armed once the divider has been seen held after rst_n
    // reached the sequencer, with both clocks low and quiet on one edge. An
    // unknown or random power-up state may trip them before that.
    if (!armed && power_up_done === 1'b1 && clk_h_state.level === 1'b0 && clk_q_state.level === 1'b0
        && !clk_h_state.fell && !clk_q_state.fell && !clk_h_state.rose && !clk_q_state.rose
        && edge_index - clk_h_state.last_rise > H_EDGES) begin
      armed = 1'b1;
    end

    check_stuck(clk_h_state);
    check_stuck(clk_q_state);
    if (armed && clk_h_state.rose) clk_h_state.rises++;
    if (armed && clk_q_state.rose) clk_q_state.rises++;

    // Phase of the two clocks
    if (armed && clk_q_state.rose && !clk_h_state.rose) begin
      fail("clk_q without clk_h", "clk_q rose on an edge where clk_h did not");
    end
    if (armed && clk_h_state.rose && !clk_q_state.rose && clk_q_state.running
        && edge_index - clk_q_state.last_rise != Q_EDGES / 2) begin
      fail("clk_h out of phase", $sformatf("clk_h rose %0d clk_smp cycles after clk_q, not %0d",
                     edge_index - clk_q_state.last_rise, Q_EDGES / 2));
    end
    if (armed && clk_h_state.rose && clk_q_state.rose
        && distance(clk_h_state.rise_at, clk_q_state.rise_at) > largest_h_to_q) begin
      largest_h_to_q = distance(clk_h_state.rise_at, clk_q_state.rise_at);
    end

    // Stops and restarts
    h_due = clk_h_state.running && edge_index - clk_h_state.last_rise == H_EDGES;
    q_due = clk_q_state.running && edge_index - clk_q_state.last_rise == Q_EDGES;
    if (h_due && !clk_h_state.rose) begin
      if (armed && (!q_due || clk_q_state.rose)) fail("stop within a period", "clk_h stopped within a clk_q period");
      if (armed && done_level === 1'b1) fail("stop after release", "clk_h stopped while reset_done is high");
      clk_h_state.running = 1'b0;
    end
    if (q_due && !clk_q_state.rose) begin
      if (armed && done_level === 1'b1) fail("stop after release", "clk_q stopped while reset_done is high");
      clk_q_state.running = 1'b0;
    end
    if (armed && clk_h_state.rose && !clk_h_state.running && !clk_q_state.rose) begin
      fail("start without clk_q", "clk_h started without clk_q");
    end
    if (armed && clk_h_state.rose && clk_h_state.running && edge_index - clk_h_state.last_rise != H_EDGES) begin
      fail("period", $sformatf("clk_h period of %0d clk_smp cycles", edge_index - clk_h_state.last_rise));
    end
    if (armed && clk_q_state.rose && clk_q_state.running && edge_index - clk_q_state.last_rise != Q_EDGES) begin
      fail("period", $sformatf("clk_q period of %0d clk_smp cycles", edge_index - clk_q_state.last_rise));
    end
    if (clk_h_state.rose) begin
      clk_h_state.last_rise = edge_index;
      clk_h_state.running = 1'b1;
    end
    if (clk_q_state.rose) begin
      clk_q_state.last_rise = edge_index;
      clk_q_state.running = 1'b1;
    end

    // Release, on the edge before this one
    if (armed && done_rose) begin
      releases++;
      if (!(h_rose_before && q_rose_before)) begin
        fail("release off a common edge", "reset_done rose on an edge where clk_h and clk_q did not both rise");
      end
    end
    h_rose_before = clk_h_state.rose;
    q_rose_before = clk_q_state.rose;
  end

  // QUERIES FOR THE TESTBENCH
  function automatic longint edges_since_clk_h_rise();
    return edge_index - clk_h_state.last_rise;
  endfunction

  function automatic bit clocks_low();
    return clk_h_state.level === 1'b0 && clk_q_state.level === 1'b0;
  endfunction

  function automatic realtime pin_latency();
    return latency;
  endfunction

  function automatic void summary(output int error_count, output int release_count,
                                  output longint h_rises, output longint q_rises);
    string rules;
    error_count = errors;
    release_count = releases;
    h_rises = clk_h_state.rises;
    q_rises = clk_q_state.rises;
    rules = "";
    foreach (by_rule[rule]) begin
      rules = {rules, $sformatf("%s%s %0d", rules == "" ? " (" : ", ", rule, by_rule[rule])};
    end
    if (rules != "") rules = {rules, ")"};
    $display("phase %s: %0d releases, %0d clk_h and %0d clk_q rising edges checked, %0d errors%s",
             PLACE, releases, clk_h_state.rises, clk_q_state.rises, errors, rules);
    $display("phase %s: clk_smp %.3f ns after the pin, rises at most %.3f ns (clk_h) and %.3f ns (clk_q) from it, clk_h to clk_q %.3f ns",
             PLACE, latency, clk_h_state.largest_offset, clk_q_state.largest_offset, largest_h_to_q);
  endfunction

endmodule
