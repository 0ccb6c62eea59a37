// Coefficient history in the lane's log SRAM, with the register read port.
module coef_log
  import dfe_pkg::*;
(
  input  logic                         clk_q,
  input  logic                         rst_q,
  input  logic                         scan_en,

  // SNAPSHOT SOURCE
  input  logic [COEFS-1:0][COEF_W-1:0] coef,

  // CONTROL
  input  logic                         log_freeze,
  input  logic [7:0]                   log_decim,
  input  logic                         log_ctrl_wr,   // LOG_CTRL write in this cycle
  input  logic                         read_start,    // low-half window read in this cycle
  input  logic [7:0]                   read_word,     // held until the acknowledge

  // STATUS AND READ DATA
  output logic                         read_ready,    // read_data is valid in this cycle
  output logic [31:0]                  read_data,     // low half of the word read
  output logic [31:0]                  read_hold,     // high half of the last word read
  output logic [7:0]                   write_pointer,
  output logic                         wrapped
);

  // LOG CLOCK GATE
  logic clk_log;
  logic log_enable;
  logic read_pending;
  logic read_waited;
  logic word_low_pending;
  logic word_high_pending;

  assign log_enable = !log_freeze || rst_q || log_ctrl_wr || read_start || read_pending
                   || read_ready || word_low_pending || word_high_pending;

  clock_gate u_gate (
    .clk         (clk_q),
    .enable      (log_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_log)
  );

  // DECIMATION
  // A write to LOG_CTRL restarts the count, so snapshots fall a fixed number of
  // cycles after software changes the rate or releases the freeze.
  logic [9:0] count;
  logic       snapshot;

  assign snapshot = !log_freeze && !log_ctrl_wr && count == {log_decim, 2'b11};

  always_ff @(posedge clk_log) begin
    if (rst_q || log_ctrl_wr || snapshot)
      count <= '0;
    else if (!log_freeze)
      count <= count + 10'd1;
  end

  // SNAPSHOT WORDS
  logic [63:0] word_low;      // coefficients 3 to 0
  logic [63:0] word_high;     // coefficients 7 to 4

  always_ff @(posedge clk_log) begin
    if (snapshot) begin
      word_low <= coef[3:0];
      word_high <= coef[7:4];
    end
  end

  // PORT ARBITRATION
  // Log words go first, but a read that has waited one cycle takes the port and
  // the word waits in its register for the next free cycle.
  logic read_go;
  logic write_go;

  assign read_go = read_pending && (read_waited || !(word_low_pending || word_high_pending));
  assign write_go = (word_low_pending || word_high_pending) && !read_go;

  always_ff @(posedge clk_log) begin
    if (rst_q) begin
      word_low_pending <= 1'b0;
      word_high_pending <= 1'b0;
      write_pointer <= '0;
      wrapped <= 1'b0;
    end else begin
      if (snapshot) begin
        word_low_pending <= 1'b1;
        word_high_pending <= 1'b1;
      end else if (write_go && word_low_pending) begin
        word_low_pending <= 1'b0;
      end else if (write_go) begin
        word_high_pending <= 1'b0;
      end
      if (write_go) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (write_go && write_pointer == 8'hFF) begin
        wrapped <= 1'b1;
      end
    end
  end

  // READ SEQUENCE
  logic [63:0] ram_data;

  always_ff @(posedge clk_log) begin
    if (rst_q) begin
      read_pending <= 1'b0;
      read_waited <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_pending <= read_start || (read_pending && !read_go);
      read_waited <= read_pending && !read_go;
      read_ready <= read_go;
    end
  end

  always_ff @(posedge clk_log) begin
    if (read_ready)
      read_hold <= ram_data[63:32];
  end

  // LOG SRAM
  assign read_data = ram_data[31:0];

  log_ram u_ram (
    .clk   (clk_log),
    .ce    (read_go || write_go),
    .we    (write_go),
    .addr  (read_go ? read_word : write_pointer),
    .wdata (word_low_pending ? word_low : word_high),
    .rdata (ram_data)
  );

  a_read_waits_once: assert property (
    @(posedge clk_q) disable iff (rst_q !== 1'b0)
    read_waited |-> read_go
  );

  a_snapshot_drained: assert property (
    @(posedge clk_q) disable iff (rst_q !== 1'b0)
    snapshot |-> !word_low_pending && !word_high_pending
  );

endmodule
