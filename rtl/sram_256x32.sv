// ============================================================================
// sram_256x32.sv : 256 x 32 SRAM macro with read capture register
// ============================================================================

module sram_256x32
  import weevil_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] dout_q,
  output logic        dout_load
);

  logic [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // ---- read capture -------------------------------------------------------------
  // A_DOUT changes only at an edge that reads, so the capture register loads
  // at the edge after one.  read_q has no reset, because a core reset just
  // after a read must not close the gate before the word is captured.
  logic read_q;
  logic dout_clk;

  always_ff @(posedge clk) begin
    read_q <= bist_en ? (bist_men && bist_ren) : (men && ren);
  end

  clock_gate u_gate_dout (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (dout_clk)
  );

  // Read data arrive late in the cycle, so A_DOUT goes straight into this
  // register with nothing in between.
  always_ff @(posedge dout_clk) begin
    dout_q <= dout;
  end

  assign dout_load = read_q;

endmodule
