// ============================================================================
// iq_input.sv : west-edge IQ sample registers
// ============================================================================

module iq_input
  import weevil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ---- radio pins ----
  input  logic        iq_valid,
  input  logic [11:0] iq_i,
  input  logic [11:0] iq_q,
  input  logic [1:0]  iq_ant,
  input  logic [6:0]  iq_step,
  input  logic [6:0]  iq_chan,
  input  logic        iq_tone,
  input  logic        iq_sync,

  output iq_sample_t  sample_q
);

  // ---- pin registers ------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q.valid <= iq_valid;
      sample_q.sync  <= iq_sync;
      sample_q.tone  <= iq_tone;
      sample_q.ant   <= iq_ant;
      sample_q.step  <= iq_step;
      sample_q.chan  <= iq_chan;
      sample_q.i     <= iq_i;
      sample_q.q     <= iq_q;
    end
  end

endmodule
