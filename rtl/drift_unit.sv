// ============================================================================
// drift_unit.sv : drift angle by CORDIC and per-step phase increment
// ============================================================================

module drift_unit
  import weevil_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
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

  localparam int SUM_WIDTH   = 28;
  localparam int SUM_LEVELS  = 5;
  localparam int SUM_X       = 0;
  localparam int SUM_Y       = 1;
  localparam int SUM_REAL    = 2;
  localparam int SUM_IMAG    = 3;
  localparam int SUM_Z       = 4;
  localparam int SUM_PRODUCT = 5;
  localparam int SUM_NIBBLE  = 7;
  localparam int SUMS        = 9;

  localparam int SUM_BITS [SUMS] = '{28, 28, 25, 25, 16, 17, 17, 21, 21};

  logic signed [11:0] first_i_q [PATHS];
  logic signed [11:0] first_q_q [PATHS];
  logic signed [23:0] increment_q [PATHS];

  logic [SUM_WIDTH-1:0] sum_a     [SUMS];
  logic [SUM_WIDTH-1:0] sum_b     [SUMS];
  logic                 sum_carry [SUMS];
  logic [SUM_WIDTH-1:0] sum       [SUMS];

  logic [6:0]         step_a_q;
  logic [6:0]         step_b_q;
  logic               event_first_q;
  logic               event_second_q;
  logic [1:0]         event_path_q;
  logic signed [11:0] event_i_q;
  logic signed [11:0] event_q_q;

  logic               product_busy_q;
  logic               product_ready_q;
  logic [2:0]         product_step_q;
  logic [1:0]         product_path_q;
  logic signed [11:0] first_i;
  logic signed [11:0] first_q;
  logic signed [11:0] real_operand_q;
  logic signed [11:0] imag_operand_q;
  logic [29:0]        weights_q;
  logic signed [16:0] real_product_q;
  logic signed [16:0] imag_product_q;
  logic               acc_write_q;
  logic [2:0]         real_select_q;
  logic [2:0]         imag_select_q;
  logic               acc_subtract_q;
  logic               acc_turn_q;
  logic               acc_write;
  logic signed [24:0] real_base;
  logic signed [24:0] imag_base;
  logic signed [24:0] real_acc_q;
  logic signed [24:0] imag_acc_q;
  logic               turned_q;

  logic               rotate_load;
  logic               rotate_busy_q;
  logic               rotate_last;
  logic [3:0]         round_q;
  logic [3:0]         shift_q [4];
  logic [3:0]         shift_n_q [4];
  logic [15:0]        angle_q;
  logic [1:0]         rotate_path_q;
  logic signed [27:0] x_q;
  logic signed [27:0] y_q;
  logic [15:0]        z_q;
  logic               x_negative_q;
  logic               y_negative_q;
  logic               z_negative_q;
  logic signed [27:0] shifted [4];
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;
  logic [15:0]        z_next;

  logic               scale_busy_q;
  logic [1:0]         scale_step_q;
  logic [1:0]         scale_path_q;
  logic signed [15:0] theta_q;
  logic [7:0]         recip_byte_q;
  logic signed [20:0] nibble_low_q;
  logic signed [20:0] nibble_high_q;
  logic signed [23:0] byte_product;
  logic signed [23:0] scale_low_q;
  logic signed [23:0] scale_high_q;
  logic signed [23:0] increment_next;

  logic [2:0]         wake_q;
  logic               weights_live_q;
  logic               xy_live_q;
  logic               unit_enable;
  logic               unit_clk;

  // ---- adders ---------------------------------------------------------------------------
  // Kogge-Stone adders for the rotation, the products and their sums. Keep
  // holds the generate signals of levels 2 and 4, so that area mapping cannot
  // fold an adder into a ripple chain. The carry in enters through bit 0's
  // generate.
  for (genvar adder = 0; adder < SUMS; adder++) begin : gen_sum
    localparam int WIDTH = SUM_BITS[adder];

    logic [WIDTH-1:0] generate_level [SUM_LEVELS+1];
    logic [WIDTH-1:0] propagate_level [SUM_LEVELS+1];
    logic [WIDTH-1:0] half_sum;

    (* keep *)
    logic [WIDTH-1:0] generate_kept [2];

    assign generate_kept[0] = generate_level[2];
    assign generate_kept[1] = generate_level[4];

    assign half_sum                     = sum_a[adder][WIDTH-1:0] ^ sum_b[adder][WIDTH-1:0];
    assign propagate_level[0]           = half_sum;
    assign generate_level[0][0]         = (sum_a[adder][0] & sum_b[adder][0]) | (half_sum[0] & sum_carry[adder]);
    assign generate_level[0][WIDTH-1:1] = sum_a[adder][WIDTH-1:1] & sum_b[adder][WIDTH-1:1];

    for (genvar level = 0; level < SUM_LEVELS; level++) begin : gen_level
      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
        if (bit_index >= (1 << level)) begin : gen_merge
          assign generate_level[level+1][bit_index]  = generate_level[level][bit_index]
                                                     | (propagate_level[level][bit_index] & generate_level[level][bit_index-(1<<level)]);
          assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index] & propagate_level[level][bit_index-(1<<level)];
        end else begin : gen_pass
          assign generate_level[level+1][bit_index]  = generate_level[level][bit_index];
          assign propagate_level[level+1][bit_index] = propagate_level[level][bit_index];
        end
      end
    end

    assign sum[adder] = SUM_WIDTH'(half_sum ^ {generate_level[SUM_LEVELS][WIDTH-2:0], sum_carry[adder]});
  end

  // ---- unit gate ----------------------------------------------------------------------
  // Registers without a reset settle through the gate after START or a reset,
  // so it stays open for three edges after either, and while the weights or
  // the products they feed are not yet zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_q         <= 3'b111;
      weights_live_q <= 1'b1;
    end else begin
      wake_q         <= {wake_q[1:0], start};
      weights_live_q <= (weights_q != '0);
    end
  end

  assign unit_enable = start || (|wake_q) || tone_event.valid || event_first_q || event_second_q
                    || product_busy_q || acc_write_q || product_ready_q || rotate_busy_q || scale_busy_q
                    || (weights_q != '0) || weights_live_q;

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // ---- tone register ----------------------------------------------------------------
  // The tone is registered here with its step decoded, so that the tone unit's
  // step and the configuration meet only in the compares. A tone in the START
  // cycle is dropped.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_a_q       <= '0;
      step_b_q       <= '0;
      event_first_q  <= 1'b0;
      event_second_q <= 1'b0;
    end else begin
      step_a_q       <= cfg.drift_step_a;
      step_b_q       <= cfg.drift_step_b;
      event_first_q  <= tone_event.valid && !start && (tone_event.step == step_a_q);
      event_second_q <= tone_event.valid && !start && (tone_event.step == step_b_q);
    end
  end

  always_ff @(posedge unit_clk) begin
    event_path_q <= tone_event.path;
    event_i_q    <= tone_event.i;
    event_q_q    <= tone_event.q;
  end

  // ---- first tone per path ----------------------------------------------------------
  for (genvar path = 0; path < PATHS; path++) begin : gen_first
    logic               first_clk;
    logic signed [11:0] tone_i_q;
    logic signed [11:0] tone_q_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start || (event_first_q && (event_path_q == 2'(path)))),
      .test_enable (scan_en),
      .gclk        (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        tone_i_q <= '0;
        tone_q_q <= '0;
      end else begin
        tone_i_q <= start ? 12'sd0 : event_i_q;
        tone_q_q <= start ? 12'sd0 : event_q_q;
      end
    end

    assign first_i_q[path] = tone_i_q;
    assign first_q_q[path] = tone_q_q;
  end

  // ---- product stage: p = T_B x conj(T_A) -------------------------------------------
  // A step equal to both DRIFT_A and DRIFT_B takes the new tone as its own first
  // tone, as the tone SRAM would return it after the write.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_busy_q <= 1'b0;
      product_step_q <= '0;
      product_path_q <= '0;
    end else if (start) begin
      product_busy_q <= 1'b0;
      product_step_q <= '0;
    end else if (event_second_q) begin
      product_busy_q <= 1'b1;
      product_step_q <= '0;
      product_path_q <= event_path_q;
    end else if (product_busy_q) begin
      product_busy_q <= (product_step_q != 3'd6);
      product_step_q <= product_step_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_second_q) begin
      assert (start || !(product_busy_q || product_ready_q)) else $error("drift_unit: DRIFT_B tone while the previous product is pending");
    end
  end

  // Steps 0 to 5 multiply the second tone by the four-bit digits of the first
  // tone's I and Q, high digits first and signed, the others unsigned; a
  // whole 12 x 12 product does not fit the cycle at the slow corner. The
  // digits wait in a shift register and the operands swap every step, so the
  // multipliers take their inputs straight from registers. Step 6 multiplies
  // by zero.
  assign first_i = event_first_q ? event_i_q : first_i_q[event_path_q];
  assign first_q = event_first_q ? event_q_q : first_q_q[event_path_q];

  // The operands swap in every cycle, busy or not, so they stay on the free
  // clock.
  always_ff @(posedge clk) begin
    if (event_second_q) begin
      real_operand_q <= event_i_q;
      imag_operand_q <= event_q_q;
    end else begin
      real_operand_q <= imag_operand_q;
      imag_operand_q <= real_operand_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (event_second_q) begin
      weights_q <= {1'b0, first_q[3:0], 1'b0, first_i[3:0], 1'b0, first_q[7:4], 1'b0, first_i[7:4],
                    first_q[11], first_q[11:8], first_i[11], first_i[11:8]};
    end else begin
      weights_q <= weights_q >> 5;
    end
  end

  // Each product is a sum of rows, the operand shifted by each digit bit, the
  // sign bit's row inverted with its one in a sixth row. Three carry-save
  // levels leave two vectors for a prefix adder.
  function automatic logic [33:0] product_save(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    logic [16:0] majority;
    majority     = (a & b) | (a & c) | (b & c);
    product_save = {majority[15:0], 1'b0, a ^ b ^ c};
  endfunction

  for (genvar side = 0; side < 2; side++) begin : gen_product
    logic [16:0] operand;
    logic [16:0] row [6];
    logic [16:0] tree_sum [4];
    logic [16:0] tree_carry [4];

    assign operand = (side == 0) ? 17'(real_operand_q) : 17'(imag_operand_q);

    for (genvar digit = 0; digit < 4; digit++) begin : gen_row
      assign row[digit] = {17{weights_q[digit]}} & (operand << digit);
    end

    assign row[4] = {17{weights_q[4]}} & (~operand << 4);
    assign row[5] = 17'(weights_q[4]) << 4;

    assign {tree_carry[0], tree_sum[0]} = product_save(row[0], row[1], row[2]);
    assign {tree_carry[1], tree_sum[1]} = product_save(row[3], row[4], row[5]);
    assign {tree_carry[2], tree_sum[2]} = product_save(tree_sum[0], tree_carry[0], tree_sum[1]);
    assign {tree_carry[3], tree_sum[3]} = product_save(tree_sum[2], tree_carry[2], tree_carry[1]);

    assign sum_a[SUM_PRODUCT+side]     = SUM_WIDTH'(tree_sum[3]);
    assign sum_b[SUM_PRODUCT+side]     = SUM_WIDTH'(tree_carry[3]);
    assign sum_carry[SUM_PRODUCT+side] = 1'b0;
  end

  always_ff @(posedge unit_clk) begin
    real_product_q <= sum[SUM_PRODUCT][16:0];
    imag_product_q <= sum[SUM_PRODUCT+1][16:0];
  end

  // ---- product sums ---------------------------------------------------------------------
  // The sums run one step behind the products, Horner style: the sum moves up
  // four bits before each new pair of digits. A last turn step negates both
  // sums when p.re < 0, adding the inverted sum to the zero product of
  // step 6.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_write_q    <= 1'b0;
      acc_subtract_q <= 1'b0;
      acc_turn_q     <= 1'b0;
    end else begin
      acc_write_q    <= product_busy_q && !start;
      acc_subtract_q <= product_step_q[0];
      acc_turn_q     <= (product_step_q == 3'd6);
    end
  end

  // Each sum has its own copy of the base selects, one-hot and zero for the
  // first product; keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge unit_clk) begin
    real_select_q <= {product_step_q == 3'd6, (product_step_q == 3'd2) || (product_step_q == 3'd4), product_step_q[0]};
  end

  (* keep *)
  always_ff @(posedge unit_clk) begin
    imag_select_q <= {product_step_q == 3'd6, (product_step_q == 3'd2) || (product_step_q == 3'd4), product_step_q[0]};
  end

  assign real_base = ({25{real_select_q[0]}} & real_acc_q)
                   | ({25{real_select_q[1]}} & (real_acc_q <<< 4))
                   | ({25{real_select_q[2]}} & ~real_acc_q);
  assign imag_base = ({25{imag_select_q[0]}} & imag_acc_q)
                   | ({25{imag_select_q[1]}} & (imag_acc_q <<< 4))
                   | ({25{imag_select_q[2]}} & ~imag_acc_q);

  assign sum_a[SUM_REAL]     = SUM_WIDTH'(real_base);
  assign sum_b[SUM_REAL]     = SUM_WIDTH'(real_product_q);
  assign sum_carry[SUM_REAL] = acc_turn_q;
  assign sum_a[SUM_IMAG]     = SUM_WIDTH'(imag_base);
  assign sum_b[SUM_IMAG]     = SUM_WIDTH'(imag_product_q) ^ {SUM_WIDTH{acc_subtract_q}};
  assign sum_carry[SUM_IMAG] = acc_subtract_q || acc_turn_q;

  assign acc_write = acc_write_q && !(acc_turn_q && !real_acc_q[24]);

  logic acc_clk;

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_write),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    real_acc_q <= sum[SUM_REAL][24:0];
    imag_acc_q <= sum[SUM_IMAG][24:0];
  end

  always_ff @(posedge unit_clk) begin
    if (acc_write_q && acc_turn_q) begin
      turned_q <= real_acc_q[24];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ready_q <= 1'b0;
    end else if (start) begin
      product_ready_q <= 1'b0;
    end else if (acc_write_q && acc_turn_q) begin
      product_ready_q <= 1'b1;
    end else if (rotate_load) begin
      product_ready_q <= 1'b0;
    end
  end

  // ---- rotation stage: CORDIC vectoring, one round a cycle -----------------------------
  // The round is the unit's longest path. Its shift amounts, angle and sign of
  // y come from registers set a cycle ahead, with the shift amount in both
  // polarities and a copy of the sign for each adder; keep stops synthesis
  // from merging the copies.
  assign rotate_load = product_ready_q && !rotate_busy_q;
  assign rotate_last = (round_q == 4'd15);

  logic rotate_clk;

  clock_gate u_gate_rotate (
    .clk         (clk),
    .enable      (start || product_ready_q || rotate_busy_q),
    .test_enable (scan_en),
    .gclk        (rotate_clk)
  );

  always_ff @(posedge rotate_clk or negedge rst_n) begin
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
    end else begin
      rotate_busy_q <= !rotate_last;
      round_q       <= round_q + 4'd1;
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : gen_shift
    logic [3:0] amount_q;
    logic [3:0] amount_n_q;

    (* keep *)
    always_ff @(posedge rotate_clk) begin
      if (rotate_load) begin
        amount_q   <= 4'b0000;
        amount_n_q <= 4'b1111;
      end else if (rotate_busy_q) begin
        amount_q   <= round_q + 4'd1;
        amount_n_q <= ~(round_q + 4'd1);
      end
    end

    assign shift_q[copy]   = amount_q;
    assign shift_n_q[copy] = amount_n_q;
  end

  always_ff @(posedge rotate_clk) begin
    if (rotate_load) begin
      angle_q <= ANGLE[0];
    end else if (rotate_busy_q) begin
      angle_q <= ANGLE[round_q + 4'd1];
    end
  end

  // Each half of each shifter has its own amount registers, and the shift by 8
  // comes first. Keep holds the output of every level, so that mapping cannot
  // merge levels into wider selects that load the amount registers again.
  for (genvar copy = 0; copy < 4; copy++) begin : gen_shifter
    (* keep *)
    logic signed [27:0] level_out [5];
    logic signed [27:0] level_moved [4];

    assign level_out[4] = (copy < 2) ? x_q : y_q;

    for (genvar level = 3; level >= 0; level--) begin : gen_level
      assign level_moved[level] = level_out[level+1] >>> (1 << level);
      assign level_out[level]   = ({28{shift_q[copy][level]}} & level_moved[level])
                                | ({28{shift_n_q[copy][level]}} & level_out[level+1]);
    end

    assign shifted[copy] = level_out[0];
  end

  assign x_shifted = {shifted[1][27:14], shifted[0][13:0]};
  assign y_shifted = {shifted[3][27:14], shifted[2][13:0]};

  assign sum_a[SUM_X]     = x_q;
  assign sum_b[SUM_X]     = y_shifted ^ {SUM_WIDTH{x_negative_q}};
  assign sum_carry[SUM_X] = x_negative_q;
  assign sum_a[SUM_Y]     = y_q;
  assign sum_b[SUM_Y]     = x_shifted ^ {SUM_WIDTH{!y_negative_q}};
  assign sum_carry[SUM_Y] = !y_negative_q;

  assign sum_a[SUM_Z]     = SUM_WIDTH'(z_q);
  assign sum_b[SUM_Z]     = SUM_WIDTH'(angle_q ^ {16{z_negative_q}});
  assign sum_carry[SUM_Z] = z_negative_q;
  assign z_next           = sum[SUM_Z][15:0];

  // The rotation registers load the product and otherwise take a round every
  // cycle, busy or not: no reset or enable sits in the round's path. Once x
  // and y are both zero a round leaves them and the signs at zero, so their
  // gate closes one cycle later until the next load.
  always_ff @(posedge clk) begin
    if (rotate_load) begin
      z_q <= turned_q ? 16'h8000 : 16'h0000;
    end else begin
      z_q <= z_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xy_live_q <= 1'b1;
    end else begin
      xy_live_q <= rotate_load || (x_q != '0) || (y_q != '0);
    end
  end

  logic cordic_clk;

  clock_gate u_gate_cordic (
    .clk         (clk),
    .enable      (rotate_load || xy_live_q),
    .test_enable (scan_en),
    .gclk        (cordic_clk)
  );

  always_ff @(posedge cordic_clk) begin
    if (rotate_load) begin
      x_q <= SUM_WIDTH'(real_acc_q);
      y_q <= SUM_WIDTH'(imag_acc_q);
    end else begin
      x_q <= sum[SUM_X];
      y_q <= sum[SUM_Y];
    end
  end

  // ---- sign of y ----
  (* keep *)
  always_ff @(posedge cordic_clk) begin
    x_negative_q <= rotate_load ? imag_acc_q[24] : sum[SUM_Y][27];
  end

  (* keep *)
  always_ff @(posedge cordic_clk) begin
    y_negative_q <= rotate_load ? imag_acc_q[24] : sum[SUM_Y][27];
  end

  (* keep *)
  always_ff @(posedge cordic_clk) begin
    z_negative_q <= rotate_load ? imag_acc_q[24] : sum[SUM_Y][27];
  end

  // ---- scale stage: increment = (theta x RECIP) >>> 8 ---------------------------------
  // theta x RECIP always fits 32 bits, so bits 31:8 are the whole increment.
  // RECIP is taken a byte a cycle, low byte first, each byte as two nibble
  // products from registered operands: a whole 16 x 8 product does not fit the
  // cycle at the slow corner. The byte products are registered before the
  // final sum.
  always_ff @(posedge unit_clk or negedge rst_n) begin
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
      scale_busy_q <= (scale_step_q != 2'd3);
      scale_step_q <= scale_step_q + 2'd1;
    end
  end

  always_ff @(posedge rotate_clk) begin
    if (rotate_busy_q && rotate_last) begin
      theta_q <= z_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rotate_busy_q && rotate_last) begin
      recip_byte_q <= cfg.drift_recip[7:0];
    end else begin
      recip_byte_q <= cfg.drift_recip[15:8];
    end
    nibble_low_q  <= sum[SUM_NIBBLE][20:0];
    nibble_high_q <= sum[SUM_NIBBLE+1][20:0];
    if (scale_step_q == 2'd1) begin
      scale_low_q <= byte_product;
    end
    scale_high_q <= byte_product;
  end

  assign byte_product = 24'(nibble_low_q) + (24'(nibble_high_q) <<< 4);

  // Each nibble product is the sum of theta shifted by the nibble's bits, two
  // carry-save levels and a prefix adder.
  function automatic logic [41:0] nibble_save(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] majority;
    majority    = (a & b) | (a & c) | (b & c);
    nibble_save = {majority[19:0], 1'b0, a ^ b ^ c};
  endfunction

  for (genvar side = 0; side < 2; side++) begin : gen_nibble
    logic [20:0] row [4];
    logic [20:0] tree_sum [2];
    logic [20:0] tree_carry [2];

    for (genvar position = 0; position < 4; position++) begin : gen_row
      assign row[position] = {21{recip_byte_q[4*side + position]}} & (21'(theta_q) << position);
    end

    assign {tree_carry[0], tree_sum[0]} = nibble_save(row[0], row[1], row[2]);
    assign {tree_carry[1], tree_sum[1]} = nibble_save(tree_sum[0], tree_carry[0], row[3]);

    assign sum_a[SUM_NIBBLE+side]     = SUM_WIDTH'(tree_sum[1]);
    assign sum_b[SUM_NIBBLE+side]     = SUM_WIDTH'(tree_carry[1]);
    assign sum_carry[SUM_NIBBLE+side] = 1'b0;
  end

  // ---- increments ---------------------------------------------------------------------
  assign increment_next = scale_high_q + (scale_low_q >>> 8);

  for (genvar path = 0; path < PATHS; path++) begin : gen_increment
    logic               increment_clk;
    logic signed [23:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start || (scale_busy_q && (scale_step_q == 2'd3) && (scale_path_q == 2'(path)))),
      .test_enable (scan_en),
      .gclk        (increment_clk)
    );

    always_ff @(posedge increment_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= start ? 24'sd0 : increment_next;
      end
    end

    assign increment_q[path] = value_q;
  end

  for (genvar path = 0; path < PATHS; path++) begin : gen_output
    assign drift_inc[24*path +: 24] = increment_q[path];
  end

endmodule
