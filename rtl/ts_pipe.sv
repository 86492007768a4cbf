// ============================================================================
// ts_pipe.sv : fixed-latency timestamp registers to the east pin
// ============================================================================

module ts_pipe
  import weevil_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic fire,
  output logic ts_strobe
);

  logic fire_west_q;
  logic fire_middle_q;

  // ---- three spaced stages ------------------------------------------------------
  // Keep the three registers separate and in this order: placement spreads them
  // across the block so that no stage spans more than half its width.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_west_q   <= 1'b0;
      fire_middle_q <= 1'b0;
      ts_strobe     <= 1'b0;
    end else begin
      fire_west_q   <= fire;
      fire_middle_q <= fire_west_q;
      ts_strobe     <= fire_middle_q;
    end
  end

endmodule
