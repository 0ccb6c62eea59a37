// Correlation engine: lag 0 and lag 1 products of the output rows, summed in four accumulator memories.
module corr_engine
  import dfe_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        clk_q,
  input  logic                        rst_q,
  input  logic                        scan_en,
  input  logic                        q_phase,

  // OUTPUT ROWS
  input  logic                        out_valid,
  input  logic [LANES*2*OUT_W-1:0]    out_data,

  // CONTROL
  input  logic                        corr_enable,
  input  logic                        corr_clear,
  output logic                        corr_clearing,
  output logic [31:0]                 corr_sweeps,

  // REGISTER READS
  input  logic                        acc_rd_req,
  input  logic [8:0]                  acc_rd_index,    // {product, lag, lane a, lane b}
  output logic                        acc_rd_grant,
  output logic                        acc_rd_valid,
  output logic [63:0]                 acc_rd_data
);

  localparam int PROD_W = 2 * OUT_W;

  logic                              clk_engine;
  logic                              gate_open;

  logic                              stage_valid;
  logic [LANES*2*OUT_W-1:0]          stage_data;
  logic                              s_valid;
  logic                              p_valid;
  logic [LANES-1:0][OUT_W-1:0]       s_i;
  logic [LANES-1:0][OUT_W-1:0]       s_q;
  logic [LANES-1:0][OUT_W-1:0]       p_i;
  logic [LANES-1:0][OUT_W-1:0]       p_q;

  logic [6:0]                        sweep_addr;
  logic                              issue;
  logic                              lag;
  logic [2:0]                        lane_a;
  logic [2:0]                        lane_b;
  logic signed [OUT_W-1:0]           a_i;
  logic signed [OUT_W-1:0]           a_q;
  logic signed [OUT_W-1:0]           b_i;
  logic signed [OUT_W-1:0]           b_q;

  logic                              add_valid;
  logic [6:0]                        add_addr;
  logic signed [PROD_W-1:0]          product [4];
  logic                              write_valid;
  logic [6:0]                        write_addr_q;
  logic [3:0][63:0]                  sum;

  logic                              clear_wait;
  logic                              clear_run;
  logic                              clear_start;
  logic [6:0]                        clear_addr;

  logic                              read_enable;
  logic [6:0]                        read_addr;
  logic [3:0][63:0]                  read_data;
  logic                              write_enable;
  logic [6:0]                        write_addr;
  logic                              collide;

  // CLOCK GATE
  // Updates under way, a pending register read, a clear and rst_q keep the
  // clock running after the enable falls. The snapshot valid bits keep it
  // running until both have taken an invalid row, so that no stale
  // snapshot survives a pause.
  assign gate_open = corr_enable || corr_clear || clear_wait || clear_run || add_valid || write_valid
                     || s_valid || p_valid || acc_rd_req || acc_rd_valid || rst_q;

  clock_gate u_gate (
    .clk         (clk_q),
    .enable      (gate_open),
    .test_enable (scan_en),
    .clk_gated   (clk_engine)
  );

  // SNAPSHOTS
  // The staging register changes on the clk_smp edge before a clk_q edge and
  // holds across it, so S takes the same row in every kind of simulation.
  always_ff @(posedge clk_smp) begin
    if (q_phase) begin
      stage_valid <= out_valid && corr_enable;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (q_phase && corr_enable) begin
      stage_data <= out_data;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (rst_q) begin
      s_valid <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      s_valid <= stage_valid;
      p_valid <= s_valid;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_snapshot
    always_ff @(posedge clk_engine) begin
      s_i[k] <= stage_data[2*OUT_W*k +: OUT_W];
      s_q[k] <= stage_data[2*OUT_W*k+OUT_W +: OUT_W];
      p_i[k] <= s_i[k];
      p_q[k] <= s_q[k];
    end
  end

  // ISSUE
  assign issue = corr_enable && !clear_wait && !clear_run && s_valid && p_valid && !acc_rd_grant;

  always_ff @(posedge clk_engine) begin
    if (rst_q) begin
      sweep_addr <= '0;
    end else if (clear_start) begin
      sweep_addr <= '0;
    end else if (issue) begin
      sweep_addr <= sweep_addr + 1'b1;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (rst_q) begin
      corr_sweeps <= '0;
    end else if (clear_start) begin
      corr_sweeps <= '0;
    end else if (issue && sweep_addr == 7'd127 && corr_sweeps != '1) begin
      corr_sweeps <= corr_sweeps + 1'b1;
    end
  end

  // PRODUCTS
  assign lag = sweep_addr[6];
  assign lane_a = sweep_addr[5:3];
  assign lane_b = sweep_addr[2:0];
  assign a_i = s_i[lane_a];
  assign a_q = s_q[lane_a];
  assign b_i = lag ? p_i[lane_b] : s_i[lane_b];
  assign b_q = lag ? p_q[lane_b] : s_q[lane_b];

  always_ff @(posedge clk_engine) begin
    if (rst_q) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= issue;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (issue) begin
      add_addr <= sweep_addr;
      product[0] <= a_i * b_i;
      product[1] <= a_q * b_q;
      product[2] <= a_i * b_q;
      product[3] <= a_q * b_i;
    end
  end

  // SUMS
  always_ff @(posedge clk_engine) begin
    if (rst_q) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_sum
    always_ff @(posedge clk_engine) begin
      if (clear_start) begin
        sum[r] <= '0;
      end else if (add_valid) begin
        sum[r] <= read_data[r] + 64'(product[r]);
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (add_valid) begin
      write_addr_q <= add_addr;
    end
  end

  // CLEAR
  // A clear waits for updates under way, then writes the zeroed sum
  // registers to every address.
  assign clear_start = clear_wait && !add_valid && !write_valid;

  always_ff @(posedge clk_engine) begin
    if (rst_q) begin
      clear_wait <= 1'b0;
      clear_run <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_wait <= 1'b0;
      end else if (corr_clear && !clear_run) begin
        clear_wait <= 1'b1;
      end

      if (clear_start) begin
        clear_run <= 1'b1;
      end else if (clear_addr == 7'd127) begin
        clear_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (clear_start) begin
      clear_addr <= '0;
    end else if (clear_run) begin
      clear_addr <= clear_addr + 1'b1;
    end
  end

  assign corr_clearing = clear_wait || clear_run;

  // MEMORY PORTS
  // A register read waits one cycle when the engine writes its address in
  // the same cycle, because the memory gives no defined word then.
  assign write_enable = write_valid || clear_run;
  assign write_addr = clear_run ? clear_addr : write_addr_q;
  assign collide = write_enable && write_addr == acc_rd_index[6:0];
  assign acc_rd_grant = acc_rd_req && !collide;
  assign read_enable = issue || acc_rd_grant;
  assign read_addr = acc_rd_grant ? acc_rd_index[6:0] : sweep_addr;

  for (genvar r = 0; r < 4; r++) begin : g_ram
    acc_ram u_ram (
      .clk          (clk_engine),
      .read_enable  (read_enable),
      .read_addr    (read_addr),
      .read_data    (read_data[r]),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (sum[r])
    );
  end

  // REGISTER READ DATA
  always_ff @(posedge clk_engine) begin
    if (rst_q) begin
      acc_rd_valid <= 1'b0;
    end else begin
      acc_rd_valid <= acc_rd_grant;
    end
  end

  assign acc_rd_data = read_data[acc_rd_index[8:7]];

  // CHECKS
  no_read_of_written_word : assert property (
    @(posedge clk_engine) disable iff (rst_q)
    acc_rd_grant |-> !(write_enable && write_addr == read_addr)
  );

  clear_after_updates : assert property (
    @(posedge clk_engine) disable iff (rst_q)
    clear_run |-> !add_valid && !write_valid
  );

endmodule
