// ============================================================================
// lane.sv : complex multiply-accumulate lane, five stages
// ============================================================================

module lane
  import weevil_pkg::*;
#(
  parameter bit A_FROM_BYPASS = 1'b1
)
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ---- instruction at RD ----
  input  logic                      op_busy,
  input  logic                      op_valid,
  input  logic [1:0]                op_acc,
  input  logic                      op_conj_a,
  input  logic                      op_conj_b,
  input  logic                      op_a_bypass,
  input  logic [1:0]                op_a_lane,
  input  logic [1:0]                op_b_source,
  input  logic [1:0]                op_b_select,
  input  logic                      op_write_back,
  input  logic [4:0]                op_shift,
  input  logic                      op_wide,
  input  logic                      op_rf_write,
  input  logic [3:0]                op_rf_entry,
  input  logic                      double_ahead,

  // ---- operands ----
  input  logic [31:0]               rf_a,
  input  logic [31:0]               rf_b,
  input  logic [LANES*32-1:0]       bypass,
  input  logic signed [15:0]        cos_q,
  input  logic signed [15:0]        sin_q,

  // ---- write-back ----
  output logic [63:0]               wb_q,
  output logic                      wb_write_q,
  output logic [3:0]                wb_entry_q,
  output logic [RF_ENTRIES-1:0]     wb_pick_q,
  output logic                      overflow_q
);

  localparam logic [1:0] ACC_CLEAR    = 2'd0;
  localparam logic [1:0] ACC_SUBTRACT = 2'd2;

  localparam logic [1:0] B_REGISTER = 2'd0;
  localparam logic [1:0] B_PHASOR   = 2'd2;

  // Sign-extension correction of sixteen Booth rows, -2 x sum(2^(16+2k)) mod 2^33.
  // Its bit 32 is applied to the product in M2 instead of the rows, so that no
  // M1 register holds a constant 1.
  localparam logic [32:0] ROW_CONSTANT = 33'h0_5556_0000;
  localparam logic [32:0] PRODUCT_BIAS = 33'h1_0000_0000;

  // Prefix adders, each 34 bits wide
  localparam int ADDERS         = 6;
  localparam int ADD_WIDTH      = 34;
  localparam int ADD_LEVELS     = 6;
  localparam int ADD_PRODUCT    = 0;
  localparam int ADD_ACCUMULATE = 2;
  localparam int ADD_ROUND      = 4;

  // Register copies per part, each driving a slice of the bits
  localparam int DOUBLE_COPIES = 4;
  localparam int CLEAR_COPIES  = 4;
  localparam int SHIFT_COPIES = 4;

  // ============================================================================
  // Lane clock
  // ============================================================================

  // An idle op sets every control register to its idle value within five
  // edges, so the lane clock runs while ops arrive and for five edges after.
  // The count resets to 5 because the idle values of the clears and of flip
  // 1 differ from their reset values. It runs on the free clock, so that a
  // simulation without a reset edge at time zero still loads it.
  logic       lane_clk;
  logic [2:0] drain_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 3'd5;
    end else if (op_busy) begin
      drain_q <= 3'd5;
    end else if (drain_q != 3'd0) begin
      drain_q <= drain_q - 3'd1;
    end
  end

  clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (op_busy || (drain_q != 3'd0)),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // ============================================================================
  // RD, operand select
  // ============================================================================

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] register_a;
  logic [31:0] bypass_a;
  logic [15:0] constant_b;

  assign bypass_a = bypass[op_a_lane*32 +: 32];

  always_comb begin
    case (op_b_select)
      2'd0    : constant_b = 16'd16384;
      2'd1    : constant_b = 16'd12288;
      2'd2    : constant_b = 16'd8192;
      default : constant_b = 16'd4096;
    endcase
  end

  // ---- operand A doubled, select registered beside its multiplexer ----
  // The schedule doubles only covariance-copy words, whose 12-bit parts
  // shift left without loss. Synthesis maps each multiplexer bit to two
  // gates on the select, so one copy drives each byte, to keep every select
  // within 16 gates.
  logic double_q [DOUBLE_COPIES];

  for (genvar c = 0; c < DOUBLE_COPIES; c++) begin : g_double
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        double_q[c] <= 1'b0;
      end else begin
        double_q[c] <= double_ahead;
      end
    end
  end

  assign register_a[31:24] = double_q[3] ? rf_a[30:23] : rf_a[31:24];
  assign register_a[23:16] = double_q[2] ? {rf_a[22:16], 1'b0} : rf_a[23:16];
  assign register_a[15:8]  = double_q[1] ? rf_a[14:7] : rf_a[15:8];
  assign register_a[7:0]   = double_q[0] ? {rf_a[6:0], 1'b0} : rf_a[7:0];

  // Only lanes whose schedule reads operand A from the bypass get its
  // multiplexer.  In the others the select is a constant at the module's
  // port, which synthesis keeps, so the unused multiplexer would hang 32
  // gates on one constant net.
  if (A_FROM_BYPASS) begin : g_a_bypass
    assign operand_a = op_a_bypass ? bypass_a : register_a;
  end else begin : g_a_register
    assign operand_a = register_a;
  end

  always_comb begin
    case (op_b_source)
      B_REGISTER : operand_b = rf_b;
      B_PHASOR   : operand_b = {cos_q, sin_q};
      default    : operand_b = {constant_b, 16'd0};
    endcase
  end

  // ---- operand registers ----
  // rd_a_q and rd_b_q feed the real rows, copy_a_q and copy_b_q the
  // imaginary rows. All four are kept, since merging them would double the
  // load on every operand bit.
  logic        rd_clk;
  logic [31:0] rd_a_q;
  logic [31:0] rd_b_q;
  logic [31:0] copy_a_q;
  logic [31:0] copy_b_q;

  clock_gate u_gate_rd (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gclk        (rd_clk)
  );

  (* keep *)
  always_ff @(posedge rd_clk) begin
    rd_a_q <= operand_a;
    rd_b_q <= operand_b;
  end

  (* keep *)
  always_ff @(posedge rd_clk) begin
    copy_a_q <= operand_a;
    copy_b_q <= operand_b;
  end

  // ---- control to M1 ----
  // A subtraction negates both real products of each part in the Booth rows,
  // so AC only adds. Flip 0 and 1 belong to the real part, 2 and 3 to the
  // imaginary part.
  logic       subtract;
  logic       m1_valid_q;
  logic       m1_clear_q;
  logic [3:0] m1_flip_q;
  logic       m1_write_back_q;
  logic [4:0] m1_shift_q;
  logic       m1_wide_q;
  logic       m1_rf_write_q;
  logic [3:0] m1_rf_entry_q;

  assign subtract = (op_acc == ACC_SUBTRACT);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid_q      <= 1'b0;
      m1_clear_q      <= 1'b0;
      m1_flip_q       <= 4'd0;
      m1_write_back_q <= 1'b0;
      m1_shift_q      <= 5'd0;
      m1_wide_q       <= 1'b0;
      m1_rf_write_q   <= 1'b0;
      m1_rf_entry_q   <= 4'd0;
    end else begin
      m1_valid_q      <= op_valid;
      m1_clear_q      <= (op_acc == ACC_CLEAR);
      m1_flip_q[0]    <= subtract;
      m1_flip_q[1]    <= !(op_conj_a ^ op_conj_b) ^ subtract;
      m1_flip_q[2]    <= op_conj_b ^ subtract;
      m1_flip_q[3]    <= op_conj_a ^ subtract;
      m1_write_back_q <= op_write_back;
      m1_shift_q      <= op_shift;
      m1_wide_q       <= op_wide;
      m1_rf_write_q   <= op_rf_write;
      m1_rf_entry_q   <= op_rf_entry;
    end
  end

  // ============================================================================
  // M1, Booth partial products and the first carry-save levels
  // ============================================================================

  // One radix-4 Booth row with its sign bit inverted. Flip negates the digit.
  function automatic logic [16:0] booth_row(input logic [15:0] multiplicand,
                                            input logic [2:0]  triplet,
                                            input logic        flip);
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] row;
    one      = triplet[0] ^ triplet[1];
    two      = (triplet == 3'b011) || (triplet == 3'b100);
    negative = triplet[2] ^ flip;
    if (one) begin
      magnitude = {multiplicand[15], multiplicand};
    end else if (two) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = 17'd0;
    end
    row = magnitude ^ {17{negative}};
    return {~row[16], row[15:0]};
  endfunction

  function automatic logic [2:0] booth_triplet(input logic [15:0] multiplier, input int k);
    logic [16:0] extended;
    extended = {multiplier, 1'b0};
    return extended[2*k +: 3];
  endfunction

  // Seventeen rows whose sum mod 2^33 is x1*y1*(-1)^f1 + x2*y2*(-1)^f2
  function automatic logic [17*33-1:0] product_rows(input logic [15:0] x1,
                                                    input logic [15:0] y1,
                                                    input logic        f1,
                                                    input logic [15:0] x2,
                                                    input logic [15:0] y2,
                                                    input logic        f2);
    logic [17*33-1:0] rows;
    logic [32:0]      row;
    logic [2:0]       triplet;
    logic             negative_1;
    logic             negative_2;
    rows       = '0;
    negative_1 = 1'b0;
    negative_2 = 1'b0;
    for (int k = 0; k < 8; k++) begin
      row                  = '0;
      triplet              = booth_triplet(y1, k);
      row[2*k +: 17]       = booth_row(x1, triplet, f1);
      if (k > 0) begin
        row[2*k-2]         = negative_1;
      end
      negative_1           = triplet[2] ^ f1;
      rows[k*33 +: 33]     = row;

      row                  = '0;
      triplet              = booth_triplet(y2, k);
      row[2*k +: 17]       = booth_row(x2, triplet, f2);
      if (k > 0) begin
        row[2*k-2]         = negative_2;
      end
      negative_2           = triplet[2] ^ f2;
      rows[(k+8)*33 +: 33] = row;
    end
    row                    = ROW_CONSTANT;
    row[14]                = negative_1 ^ negative_2;
    row[15]                = negative_1 & negative_2;
    rows[16*33 +: 33]      = row;
    return rows;
  endfunction

  function automatic logic [65:0] full_add(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
    return {carry, 1'b0, sum};
  endfunction

  // ---- carry-save levels in M1, 17 to 12 to 8 to 6 rows ----
  function automatic logic [6*33-1:0] reduce_early(input logic [17*33-1:0] rows);
    logic [12*33-1:0] level_1;
    logic [8*33-1:0]  level_2;
    logic [6*33-1:0]  level_3;
    for (int g = 0; g < 5; g++) begin
      level_1[g*66 +: 66] = full_add(rows[(3*g)*33 +: 33], rows[(3*g+1)*33 +: 33], rows[(3*g+2)*33 +: 33]);
    end
    level_1[10*33 +: 66] = rows[15*33 +: 66];
    for (int g = 0; g < 4; g++) begin
      level_2[g*66 +: 66] = full_add(level_1[(3*g)*33 +: 33], level_1[(3*g+1)*33 +: 33], level_1[(3*g+2)*33 +: 33]);
    end
    for (int g = 0; g < 2; g++) begin
      level_3[g*66 +: 66] = full_add(level_2[(3*g)*33 +: 33], level_2[(3*g+1)*33 +: 33], level_2[(3*g+2)*33 +: 33]);
    end
    level_3[4*33 +: 66] = level_2[6*33 +: 66];
    return level_3;
  endfunction

  // ---- carry-save levels in M2, 6 to 4 to 3 to 2 rows ----
  function automatic logic [2*33-1:0] reduce_late(input logic [6*33-1:0] rows);
    logic [4*33-1:0] level_4;
    logic [3*33-1:0] level_5;
    logic [2*33-1:0] level_6;
    for (int g = 0; g < 2; g++) begin
      level_4[g*66 +: 66] = full_add(rows[(3*g)*33 +: 33], rows[(3*g+1)*33 +: 33], rows[(3*g+2)*33 +: 33]);
    end
    level_5[0 +: 66]  = full_add(level_4[0 +: 33], level_4[33 +: 33], level_4[66 +: 33]);
    level_5[66 +: 33] = level_4[99 +: 33];
    level_6           = full_add(level_5[0 +: 33], level_5[33 +: 33], level_5[66 +: 33]);
    return level_6;
  endfunction

  // ---- rows ----
  logic [17*33-1:0] re_rows;
  logic [17*33-1:0] im_rows;

  assign re_rows = product_rows(rd_a_q[31:16], rd_b_q[31:16], m1_flip_q[0],
                                rd_a_q[15:0], rd_b_q[15:0], m1_flip_q[1]);
  assign im_rows = product_rows(copy_a_q[31:16], copy_b_q[15:0], m1_flip_q[2],
                                copy_a_q[15:0], copy_b_q[31:16], m1_flip_q[3]);

  logic            m1_clk;
  logic [6*33-1:0] m2_rows_q [2];

  clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (m1_valid_q),
    .test_enable (scan_en),
    .gclk        (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m2_rows_q[0] <= reduce_early(re_rows);
    m2_rows_q[1] <= reduce_early(im_rows);
  end

  // ---- control to M2 ----
  logic       m2_valid_q;
  logic       m2_clear_q;
  logic       m2_write_back_q;
  logic [4:0] m2_shift_q;
  logic       m2_wide_q;
  logic       m2_rf_write_q;
  logic [3:0] m2_rf_entry_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid_q      <= 1'b0;
      m2_clear_q      <= 1'b0;
      m2_write_back_q <= 1'b0;
      m2_shift_q      <= 5'd0;
      m2_wide_q       <= 1'b0;
      m2_rf_write_q   <= 1'b0;
      m2_rf_entry_q   <= 4'd0;
    end else begin
      m2_valid_q      <= m1_valid_q;
      m2_clear_q      <= m1_clear_q;
      m2_write_back_q <= m1_write_back_q;
      m2_shift_q      <= m1_shift_q;
      m2_wide_q       <= m1_wide_q;
      m2_rf_write_q   <= m1_rf_write_q;
      m2_rf_entry_q   <= m1_rf_entry_q;
    end
  end

  // ============================================================================
  // Prefix adders
  // ============================================================================

  // Kogge-Stone carry trees for the M2 products, the AC sums and the WB
  // rounding. Their generate and propagate nets are kept, because area
  // mapping would otherwise fold each tree back into a ripple carry.
  logic [ADD_WIDTH-1:0] add_a   [ADDERS];
  logic [ADD_WIDTH-1:0] add_b   [ADDERS];
  logic [ADD_WIDTH-1:0] add_sum [ADDERS];

  for (genvar n = 0; n < ADDERS; n++) begin : g_adder
    (* keep *) logic [ADD_WIDTH-1:0] carry_generate  [ADD_LEVELS+1];
    (* keep *) logic [ADD_WIDTH-1:0] carry_propagate [ADD_LEVELS];

    assign carry_generate[0]  = add_a[n] & add_b[n];
    assign carry_propagate[0] = add_a[n] ^ add_b[n];

    for (genvar level = 0; level < ADD_LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << level;

      for (genvar b = 0; b < ADD_WIDTH; b++) begin : g_bit
        if (b >= SPAN) begin : g_merge
          assign carry_generate[level+1][b] = carry_generate[level][b]
                                            | (carry_propagate[level][b] & carry_generate[level][b-SPAN]);
          if (level < ADD_LEVELS - 1) begin : g_next
            assign carry_propagate[level+1][b] = carry_propagate[level][b] & carry_propagate[level][b-SPAN];
          end
        end else begin : g_pass
          assign carry_generate[level+1][b] = carry_generate[level][b];
          if (level < ADD_LEVELS - 1) begin : g_next
            assign carry_propagate[level+1][b] = carry_propagate[level][b];
          end
        end
      end
    end

    assign add_sum[n] = carry_propagate[0] ^ {carry_generate[ADD_LEVELS][ADD_WIDTH-2:0], 1'b0};
  end

  // ============================================================================
  // M2, last carry-save levels and carry-propagate add
  // ============================================================================

  logic              m2_clk;
  logic signed [32:0] ac_product_q [2];

  clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m2_valid_q),
    .test_enable (scan_en),
    .gclk        (m2_clk)
  );

  for (genvar part = 0; part < 2; part++) begin : g_m2
    logic [2*33-1:0] rows;

    assign rows                    = reduce_late(m2_rows_q[part]);
    assign add_a[ADD_PRODUCT+part] = {1'b0, rows[0 +: 33]};
    assign add_b[ADD_PRODUCT+part] = {1'b0, rows[33 +: 33]};
  end

  always_ff @(posedge m2_clk) begin
    ac_product_q[0] <= add_sum[ADD_PRODUCT][32:0] ^ PRODUCT_BIAS;
    ac_product_q[1] <= add_sum[ADD_PRODUCT+1][32:0] ^ PRODUCT_BIAS;
  end

  // ---- control to AC ----
  // The clear is kept in several copies, one register each, so that each
  // masks a few accumulator bits.
  logic       ac_valid_q;
  logic       ac_clear_q [2*CLEAR_COPIES];
  logic       ac_write_back_q;
  logic [4:0] ac_shift_q;
  logic       ac_wide_q;
  logic       ac_rf_write_q;
  logic [3:0] ac_rf_entry_q;

  for (genvar c = 0; c < 2 * CLEAR_COPIES; c++) begin : g_clear
    (* keep *)
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        ac_clear_q[c] <= 1'b0;
      end else begin
        ac_clear_q[c] <= m2_clear_q;
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_valid_q      <= 1'b0;
      ac_write_back_q <= 1'b0;
      ac_shift_q      <= 5'd0;
      ac_wide_q       <= 1'b0;
      ac_rf_write_q   <= 1'b0;
      ac_rf_entry_q   <= 4'd0;
    end else begin
      ac_valid_q      <= m2_valid_q;
      ac_write_back_q <= m2_write_back_q;
      ac_shift_q      <= m2_shift_q;
      ac_wide_q       <= m2_wide_q;
      ac_rf_write_q   <= m2_rf_write_q;
      ac_rf_entry_q   <= m2_rf_entry_q;
    end
  end

  // ============================================================================
  // AC, saturating accumulate
  // ============================================================================

  // A sum can leave the 32-bit range only when the accumulator and the
  // product share a sign, and then bit 31 of the sum differs from that sign.
  // The limit follows the accumulator's sign, which is 0 after a clear.
  logic [31:0] acc_q  [2];
  logic [31:0] acc_next [2];
  logic [1:0]  clipped;

  for (genvar part = 0; part < 2; part++) begin : g_ac
    logic [ADD_WIDTH-1:0] keep_mask;
    logic [ADD_WIDTH-1:0] acc_term;
    logic [31:0]          sum;
    logic                 sign;

    for (genvar b = 0; b < ADD_WIDTH; b++) begin : g_mask
      assign keep_mask[b] = !ac_clear_q[part*CLEAR_COPIES + b*CLEAR_COPIES/ADD_WIDTH];
    end

    assign acc_term = {acc_q[part][31], acc_q[part][31], acc_q[part]} & keep_mask;
    assign sign     = acc_term[31];

    assign add_a[ADD_ACCUMULATE+part] = acc_term;
    assign add_b[ADD_ACCUMULATE+part] = {ac_product_q[part][32], ac_product_q[part]};
    assign sum                        = add_sum[ADD_ACCUMULATE+part][31:0];

    assign clipped[part]  = (sign == ac_product_q[part][32]) && (sum[31] != sign);
    assign acc_next[part] = clipped[part] ? {sign, {31{!sign}}} : sum;
  end

  logic ac_clk;

  clock_gate u_gate_ac (
    .clk         (clk),
    .enable      (ac_valid_q),
    .test_enable (scan_en),
    .gclk        (ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    acc_q[0] <= acc_next[0];
    acc_q[1] <= acc_next[1];
  end

  // ---- overflow and control to WB ----
  // The shift is kept in several copies per part, each steering a slice of
  // the shifter, and the width in one copy per part.
  logic [1:0] overflow_part_q;
  logic       wb_valid_q;
  logic [4:0] wb_shift_q [2*SHIFT_COPIES];
  logic       wb_wide_q  [2];
  logic       wb_rf_write_q;
  logic [3:0] wb_rf_entry_q;

  for (genvar c = 0; c < 2 * SHIFT_COPIES; c++) begin : g_shift
    (* keep *)
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_shift_q[c] <= 5'd0;
      end else begin
        wb_shift_q[c] <= ac_shift_q;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_wide
    (* keep *)
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_wide_q[c] <= 1'b0;
      end else begin
        wb_wide_q[c] <= ac_wide_q;
      end
    end
  end

  assign overflow_q = overflow_part_q != 2'b00;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_part_q <= 2'b00;
      wb_valid_q    <= 1'b0;
      wb_rf_write_q <= 1'b0;
      wb_rf_entry_q <= 4'd0;
    end else begin
      overflow_part_q <= {2{ac_valid_q}} & clipped;
      wb_valid_q    <= ac_valid_q && ac_write_back_q;
      wb_rf_write_q <= ac_valid_q && ac_write_back_q && ac_rf_write_q;
      wb_rf_entry_q <= ac_rf_entry_q;
    end
  end

  // ============================================================================
  // WB, round half up and saturate
  // ============================================================================

  // (a + 2^(s-1)) >> s is (a >> s) plus bit s-1 of a. One shift of a with a
  // zero appended gives both, and the 16-bit limits are tested on the shifted
  // value beside the increment.
  logic [31:0] rounded_part [2];

  for (genvar part = 0; part < 2; part++) begin : g_wb
    logic        [33:0] shift_stage [6];
    logic        [33:0] shifted;
    logic        [32:0] whole;
    logic               half_bit;
    logic        [32:0] rounded;
    logic               above;
    logic               below;

    // arithmetic shift right, by 1, 2, 4, 8 and 16 in turn
    assign shift_stage[0] = {acc_q[part][31], acc_q[part], 1'b0};

    for (genvar level = 0; level < 5; level++) begin : g_shift_level
      for (genvar b = 0; b < 34; b++) begin : g_bit
        localparam int SOURCE = (b + (1 << level) < 34) ? b + (1 << level) : 33;
        localparam int COPY   = part * SHIFT_COPIES + b * SHIFT_COPIES / 34;

        assign shift_stage[level+1][b] = wb_shift_q[COPY][level] ? shift_stage[level][SOURCE]
                                                                 : shift_stage[level][b];
      end
    end

    assign shifted  = shift_stage[5];
    assign whole    = shifted[33:1];
    assign half_bit = shifted[0];

    assign add_a[ADD_ROUND+part] = {whole[32], whole};
    assign add_b[ADD_ROUND+part] = {{(ADD_WIDTH-1){1'b0}}, half_bit};
    assign rounded               = add_sum[ADD_ROUND+part][32:0];

    assign above = !whole[32] && ((whole[31:15] != 17'h00000)
                                  || (half_bit && (whole[14:0] == 15'h7FFF)));
    assign below = whole[32] && (whole[31:15] != 17'h1FFFF)
                             && !(half_bit && (whole[31:15] == 17'h1FFFE) && (whole[14:0] == 15'h7FFF));

    always_comb begin
      if (wb_wide_q[part]) begin
        rounded_part[part] = rounded[31:0];
      end else if (above) begin
        rounded_part[part] = 32'h0000_7FFF;
      end else if (below) begin
        rounded_part[part] = 32'hFFFF_8000;
      end else begin
        rounded_part[part] = {{16{rounded[15]}}, rounded[15:0]};
      end
    end
  end

  logic wb_clk;

  clock_gate u_gate_wb (
    .clk         (clk),
    .enable      (wb_valid_q),
    .test_enable (scan_en),
    .gclk        (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_q <= {rounded_part[0], rounded_part[1]};
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_write_q <= 1'b0;
      wb_entry_q <= 4'd0;
    end else begin
      wb_write_q <= wb_rf_write_q;
      wb_entry_q <= wb_rf_entry_q;
    end
  end

  // The write select starts the register file's longest path, so it stays
  // on the free clock to keep the gate's delay out of its launch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pick_q <= '0;
    end else begin
      wb_pick_q <= wb_rf_write_q ? (RF_ENTRIES'(1) << wb_rf_entry_q) : '0;
    end
  end

endmodule
