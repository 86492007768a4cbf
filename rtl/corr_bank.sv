// ============================================================================
// corr_bank.sv : FM discriminator, eight-offset correlator and strobe fire
// ============================================================================

module corr_bank
  import weevil_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t            cfg,
  input  iq_sample_t         sample,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               start,
  output logic               fire,
  output logic               done,
  output corr_status_t       status,
  output logic               disc_valid,
  output logic signed [24:0] disc,
  output logic [2:0]         disc_offset,
  output logic [6:0]         disc_bit,
  output logic               disc_ref,
  output logic               arm
);

  localparam int GROUPS     = 8;
  localparam int GROUP_BITS = SEQ_BITS / GROUPS;

  // ---- configuration ----------------------------------------------------------------------
  logic [6:0]          seq_len_m1_q;
  logic [7:0]          threshold_q;
  logic [7:0]          threshold_low_q;
  logic [SEQ_BITS-2:0] tap_mask_q;

  // ---- unit gate ----------------------------------------------------------------------------
  logic [1:0]          wake_q;
  logic                unit_enable;
  logic                unit_clk;

  // ---- input stage -----------------------------------------------------------------------
  logic               in_candidate_q;
  logic               in_sync_q;
  logic signed [11:0] in_i_q;
  logic signed [11:0] in_q_q;

  // ---- arming and sample numbering ------------------------------------------------------
  logic               arm_number_q;
  logic               arm_stages_q;
  logic               arm_ref_q;
  logic               collecting_q;
  logic               armed_q;
  logic [9:0]         count_q;
  logic [9:0]         number;
  logic               accept;
  logic               last_sample;
  logic signed [11:0] previous_i_q;
  logic signed [11:0] previous_q_q;
  logic signed [12:0] previous_difference_q;

  // ---- stage 1: discriminator rows ----------------------------------------------------------
  logic               s1_valid_q;
  logic               s1_first_q;
  logic [2:0]         s1_offset_q;
  logic [6:0]         s1_bit_q;
  logic               s1_last_q;
  logic               s1_close_q;
  logic [15:0]        ref_group_q;
  logic               ref_wrap_q;
  logic [7:0]         ref_byte;
  logic [7:0]         s1_ref_byte_q;
  logic [24:0]        row [13];
  logic [24:0]        tree_sum [11];
  logic [24:0]        tree_carry [11];
  logic [24:0]        s1_sum_q;
  logic [24:0]        s1_carry_q;

  // ---- stage 2: discriminator and tap counts ------------------------------------------------
  logic [24:0]                   generate_level [6];
  logic [24:0]                   propagate_level [6];
  (* keep *)
  logic [24:0]                   disc_kept [2];
  logic signed [24:0]            difference;
  logic                          s2_last_q;
  logic                          s2_close_q;
  logic [OFFSETS*(SEQ_BITS-1):0] history;
  logic [GROUPS-1:0]             moving;
  logic [SEQ_BITS-1:0]           agree;
  logic [4:0]                    group_count [GROUPS];
  logic [4:0]                    s2_count_q [GROUPS];

  // ---- stage 3: new bit and tap sum --------------------------------------------------------------
  logic                          shift;
  logic                          disc_positive;
  logic                          agree_new;
  logic                          s3_valid_q;
  logic [2:0]                    s3_offset_q;
  logic                          s3_close_q;
  logic                          s3_match_q;
  logic [7:0]                    tap_sum;
  logic [7:0]                    s3_sum_q;

  // ---- stage 4: score, crossing and status -----------------------------------------------------
  logic [7:0]                    score;
  logic                          crossing;
  logic                          crossed_q;
  logic                          no_cross_q;
  logic [2:0]                    cross_offset_q;
  logic [7:0]                    score_q [OFFSETS];

  // ---- configuration copies ------------------------------------------------------------
  // The copies follow the configuration a cycle late. Each tap has its own
  // mask register, which it meets beside the bank, because a shared decode
  // reached every bank through a long buffer tree. For a new bit that agrees
  // the crossing compares with THRESHOLD - 1, floored at 0. The configuration
  // only moves at the edge that raises START, so the copies load in the START
  // cycle alone.
  logic config_clk;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_len_m1_q    <= '0;
      threshold_q     <= '0;
      threshold_low_q <= '0;
      tap_mask_q      <= '0;
    end else begin
      seq_len_m1_q    <= cfg.seq_len_m1;
      threshold_q     <= cfg.threshold;
      threshold_low_q <= (cfg.threshold == 8'd0) ? 8'd0 : (cfg.threshold - 8'd1);
      for (int tap = 1; tap < SEQ_BITS; tap++) begin
        tap_mask_q[tap-1] <= (7'(tap) <= cfg.seq_len_m1);
      end
    end
  end

  // ---- input stage -------------------------------------------------------------------------
  // The sample is registered again beside the discriminator, so that the wire
  // from the pin registers has a cycle of its own. The tap counts move into
  // the stage that forms d, which keeps the timestamp latency. Arming is
  // decoded here from the incoming sync, in three copies: for the numbering,
  // for the REF select and for clearing the later stages; keep stops
  // synthesis from merging them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_candidate_q <= 1'b0;
      in_sync_q      <= 1'b0;
      in_i_q         <= '0;
      in_q_q         <= '0;
    end else begin
      in_candidate_q <= sample.valid && !sample.tone;
      in_sync_q      <= sample.sync;
      in_i_q         <= sample.i;
      in_q_q         <= sample.q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_number_q <= 1'b0;
    end else begin
      arm_number_q <= sample.sync && !in_sync_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_stages_q <= 1'b0;
    end else begin
      arm_stages_q <= sample.sync && !in_sync_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_ref_q <= 1'b0;
    end else begin
      arm_ref_q <= sample.sync && !in_sync_q;
    end
  end

  // ---- unit gate ------------------------------------------------------------------------------
  // The stage controls and counts follow the sequence length and tap mask on
  // the two edges after START or a reset, so the gate stays open for those.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_q <= 2'b11;
    end else begin
      wake_q <= {wake_q[0], start};
    end
  end

  assign unit_enable = arm_stages_q || collecting_q || s1_valid_q || disc_valid || moving[0]
                    || s3_valid_q || done || (|wake_q);

  clock_gate u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // ---- arming ----------------------------------------------------------------------------
  // A sample in the arming cycle is already sample 0 of the new window. The
  // previous sample is taken from every sample that is not a tone: outside a
  // window it is never used, since sample 0 forces d to 0.
  assign accept      = in_candidate_q && (arm_number_q || collecting_q);
  assign number      = arm_number_q ? 10'd0 : count_q;
  assign last_sample = accept && !arm_number_q && (count_q[9:3] == seq_len_m1_q) && (count_q[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= arm_stages_q;
    end
  end

  // The window gate opens on arm_ref_q, which equals arm_number_q in every
  // functional cycle, so the count keeps arm_number_q as its data select.
  logic window_clk;

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (arm_ref_q || (in_candidate_q && collecting_q)),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting_q <= 1'b0;
      count_q      <= '0;
    end else if (arm_number_q) begin
      collecting_q <= 1'b1;
      count_q      <= 10'(accept);
    end else begin
      collecting_q <= !last_sample;
      count_q      <= count_q + 10'd1;
    end
  end

  logic previous_clk;

  clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (in_candidate_q),
    .test_enable (scan_en),
    .gclk        (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i_q          <= '0;
      previous_q_q          <= '0;
      previous_difference_q <= '0;
    end else begin
      previous_i_q          <= in_i_q;
      previous_q_q          <= in_q_q;
      previous_difference_q <= 13'(in_i_q) - 13'(in_q_q);
    end
  end

  // ---- stage 1: discriminator rows ------------------------------------------------------------
  // Sample 0 has no previous sample: its rows are taken from whatever the
  // previous registers hold and its d is forced to 0 in stage 2, which keeps
  // the arming logic out of the rows.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q  <= 1'b0;
      s1_first_q  <= 1'b0;
      s1_offset_q <= '0;
      s1_bit_q    <= '0;
      s1_last_q   <= 1'b0;
      s1_close_q  <= 1'b0;
    end else begin
      s1_valid_q  <= accept;
      s1_first_q  <= (number == 10'd0);
      s1_offset_q <= number[2:0];
      s1_bit_q    <= number[9:3];
      s1_last_q   <= (number[9:3] == seq_len_m1_q);
      s1_close_q  <= last_sample;
    end
  end

  // REF[j] is taken in two steps, the byte here and the bit in stage 2, so
  // that neither step carries the whole 128-way select. The byte select is a
  // one-hot copy of count_q[9:6] that moves on when the count leaves a
  // multiple of 64 minus one, which ref_wrap_q marks.
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_group_q <= 16'd1;
      ref_wrap_q  <= 1'b0;
    end else if (arm_ref_q) begin
      ref_group_q <= 16'd1;
      ref_wrap_q  <= 1'b0;
    end else begin
      if (ref_wrap_q) begin
        ref_group_q <= {ref_group_q[14:0], ref_group_q[15]};
      end
      ref_wrap_q <= (count_q[5:0] == 6'h3E);
    end
  end

  always_comb begin
    ref_byte = '0;
    for (int group = 0; group < 16; group++) begin
      ref_byte = ref_byte | ({8{ref_group_q[group]}} & cfg.ref_bits[8*group +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    s1_ref_byte_q <= arm_ref_q ? cfg.ref_bits[7:0] : ref_byte;
  end

  // With P = I[n-1] and Q = Q[n-1], d = I[n-1] Q[n] - Q[n-1] I[n] is the sum
  // over the bits j of the new sample of 2^j (P q_j - Q i_j), negated for the
  // sign bit j = 11. A row picks 0, P, -Q or P - Q by the bit pair, from
  // registers, with each negation as the inverted value and a one in a
  // thirteenth row. A carry-save tree takes the rows to two vectors.
  function automatic logic [49:0] carry_save(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [24:0] majority;
    majority   = (a & b) | (a & c) | (b & c);
    carry_save = {majority[23:0], 1'b0, a ^ b ^ c};
  endfunction

  always_comb begin
    row[12] = '0;
    for (int j = 0; j < 11; j++) begin
      unique case ({in_q_q[j], in_i_q[j]})
        2'b00:   row[j] = '0;
        2'b10:   row[j] = 25'(previous_i_q) << j;
        2'b01:   row[j] = ~(25'(previous_q_q)) << j;
        default: row[j] = 25'(previous_difference_q) << j;
      endcase
      row[12][j] = !in_q_q[j] && in_i_q[j];
    end
    unique case ({in_q_q[11], in_i_q[11]})
      2'b00:   row[11] = '0;
      2'b10:   row[11] = ~(25'(previous_i_q)) << 11;
      2'b01:   row[11] = 25'(previous_q_q) << 11;
      default: row[11] = ~(25'(previous_difference_q)) << 11;
    endcase
    row[12][11] = in_q_q[11];
  end

  // ---- carry-save tree: 13 rows, 9, 6, 4, 3, 2 ----
  for (genvar index = 0; index < 4; index++) begin : gen_tree_first
    assign {tree_carry[index], tree_sum[index]} = carry_save(row[3*index], row[3*index + 1], row[3*index + 2]);
  end

  assign {tree_carry[4], tree_sum[4]}   = carry_save(tree_sum[0], tree_carry[0], tree_sum[1]);
  assign {tree_carry[5], tree_sum[5]}   = carry_save(tree_carry[1], tree_sum[2], tree_carry[2]);
  assign {tree_carry[6], tree_sum[6]}   = carry_save(tree_sum[3], tree_carry[3], row[12]);
  assign {tree_carry[7], tree_sum[7]}   = carry_save(tree_sum[4], tree_carry[4], tree_sum[5]);
  assign {tree_carry[8], tree_sum[8]}   = carry_save(tree_carry[5], tree_sum[6], tree_carry[6]);
  assign {tree_carry[9], tree_sum[9]}   = carry_save(tree_sum[7], tree_carry[7], tree_sum[8]);
  assign {tree_carry[10], tree_sum[10]} = carry_save(tree_sum[9], tree_carry[9], tree_carry[8]);

  always_ff @(posedge clk) begin
    s1_sum_q   <= tree_sum[10];
    s1_carry_q <= tree_carry[10];
  end

  // ---- stage 2: discriminator ----------------------------------------------------------------
  // The two vectors meet in a Kogge-Stone adder. Keep holds the generate
  // signals of levels 2 and 4, so that area mapping cannot fold the adder into
  // a ripple chain.
  assign propagate_level[0] = s1_sum_q ^ s1_carry_q;
  assign generate_level[0]  = s1_sum_q & s1_carry_q;
  assign disc_kept[0]       = generate_level[2];
  assign disc_kept[1]       = generate_level[4];

  for (genvar level = 0; level < 5; level++) begin : gen_level
    for (genvar bit_index = 0; bit_index < 25; bit_index++) begin : gen_bit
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

  assign difference = s1_first_q ? 25'sd0 : (propagate_level[0] ^ {generate_level[5][23:0], 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_valid  <= 1'b0;
      disc        <= '0;
      disc_offset <= '0;
      disc_bit    <= '0;
      disc_ref    <= 1'b0;
    end else begin
      disc_valid  <= s1_valid_q && !arm_stages_q;
      disc        <= difference;
      disc_offset <= s1_offset_q;
      disc_bit    <= s1_bit_q;
      disc_ref    <= s1_ref_byte_q[s1_bit_q[2:0]];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_last_q  <= 1'b0;
      s2_close_q <= 1'b0;
    end else begin
      s2_last_q  <= s1_last_q;
      s2_close_q <= s1_close_q;
    end
  end

  // ---- sequence banks --------------------------------------------------------------------------
  // Each correlator sample n shifts its agreement with REF[j] into a delay line
  // of eight gated 127-bit banks with a common enable, so that history[i] holds
  // sample n-i. When offset o completes at sample n, its bits 0 to L-2 were
  // samples n-8k for k = 1 to L-1 and sit at the fixed taps 8k: the score needs
  // no bank select and no write decode. Taps beyond L-1 hold older samples and
  // are masked, so the banks need neither reset nor clear.

  // The bit b = (d > 0) is taken from the registered d, which keeps the
  // compare out of the discriminator's sum.
  assign shift         = disc_valid && !arm_stages_q;
  assign disc_positive = !disc[24] && (disc[23:0] != '0);
  assign agree_new     = (disc_positive == disc_ref);

  assign history[0] = agree_new;

  for (genvar bank = 0; bank < OFFSETS; bank++) begin : gen_bank
    logic                bank_clk;
    logic [SEQ_BITS-2:0] bank_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= history[(SEQ_BITS-1)*bank +: SEQ_BITS-1];
    end

    assign history[(SEQ_BITS-1)*bank + 1 +: SEQ_BITS-1] = bank_q;
  end

  // ---- stage 2: tap counts -------------------------------------------------------------------
  // Sample n counts its taps in stage 2, while d is formed. The bits it needs
  // sit at taps 8k in the cycle it shifts in, but at 8k - 1 while sample n-1
  // shifts in. Each group of taps has its own copy of that shift, set a cycle
  // ahead; keep stops synthesis from merging the copies.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_moving
    logic moving_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        moving_q <= 1'b0;
      end else begin
        moving_q <= s1_valid_q && !arm_stages_q && !(sample.sync && !in_sync_q);
      end
    end

    assign moving[group] = moving_q;
  end

  for (genvar tap = 1; tap < SEQ_BITS; tap++) begin : gen_agree
    assign agree[tap-1] = tap_mask_q[tap-1] && (moving[(tap-1)/GROUP_BITS] ? history[8*tap-1] : history[8*tap]);
  end

  assign agree[SEQ_BITS-1] = 1'b0;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];

    for (genvar index = 0; index < 8; index++) begin : gen_pair
      assign pair[index] = {1'b0, agree[GROUP_BITS*group + 2*index]} + {1'b0, agree[GROUP_BITS*group + 2*index + 1]};
    end

    for (genvar index = 0; index < 4; index++) begin : gen_quad
      assign quad[index] = {1'b0, pair[2*index]} + {1'b0, pair[2*index + 1]};
    end

    for (genvar index = 0; index < 2; index++) begin : gen_octet
      assign octet[index] = {1'b0, quad[2*index]} + {1'b0, quad[2*index + 1]};
    end

    assign group_count[group] = {1'b0, octet[0]} + {1'b0, octet[1]};
  end

  always_ff @(posedge unit_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      s2_count_q[group] <= group_count[group];
    end
  end

  // ---- stage 3: new bit and tap sum ------------------------------------------------------------
  // The completing bit L-1 enters the line in this cycle and is counted on its
  // own.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid_q  <= 1'b0;
      s3_offset_q <= '0;
      s3_close_q  <= 1'b0;
    end else begin
      s3_valid_q  <= disc_valid && s2_last_q && !arm_stages_q;
      s3_offset_q <= disc_offset;
      s3_close_q  <= s2_close_q;
    end
  end

  // The new bit follows d, which moves with every sample, so it stays on the
  // free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_match_q <= 1'b0;
    end else begin
      s3_match_q <= agree_new;
    end
  end

  always_comb begin
    logic [5:0] half_sum [4];
    logic [6:0] quarter_sum [2];
    for (int index = 0; index < 4; index++) begin
      half_sum[index] = {1'b0, s2_count_q[2*index]} + {1'b0, s2_count_q[2*index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      quarter_sum[index] = {1'b0, half_sum[2*index]} + {1'b0, half_sum[2*index + 1]};
    end
    tap_sum = {1'b0, quarter_sum[0]} + {1'b0, quarter_sum[1]};
  end

  always_ff @(posedge clk) begin
    s3_sum_q <= tap_sum;
  end

  // ---- stage 4: score, crossing, window close and status ---------------------------------------
  // The new bit is added to the stored score only; the crossing compares the
  // tap sum alone against the threshold it needs.
  assign score    = s3_sum_q + 8'(s3_match_q);
  assign crossing = s3_valid_q && !arm_stages_q && !crossed_q
                 && (s3_sum_q >= (s3_match_q ? threshold_low_q : threshold_q));

  logic status_clk;

  clock_gate u_gate_status (
    .clk         (unit_clk),
    .enable      (arm_stages_q || s3_valid_q || done),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      fire           <= 1'b0;
      done           <= 1'b0;
      armed_q        <= 1'b0;
      crossed_q      <= 1'b0;
      no_cross_q     <= 1'b0;
      cross_offset_q <= '0;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        score_q[offset] <= '0;
      end
    end else if (arm_stages_q) begin
      fire           <= 1'b0;
      done           <= 1'b0;
      armed_q        <= 1'b1;
      crossed_q      <= 1'b0;
      no_cross_q     <= 1'b0;
      cross_offset_q <= '0;
      for (int offset = 0; offset < OFFSETS; offset++) begin
        score_q[offset] <= '0;
      end
    end else begin
      fire <= crossing;
      done <= crossing || (s3_valid_q && s3_close_q);
      if (crossing) begin
        crossed_q      <= 1'b1;
        cross_offset_q <= s3_offset_q;
      end
      if (s3_valid_q) begin
        score_q[s3_offset_q] <= score;
      end
      if (s3_valid_q && s3_close_q) begin
        armed_q    <= 1'b0;
        no_cross_q <= !crossed_q && !crossing;
      end
    end
  end

  assign status.armed        = armed_q;
  assign status.crossed      = crossed_q;
  assign status.no_cross     = no_cross_q;
  assign status.cross_offset = cross_offset_q;
  assign status.attack       = '0;

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : gen_score
    assign status.scores[8*offset +: 8] = score_q[offset];
  end

endmodule
