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

  logic [15:0]        fdev_q;
  logic [6:0]         seq_len_m1_q;

  logic signed [16:0] value;
  logic signed [17:0] error;

  logic               step_valid_q;
  logic [2:0]         step_offset_q;
  logic [OFFSETS-1:0] step_select_q;
  logic signed [17:0] step_error_q;

  logic               add_valid_q;
  logic [2:0]         add_offset_q;
  logic [16:0]        add_distance_q;
  logic [23:0]        add_metric_q;

  logic [23:0]        metric_q [OFFSETS];
  logic               saturated_q [OFFSETS];
  logic [23:0]        metric_read;
  logic [24:0]        metric_sum;

  // ---- configuration ----------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fdev_q       <= '0;
      seq_len_m1_q <= '0;
    end else begin
      fdev_q       <= cfg.fdev;
      seq_len_m1_q <= cfg.seq_len_m1;
    end
  end

  // ---- error to the ideal deviation ---------------------------------------------------
  // v - u is v - FDEV for a reference 1 and v + FDEV for a 0.
  assign value = disc[24:8];
  assign error = disc_ref ? (18'(value) - 18'(fdev_q)) : (18'(value) + 18'(fdev_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q  <= 1'b0;
      step_offset_q <= '0;
      step_select_q <= '0;
      step_error_q  <= '0;
    end else begin
      step_valid_q  <= disc_valid && !arm && (disc_bit <= seq_len_m1_q);
      step_offset_q <= disc_offset;
      step_select_q <= OFFSETS'(1) << disc_offset;
      step_error_q  <= error;
    end
  end

  // ---- distance and metric read -----------------------------------------------------------
  // |v - u| is at most 2^16 + FDEV, so 17 bits hold it. Samples of one offset
  // are eight correlator samples apart, so the read never misses a write. The
  // read takes a one-hot select, which keeps the select fanout to one word.
  always_comb begin
    metric_read = '0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      metric_read = metric_read | ({24{step_select_q[offset]}} & metric_q[offset]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid_q    <= 1'b0;
      add_offset_q   <= '0;
      add_distance_q <= '0;
      add_metric_q   <= '0;
    end else begin
      add_valid_q    <= step_valid_q && !arm;
      add_offset_q   <= step_offset_q;
      add_distance_q <= step_error_q[17] ? 17'(-step_error_q) : 17'(step_error_q);
      add_metric_q   <= metric_read;
    end
  end

  // ---- saturating metrics ------------------------------------------------------------------
  // A sum that overflows sets a sticky flag that forces the metric to
  // 2^24 - 1 at the output, which keeps the carry out off the 24 data bits.
  assign metric_sum = {1'b0, add_metric_q} + 25'(add_distance_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        metric_q[offset]    <= '0;
        saturated_q[offset] <= 1'b0;
      end
    end else if (arm) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        metric_q[offset]    <= '0;
        saturated_q[offset] <= 1'b0;
      end
    end else if (add_valid_q) begin
      metric_q[add_offset_q]    <= metric_sum[23:0];
      saturated_q[add_offset_q] <= saturated_q[add_offset_q] || metric_sum[24];
    end
  end

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_output
    assign attack[24*offset +: 24] = metric_q[offset] | {24{saturated_q[offset]}};
  end

endmodule
