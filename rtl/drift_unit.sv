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
  logic signed [11:0] second_i_q;
  logic signed [11:0] second_q_q;
  logic signed [11:0] first_i_used_q;
  logic signed [11:0] first_q_used_q;
  logic signed [11:0] real_operand;
  logic signed [11:0] imag_operand;
  logic signed [6:0]  weight;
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
  logic signed [8:0]  recip_byte;
  logic signed [23:0] scale_product;
  logic signed [23:0] scale_low_q;
  logic signed [23:0] scale_high_q;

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
      second_i_q     <= tone_event.i;
      second_q_q     <= tone_event.q;
      first_i_used_q <= is_first ? tone_event.i : first_i_q[tone_event.path];
      first_q_used_q <= is_first ? tone_event.q : first_q_q[tone_event.path];
    end
  end

  always_ff @(posedge clk) begin
    if (is_second) begin
      assert (start || !(product_busy_q || product_ready_q)) else $error("drift_unit: DRIFT_B tone while the previous product is pending");
    end
  end

  // Steps 0 to 3 multiply the second tone by the signed high half and the
  // unsigned low half of the first tone's I, then of its Q; a whole 12 x 12
  // product does not fit the cycle at the slow corner. Steps 1 to 4 add the
  // registered products.
  always_comb begin
    real_operand = second_i_q;
    imag_operand = second_q_q;
    if (product_step_q[1]) begin
      real_operand = second_q_q;
      imag_operand = second_i_q;
    end
    case (product_step_q[1:0])
      2'd0:    weight = 7'($signed(first_i_used_q[11:6]));
      2'd1:    weight = {1'b0, first_i_used_q[5:0]};
      2'd2:    weight = 7'($signed(first_q_used_q[11:6]));
      default: weight = {1'b0, first_q_used_q[5:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    real_product_q     <= real_operand * weight;
    imag_product_q     <= imag_operand * weight;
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
  assign rotate_load = product_ready_q && !rotate_busy_q;
  assign rotate_last = (round_q == 4'd15);
  assign x_shifted   = x_q >>> round_q;
  assign y_shifted   = y_q >>> round_q;

  always_comb begin
    if (!y_q[27]) begin
      x_next = x_q + y_shifted;
      y_next = y_q - x_shifted;
      z_next = z_q + ANGLE[round_q];
    end else begin
      x_next = x_q - y_shifted;
      y_next = y_q + x_shifted;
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
  // RECIP is taken a byte a cycle, low byte first.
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
      theta_q <= z_next;
    end
  end

  assign recip_byte    = scale_step_q[0] ? $signed({1'b0, cfg.drift_recip[15:8]}) : $signed({1'b0, cfg.drift_recip[7:0]});
  assign scale_product = theta_q * recip_byte;

  always_ff @(posedge clk) begin
    if (scale_busy_q && (scale_step_q == 2'd0)) begin
      scale_low_q <= scale_product;
    end
    if (scale_busy_q && (scale_step_q == 2'd1)) begin
      scale_high_q <= scale_product;
    end
  end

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
      increment_q[scale_path_q] <= scale_high_q + (scale_low_q >>> 8);
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : gen_output
    assign drift_inc[24*path +: 24] = increment_q[path];
  end

endmodule
