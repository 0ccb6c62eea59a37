// Scan shift testbench: a random stream through every chain of the lane or the top netlist.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SCAN_PERIOD = 10.0;
  localparam int      MAX_CHAINS = 16;
  localparam int      TAIL = 64;             // bits compared on each chain past its length

  // CHAINS
  int chains;
  int lengths[MAX_CHAINS];
  bit inverted[MAX_CHAINS];

  // DUT
  logic                  scan_clk;
  logic                  scan_en;
  logic [MAX_CHAINS-1:0] scan_in;
  wire  [MAX_CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  logic         clk_smp;
  logic         clk_cfg;
  logic         scan_mode;

  // The functional clocks run at their own rates, so a chain shifts only if
  // every clock root has taken scan_clk.
  panaca_dfe dut (
    .clk_smp   (clk_smp),
    .rst_n     (1'b0),
    .adc_valid (1'b0),
    .adc_data  ('0),
    .out_valid (),
    .out_data  (),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (1'b0),
    .cfg_req   (1'b0),
    .cfg_wr    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (),
    .cfg_rdata (),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk_smp = 1'b0;
    forever #0.5 clk_smp = !clk_smp;
  end

  initial begin
    clk_cfg = 1'b0;
    #0.8;
    forever #2.5 clk_cfg = !clk_cfg;
  end

  initial scan_mode = 1'b1;
`else
  // The top's clock muxes give every lane clock scan_clk in shift.
  dfe_lane dut (
    .clk_smp    (scan_clk),
    .clk_h      (scan_clk),
    .clk_q      (scan_clk),
    .rst_smp    (1'b0),
    .rst_h      (1'b0),
    .rst_q      (1'b0),
    .lane_id    (3'd0),
    .smp_valid  (1'b0),
    .smp_i      ('0),
    .smp_q      ('0),
    .xo_data    (),
    .xi_data    ('0),
    .nb_valid   (1'b0),
    .nb_data    ('0),
    .dout_valid (),
    .dout_i     (),
    .dout_q     (),
    .reg_sel    (1'b0),
    .reg_wr     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  assign scan_out[MAX_CHAINS-1:4] = '0;
`endif

  // SHIFT
  // Inputs change on the falling edge of scan_clk. After rising edge n, the
  // last stage of a chain of length L holds the bit applied before edge
  // n - L + 1, inverted when the chain inverts an odd number of times.
  initial begin
    bit      stream[MAX_CHAINS][$];
    int      compared[MAX_CHAINS];
    int      errors[MAX_CHAINS];
    int      longest;
    int      total_errors;
    logic    expected;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: no chain count given");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("invert_%0d=%%d", chain), invert) || lengths[chain] < 1) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      inverted[chain] = invert[0];
      if (lengths[chain] > longest) longest = lengths[chain];
      compared[chain] = 0;
      errors[chain] = 0;
    end

    scan_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(SCAN_PERIOD / 2.0);

    for (int edge_count = 1; edge_count <= longest + TAIL; edge_count++) begin
      scan_in = $urandom;
      for (int chain = 0; chain < chains; chain++) begin
        stream[chain].push_back(scan_in[chain]);
      end
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      for (int chain = 0; chain < chains; chain++) begin
        if (edge_count >= lengths[chain]) begin
          expected = stream[chain][edge_count - lengths[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("FAIL scan chain %0d: after edge %0d scan_out is %b, not %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < chains; chain++) begin
      $display("scan chain %0d: %0d stages, %s, %0d bits compared, %0d errors", chain, lengths[chain],
               inverted[chain] ? "inverting" : "not inverting", compared[chain], errors[chain]);
      total_errors += errors[chain];
      if (compared[chain] < TAIL) total_errors++;
    end
    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", total_errors);
    end
    $finish;
  end

endmodule
