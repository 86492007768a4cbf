// ============================================================================
// reset_sync.sv : reset synchronizer and synchronous clear sampler
// ============================================================================

module reset_sync
  import weevil_pkg::*;
(
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic clear_q
);

  logic [1:0] release_q;
  logic [1:0] sample_q;

  // ---- domain reset -----------------------------------------------------------
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : release_q[1];

  // ---- synchronous clear --------------------------------------------------------
  // No asynchronous clear here: the clear feeds flops that the other domain
  // reads, so it may only change on this domain's edges.
  always_ff @(posedge clk) begin
    sample_q <= {sample_q[0], rst_in_n};
  end

  assign clear_q = test_mode ? !rst_in_n : !sample_q[1];

endmodule
