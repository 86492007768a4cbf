// ============================================================================
// clock_gate.sv : kit clock gate with scan test enable
// ============================================================================

module clock_gate
  import weevil_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
