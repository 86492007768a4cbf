// ============================================================================
// attack_detector.sv : per-offset discriminator mismatch metrics
// ============================================================================

module attack_detector
  import weevil_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               cfg,
  input  logic signed [24:0]    disc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  arm,
  input  logic                  disc_valid,
  input  logic [2:0]            disc_offset,
  input  logic [6:0]            disc_bit,
  input  logic                  disc_ref,
  output logic [OFFSETS*24-1:0] attack
);

  localparam logic [23:0] METRIC_MAX = 24'hFF_FFFF;

  logic signed [16:0] value;
  logic signed [16:0] ideal;
  logic signed [17:0] error;
  logic [16:0]        distance;

  logic               step_valid_q;
  logic [2:0]         step_offset_q;
  logic [16:0]        step_distance_q;

  logic [23:0]        metric_q [OFFSETS];
  logic [24:0]        metric_sum;

  // ---- distance to the ideal deviation ------------------------------------------------
  // |v - u| is at most 2^16 + FDEV, so 17 bits hold it.
  assign value    = disc[24:8];
  assign ideal    = disc_ref ? $signed({1'b0, cfg.fdev}) : -$signed({1'b0, cfg.fdev});
  assign error    = 18'(value) - 18'(ideal);
  assign distance = error[17] ? 17'(-error) : 17'(error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q    <= 1'b0;
      step_offset_q   <= '0;
      step_distance_q <= '0;
    end else begin
      step_valid_q    <= disc_valid && !arm && (disc_bit <= cfg.seq_len_m1);
      step_offset_q   <= disc_offset;
      step_distance_q <= distance;
    end
  end

  // ---- saturating metrics ------------------------------------------------------------------
  assign metric_sum = {1'b0, metric_q[step_offset_q]} + 25'(step_distance_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        metric_q[offset] <= '0;
      end
    end else if (arm) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        metric_q[offset] <= '0;
      end
    end else if (step_valid_q) begin
      metric_q[step_offset_q] <= metric_sum[24] ? METRIC_MAX : metric_sum[23:0];
    end
  end

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_output
    assign attack[24*offset +: 24] = metric_q[offset];
  end

endmodule
