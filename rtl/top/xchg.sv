// Exchange of gain-corrected samples between lanes for the derivative filter.
module xchg
  import dfe_pkg::*;
(
  input  logic                                  clk_smp,
  input  logic [LANES-1:0][2*SMP_W-1:0]         xo_data,
  output logic [LANES-1:0][XI_SLOTS*2*SMP_W-1:0] xi_data
);

  logic [LANES-1:0][2*SMP_W-1:0] exchange;

  // Slot j of every lane carries the lane at offset j - H for the slots
  // below H and j - H + 1 above, so from H = 4 on the last slots stop at
  // 7 - H and each other lane appears once.
  function automatic int source_lane(int lane, int slot);
    int offset;
    offset = (slot < DERIV_HALF) ? slot - DERIV_HALF : slot - DERIV_HALF + 1;
    return (lane + offset + LANES) % LANES;
  endfunction

  // REGISTERS
  always_ff @(posedge clk_smp) begin
    exchange <= xo_data;
  end

  // FAN-OUT
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar j = 0; j < XI_SLOTS; j++) begin : g_slot
      assign xi_data[k][2*SMP_W*j +: 2*SMP_W] = exchange[source_lane(k, j)];
    end
  end

endmodule
