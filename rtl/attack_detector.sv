// ============================================================================
// attack_detector.sv : per-offset discriminator mismatch metrics
// ============================================================================

module attack_detector
  import weevil_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t               cfg,
  input  logic signed [24:0]    disc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  start,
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

  logic [17:0]        step_magnitude;
  logic [23:0]        metric_read;
  logic [12:0]        low_sum;

  logic               add_valid_q;
  logic [2:0]         add_offset_q;
  logic [11:0]        add_low_q;
  logic               add_carry_q;
  logic [11:0]        add_metric_high_q;
  logic [5:0]         add_distance_high_q;

  logic [12:0]        high_sum;
  logic [23:0]        metric_q [OFFSETS];
  logic               saturated_q [OFFSETS];

  // ---- configuration ----------------------------------------------------------------
  logic config_clk;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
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

  // ---- metric read and low half of the sum -----------------------------------------------
  // |v - u| is the error inverted by its sign, plus the sign as carry in. The
  // sum forms its low twelve bits here and the rest in the next stage. Samples
  // of one offset are eight correlator samples apart, so the read never misses
  // a write.
  assign step_magnitude = step_error_q ^ {18{step_error_q[17]}};

  always_comb begin
    metric_read = '0;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      metric_read = metric_read | ({24{step_select_q[offset]}} & metric_q[offset]);
    end
  end

  assign low_sum = {1'b0, metric_read[11:0]} + {1'b0, step_magnitude[11:0]} + 13'(step_error_q[17]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid_q         <= 1'b0;
      add_offset_q        <= '0;
      add_low_q           <= '0;
      add_carry_q         <= 1'b0;
      add_metric_high_q   <= '0;
      add_distance_high_q <= '0;
    end else begin
      add_valid_q         <= step_valid_q && !arm;
      add_offset_q        <= step_offset_q;
      add_low_q           <= low_sum[11:0];
      add_carry_q         <= low_sum[12];
      add_metric_high_q   <= metric_read[23:12];
      add_distance_high_q <= step_magnitude[17:12];
    end
  end

  // ---- saturating metrics ------------------------------------------------------------------
  // A sum that overflows sets a sticky flag that forces the metric to
  // 2^24 - 1 at the output, which keeps the carry out off the 24 data bits.
  assign high_sum = {1'b0, add_metric_high_q} + 13'(add_distance_high_q) + 13'(add_carry_q);

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_metric
    logic        metric_clk;
    logic [23:0] value_q;
    logic        overflow_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arm || (add_valid_q && (add_offset_q == 3'(offset)))),
      .test_enable (scan_en),
      .gclk        (metric_clk)
    );

    always_ff @(posedge metric_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q    <= '0;
        overflow_q <= 1'b0;
      end else begin
        value_q    <= arm ? 24'd0 : {high_sum[11:0], add_low_q};
        overflow_q <= !arm && (overflow_q || high_sum[12]);
      end
    end

    assign metric_q[offset]    = value_q;
    assign saturated_q[offset] = overflow_q;
  end

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_output
    assign attack[24*offset +: 24] = metric_q[offset] | {24{saturated_q[offset]}};
  end

endmodule
