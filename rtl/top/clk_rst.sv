// Clock roots, clock divider and reset sequencer of the top.
module clk_rst
  import dfe_pkg::*;
(
  // PINS
  input  logic             clk_smp_pin,
  input  logic             clk_cfg_pin,
  input  logic             scan_clk,
  input  logic             scan_mode,
  input  logic             rst_n,

  // CLOCK ROOTS
  output logic             clk_smp,
  output logic             clk_h,
  output logic             clk_q,
  output logic             clk_cfg,

  // RESET TREE
  output logic [LANES-1:0] lane_rst_smp,
  output logic [LANES-1:0] lane_rst_h,
  output logic [LANES-1:0] lane_rst_q,
  output logic             top_rst_q,
  output logic             reset_done,
  output logic             reset_done_q,
  output logic             q_phase
);

  // Release schedule in clk_smp edges after the divider restarts, where
  // edge 0 is the first common rising edge of clk_h and clk_q. The clk_h and
  // clk_q leaves see their reset on RST_HOLD_Q clk_q edges, the clk_smp
  // leaves are freed on the edge that frees the slowest clk_q leaf, and
  // reset_done rises on that same edge. The clk_h and clk_q reset source
  // changes on an odd edge, so no clk_h or clk_q register samples it as it
  // changes.
  localparam int RST_DEPTH_TOP = 1;
  localparam int RST_HOLD_Q = 4;
  localparam int TREE_DEPTH = RST_DEPTH_TOP + RST_DEPTH_LANE;
  localparam int LEAF_FREE = 4 * (TREE_DEPTH + RST_HOLD_Q);
  localparam int HQ_FREE = 4 * RST_HOLD_Q - 1;
  localparam int SMP_FREE = LEAF_FREE - TREE_DEPTH - 1;
  localparam int REL_W = $clog2(LEAF_FREE + 1);
  localparam logic [REL_W-1:0] REL_END = REL_W'(LEAF_FREE);

  logic                    clk_h_div;
  logic                    clk_q_div;
  logic                    clk_h_gated;
  logic                    clk_q_gated;
  logic                    h_enable;
  logic                    q_enable;
  logic [1:0]              div_count;
  logic [1:0]              div_next;
  logic                    div_force;

  logic                    rst_pin_q;
  logic [DRAIN_CYCLES-1:0] drain_history;
  logic                    drain_end;
  logic                    stop_req;
  logic [3:0]              stop_history;
  logic                    releasing;
  logic [REL_W-1:0]        rel_count;
  logic                    rst_smp_src;
  logic                    rst_hq_src;

  // CLOCK ROOTS
  clock_mux u_smp_mux (
    .clk_func  (clk_smp_pin),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_smp)
  );

  clock_mux u_cfg_mux (
    .clk_func  (clk_cfg_pin),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_cfg)
  );

  clock_buf u_h_buf (
    .clk_in  (clk_h_gated),
    .clk_out (clk_h_div)
  );

  clock_buf u_q_buf (
    .clk_in  (clk_q_gated),
    .clk_out (clk_q_div)
  );

  clock_mux u_h_mux (
    .clk_func  (clk_h_div),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_h)
  );

  clock_mux u_q_mux (
    .clk_func  (clk_q_div),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_q)
  );

  // DIVIDER
  // Count 3 holds both clocks low, and the step from 3 to 0 raises both.
  // The divider stops only at count 3 and is forced there once the stop
  // request has been up for four edges, when it has stopped already, so the
  // force only settles an unknown power-up state.
  assign div_force = stop_req && (&stop_history);
  assign div_next = (div_force || (stop_req && div_count == 2'd3)) ? 2'd3 : div_count + 2'd1;

  always_ff @(posedge clk_smp) begin
    if (!scan_mode) begin
      div_count <= div_next;
    end
  end

  // The divided clocks are pulses of clk_smp passed by two clock gates, not
  // register outputs. Every clock then derives from clk_smp through gates
  // alone, so a zero-delay simulation of RTL or netlist fires the registers
  // of all three domains on one edge before any of them changes, as the
  // hardware does.
  assign h_enable = !scan_mode && !div_next[0];
  assign q_enable = !scan_mode && (div_next == 2'd0);

  clock_gate u_h_gate (
    .clk         (clk_smp),
    .enable      (h_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_h_gated)
  );

  clock_gate u_q_gate (
    .clk         (clk_smp),
    .enable      (q_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_q_gated)
  );

  // CLK_Q PHASE
  // Registers loaded while q_phase is high change on the edge before a clk_q
  // edge and hold across it, so clk_q logic reads a value that is a full
  // clk_q cycle old.
  assign q_phase = (div_count == 2'd2);

  always_ff @(posedge clk_smp) begin
    if (q_phase) begin
      reset_done_q <= reset_done;
    end
  end

  // RESET INPUT
  always_ff @(posedge clk_smp) begin
    rst_pin_q <= rst_n;
  end

  // DRAIN
  // A shift register rather than a counter times the drain, so that the
  // sequence also ends from an unknown power-up state.
  always_ff @(posedge clk_smp) begin
    drain_history <= {drain_history[DRAIN_CYCLES-2:0], !reset_done};
    drain_end <= &drain_history;
  end

  // HOLD
  always_ff @(posedge clk_smp) begin
    stop_req <= drain_end && !releasing;
    stop_history <= {stop_history[2:0], stop_req};
  end

  // RELEASE
  always_ff @(posedge clk_smp) begin
    if (!rst_pin_q || !drain_end) begin
      releasing <= 1'b0;
    end else if (div_force) begin
      releasing <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (!releasing || stop_req) begin
      rel_count <= '0;
    end else if (rel_count != REL_END) begin
      rel_count <= rel_count + 1'b1;
    end
  end

  always_ff @(posedge clk_smp) begin
    rst_hq_src <= drain_end && (rel_count < REL_W'(HQ_FREE));
    rst_smp_src <= drain_end && (rel_count < REL_W'(SMP_FREE));
  end

  always_ff @(posedge clk_smp) begin
    if (!rst_pin_q) begin
      reset_done <= 1'b0;
    end else if (rel_count == REL_END) begin
      reset_done <= 1'b1;
    end
  end

  // RESET TREE
  always_ff @(posedge clk_smp) begin
    lane_rst_smp <= {LANES{rst_smp_src}};
  end

  always_ff @(posedge clk_h) begin
    lane_rst_h <= {LANES{rst_hq_src}};
  end

  always_ff @(posedge clk_q) begin
    lane_rst_q <= {LANES{rst_hq_src}};
    top_rst_q <= rst_hq_src;
  end

  // CHECKS
  // A clock pulses on an edge when its enable was high before that edge.
  clocks_rise_at_release : assert property (
    @(posedge clk_smp) disable iff (scan_mode)
    $rose(reset_done) |-> $past(h_enable) && $past(q_enable)
  );

  clocks_in_phase : assert property (
    @(posedge clk_smp) disable iff (scan_mode)
    q_enable |-> h_enable
  );

  clk_h_alternates : assert property (
    @(posedge clk_smp) disable iff (scan_mode || reset_done !== 1'b1)
    h_enable != $past(h_enable)
  );

  clk_q_every_fourth : assert property (
    @(posedge clk_smp) disable iff (scan_mode || reset_done !== 1'b1)
    q_enable |-> !$past(q_enable, 1) && !$past(q_enable, 2) && !$past(q_enable, 3)
  );

endmodule
