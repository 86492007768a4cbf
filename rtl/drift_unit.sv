// ============================================================================
// drift_unit.sv : drift angle by CORDIC and per-step phase increment
// ============================================================================

module drift_unit
  import weevil_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                start,
  input  tone_event_t         tone_event,
  output logic [PATHS*24-1:0] drift_inc
);

  localparam logic [15:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  logic signed [11:0] first_i_q [PATHS];
  logic signed [11:0] first_q_q [PATHS];
  logic signed [23:0] increment_q [PATHS];

  logic               is_first;
  logic               is_second;

  logic               product_busy_q;
  logic               product_ready_q;
  logic [2:0]         product_step_q;
  logic [1:0]         product_path_q;
  logic signed [11:0] first_i;
  logic signed [11:0] first_q;
  logic signed [11:0] real_operand_q;
  logic signed [11:0] imag_operand_q;
  logic [27:0]        weights_q;
  logic signed [18:0] real_product_q;
  logic signed [18:0] imag_product_q;
  logic               product_odd_q;
  logic               product_subtract_q;
  logic signed [24:0] real_term;
  logic signed [24:0] imag_term;
  logic signed [24:0] real_acc_q;
  logic signed [24:0] imag_acc_q;

  logic               rotate_load;
  logic               rotate_busy_q;
  logic [3:0]         round_q;
  logic [1:0]         rotate_path_q;
  logic signed [27:0] x_q;
  logic signed [27:0] y_q;
  logic [15:0]        z_q;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic signed [27:0] x_next;
  logic signed [27:0] y_next;
  logic [15:0]        z_next;
  logic               rotate_last;

  logic               scale_busy_q;
  logic [1:0]         scale_step_q;
  logic [1:0]         scale_path_q;
  logic signed [15:0] theta_q;
  logic [7:0]         recip_byte_q;
  logic signed [20:0] nibble_low_q;
  logic signed [20:0] nibble_high_q;
  logic signed [23:0] byte_product;
  logic signed [23:0] scale_low_q;

  // ---- first tone per path ----------------------------------------------------------
  assign is_first  = tone_event.valid && (tone_event.step == cfg.drift_step_a);
  assign is_second = tone_event.valid && (tone_event.step == cfg.drift_step_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < PATHS; path++) begin
        first_i_q[path] <= '0;
        first_q_q[path] <= '0;
      end
    end else if (start) begin
      for (int path = 0; path < PATHS; path++) begin
        first_i_q[path] <= '0;
        first_q_q[path] <= '0;
      end
    end else if (is_first) begin
      first_i_q[tone_event.path] <= tone_event.i;
      first_q_q[tone_event.path] <= tone_event.q;
    end
  end

  // ---- product stage: p = T_B x conj(T_A) -------------------------------------------
  // A step equal to both DRIFT_A and DRIFT_B takes the new tone as its own first
  // tone, as the tone SRAM would return it after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy_q <= 1'b0;
      product_step_q <= '0;
      product_path_q <= '0;
    end else if (start) begin
      product_busy_q <= 1'b0;
      product_step_q <= '0;
    end else if (is_second) begin
      product_busy_q <= 1'b1;
      product_step_q <= '0;
      product_path_q <= tone_event.path;
    end else if (product_busy_q) begin
      product_busy_q <= (product_step_q != 3'd4);
      product_step_q <= product_step_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (is_second) begin
      assert (start || !(product_busy_q || product_ready_q)) else $error("drift_unit: DRIFT_B tone while the previous product is pending");
    end
  end

  // Steps 0 to 3 multiply the second tone by the signed high half and the
  // unsigned low half of the first tone's I, then of its Q; a whole 12 x 12
  // product does not fit the cycle at the slow corner. The halves wait in a
  // shift register and the operands swap after step 1, so the multipliers
  // take their inputs straight from registers. Steps 1 to 4 add the
  // registered products.
  assign first_i = is_first ? tone_event.i : first_i_q[tone_event.path];
  assign first_q = is_first ? tone_event.q : first_q_q[tone_event.path];

  always_ff @(posedge clk) begin
    if (is_second) begin
      real_operand_q <= tone_event.i;
      imag_operand_q <= tone_event.q;
      weights_q      <= {1'b0, first_q[5:0], first_q[11], first_q[11:6], 1'b0, first_i[5:0], first_i[11], first_i[11:6]};
    end else begin
      weights_q <= weights_q >> 7;
      if (product_step_q == 3'd1) begin
        real_operand_q <= imag_operand_q;
        imag_operand_q <= real_operand_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    real_product_q     <= real_operand_q * $signed(weights_q[6:0]);
    imag_product_q     <= imag_operand_q * $signed(weights_q[6:0]);
    product_odd_q      <= product_step_q[0];
    product_subtract_q <= product_step_q[1];
  end

  assign real_term = product_odd_q ? 25'(real_product_q) : (25'(real_product_q) <<< 6);
  assign imag_term = product_odd_q ? 25'(imag_product_q) : (25'(imag_product_q) <<< 6);

  always_ff @(posedge clk) begin
    if (product_busy_q && (product_step_q == 3'd1)) begin
      real_acc_q <= real_term;
      imag_acc_q <= imag_term;
    end else if (product_busy_q && (product_step_q != 3'd0)) begin
      real_acc_q <= real_acc_q + real_term;
      imag_acc_q <= product_subtract_q ? (imag_acc_q - imag_term) : (imag_acc_q + imag_term);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ready_q <= 1'b0;
    end else if (start) begin
      product_ready_q <= 1'b0;
    end else if (product_busy_q && (product_step_q == 3'd4)) begin
      product_ready_q <= 1'b1;
    end else if (rotate_load) begin
      product_ready_q <= 1'b0;
    end
  end

  // ---- rotation stage: CORDIC vectoring, one round a cycle -----------------------------
  // The round is the unit's longest path, so x and y use a written-out
  // Kogge-Stone adder; the generic adder left it about a nanosecond slower at
  // the slow corner. A subtraction adds the inverted operand with carry in.
  function automatic logic [27:0] prefix_add(input logic [27:0] a, input logic [27:0] b, input logic carry_in);
    logic [27:0] g;
    logic [27:0] p;
    logic [27:0] group_g;
    logic [27:0] group_p;
    logic [27:0] next_g;
    logic [27:0] next_p;
    g       = a & b;
    p       = a ^ b;
    group_g = g;
    group_p = p;
    for (int span = 1; span < 28; span = 2 * span) begin
      next_g = group_g;
      next_p = group_p;
      for (int bit_index = span; bit_index < 28; bit_index++) begin
        next_g[bit_index] = group_g[bit_index] | (group_p[bit_index] & group_g[bit_index-span]);
        next_p[bit_index] = group_p[bit_index] & group_p[bit_index-span];
      end
      group_g = next_g;
      group_p = next_p;
    end
    prefix_add[0] = p[0] ^ carry_in;
    for (int bit_index = 1; bit_index < 28; bit_index++) begin
      prefix_add[bit_index] = p[bit_index] ^ (group_g[bit_index-1] | (group_p[bit_index-1] & carry_in));
    end
  endfunction

  assign rotate_load = product_ready_q && !rotate_busy_q;
  assign rotate_last = (round_q == 4'd15);
  assign x_shifted   = x_q >>> round_q;
  assign y_shifted   = y_q >>> round_q;

  always_comb begin
    if (!y_q[27]) begin
      x_next = prefix_add(x_q, y_shifted, 1'b0);
      y_next = prefix_add(y_q, ~x_shifted, 1'b1);
      z_next = z_q + ANGLE[round_q];
    end else begin
      x_next = prefix_add(x_q, ~y_shifted, 1'b1);
      y_next = prefix_add(y_q, x_shifted, 1'b0);
      z_next = z_q - ANGLE[round_q];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_busy_q <= 1'b0;
      round_q       <= '0;
      rotate_path_q <= '0;
    end else if (start) begin
      rotate_busy_q <= 1'b0;
      round_q       <= '0;
    end else if (rotate_load) begin
      rotate_busy_q <= 1'b1;
      round_q       <= '0;
      rotate_path_q <= product_path_q;
    end else if (rotate_busy_q) begin
      rotate_busy_q <= !rotate_last;
      round_q       <= round_q + 4'd1;
    end
  end

  // The rotation registers load the product turned into the right half-plane
  // and otherwise take a round every cycle, busy or not: no reset or enable
  // sits in the round's path.
  always_ff @(posedge clk) begin
    if (rotate_load) begin
      x_q <= (real_acc_q < 0) ? -28'(real_acc_q) : 28'(real_acc_q);
      y_q <= (real_acc_q < 0) ? -28'(imag_acc_q) : 28'(imag_acc_q);
      z_q <= (real_acc_q < 0) ? 16'h8000 : 16'h0000;
    end else begin
      x_q <= x_next;
      y_q <= y_next;
      z_q <= z_next;
    end
  end

  // ---- scale stage: increment = (theta x RECIP) >>> 8 ---------------------------------
  // theta x RECIP always fits 32 bits, so bits 31:8 are the whole increment.
  // RECIP is taken a byte a cycle, low byte first, each byte as two nibble
  // products from registered operands: a whole 16 x 8 product does not fit the
  // cycle at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_busy_q <= 1'b0;
      scale_step_q <= '0;
      scale_path_q <= '0;
    end else if (start) begin
      scale_busy_q <= 1'b0;
      scale_step_q <= '0;
    end else if (rotate_busy_q && rotate_last) begin
      scale_busy_q <= 1'b1;
      scale_step_q <= '0;
      scale_path_q <= rotate_path_q;
    end else if (scale_busy_q) begin
      scale_busy_q <= (scale_step_q != 2'd2);
      scale_step_q <= scale_step_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rotate_busy_q && rotate_last) begin
      theta_q      <= z_next;
      recip_byte_q <= cfg.drift_recip[7:0];
    end else begin
      recip_byte_q <= cfg.drift_recip[15:8];
    end
    nibble_low_q  <= theta_q * $signed({1'b0, recip_byte_q[3:0]});
    nibble_high_q <= theta_q * $signed({1'b0, recip_byte_q[7:4]});
    scale_low_q   <= byte_product;
  end

  assign byte_product = 24'(nibble_low_q) + (24'(nibble_high_q) <<< 4);

  // ---- increments ---------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int path = 0; path < PATHS; path++) begin
        increment_q[path] <= '0;
      end
    end else if (start) begin
      for (int path = 0; path < PATHS; path++) begin
        increment_q[path] <= '0;
      end
    end else if (scale_busy_q && (scale_step_q == 2'd2)) begin
      increment_q[scale_path_q] <= byte_product + (scale_low_q >>> 8);
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : gen_output
    assign drift_inc[24*path +: 24] = increment_q[path];
  end

endmodule
