// ============================================================================
// chan_table.sv : step-to-channel table, one gated entry per step
// ============================================================================

module chan_table
  import weevil_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       we,
  input  logic [6:0] wstep,
  input  logic [6:0] wchan,
  input  logic [6:0] rstep,
  output logic [6:0] rchan
);

  logic [6:0] entry [STEPS];

  // ---- entries ------------------------------------------------------------------
  for (genvar step = 0; step < STEPS; step++) begin : gen_entry
    logic       enable;
    logic       entry_clk;
    logic [6:0] entry_q;

    assign enable = we && (wstep == 7'(step));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= wchan;
      end
    end

    assign entry[step] = entry_q;
  end

  // ---- read ---------------------------------------------------------------------
  assign rchan = (rstep < 7'(STEPS)) ? entry[rstep] : '0;

endmodule
