// ============================================================================
// reset_sync.sv : reset synchronizer and synchronous clear sampler
// ============================================================================

module reset_sync
  import weevil_pkg::*;
#(
  parameter int COPIES = 1
)
(
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_out_n,
  output logic              clear_q
);

  logic [COPIES-1:0] arm_q;
  logic [COPIES-1:0] release_q;
  logic [1:0]        sample_q;

  // ---- domain reset -----------------------------------------------------------
  // Each branch of the reset tree gets a two-stage synchronizer of its own,
  // and keep stops synthesis from merging the copies back into one.  A
  // shared first stage would let the copies resolve a late release on
  // different edges.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_release
    (* keep = COPIES > 1 *)
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        arm_q[copy]     <= 1'b0;
        release_q[copy] <= 1'b0;
      end else begin
        arm_q[copy]     <= 1'b1;
        release_q[copy] <= arm_q[copy];
      end
    end

    assign rst_out_n[copy] = test_mode ? rst_in_n : release_q[copy];
  end

  // ---- synchronous clear --------------------------------------------------------
  // No asynchronous clear here: the clear feeds flops that the other domain
  // reads, so it may only change on this domain's edges.  The sampler reads
  // the first copy's release register, not the port, so that a pulse shorter
  // than a clock period, which the release register holds until two edges
  // after the port rises, is never missed.  Test mode leaves it alone, since
  // every user reaches it through scan flops.
  always_ff @(posedge clk) begin
    sample_q <= {sample_q[0], release_q[0]};
  end

  assign clear_q = !sample_q[1];

endmodule
