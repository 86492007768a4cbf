// ============================================================================
// sequencer.sv : path schedule, lane instructions and core registers
// ============================================================================

module sequencer
  import weevil_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_schedule_n,
  input  logic                          rst_lane_line_n,
  input  logic                          rst_store_line_n,
  input  logic                          rst_registers_n,
  input  logic                          bridge_clear,
  input  logic                          scan_en,

  // ---- configuration and procedure ----
  input  config_t                       cfg_live,
  output config_t                       cfg,
  output logic                          start,
  output logic                          busy,
  input  logic                          stored_valid,
  input  logic [1:0]                    stored_path,
  input  logic [6:0]                    stored_step,
  input  logic                          short_tone,
  input  logic                          tone_drop,
  output logic [6:0]                    chan_rstep,
  input  logic [6:0]                    chan_rchan,
  input  logic [PATHS*24-1:0]           drift_inc,
  input  logic                          corr_done,
  input  corr_status_t                  corr_status,

  // ---- core registers over the bridge ----
  input  logic                          bus_req_valid,
  input  bus_request_t                  bus_req,
  output logic                          bus_resp_valid,
  output bus_response_t                 bus_resp,
  output logic                          irq_q,

  // ---- load command, one cycle before the SRAM request ----
  output logic                          load_valid,
  output logic [1:0]                    load_mem,
  output logic                          load_read,
  output logic [7:0]                    load_addr,
  output logic                          load_half,
  output logic [3:0]                    load_entry,
  output logic                          load_zero,

  // ---- lane instructions at RD ----
  output logic [LANES-1:0]              op_valid,
  output logic [LANES*2-1:0]            op_acc,
  output logic [LANES-1:0]              op_conj_b,
  output logic [LANES-1:0]              op_a_bypass,
  output logic [LANES*4-1:0]            op_a_index,
  output logic [LANES*2-1:0]            op_b_source,
  output logic [LANES*4-1:0]            op_b_index,
  output logic [LANES-1:0]              op_write_back,
  output logic [LANES*5-1:0]            op_shift,
  output logic [LANES-1:0]              op_wide,
  output logic [LANES-1:0]              op_rf_write,
  output logic [LANES*4-1:0]            op_rf_entry,
  output logic [LANES-1:0]              double_ahead,
  output logic [LANES-1:0]              op_busy,
  output logic [9:0]                    phase,
  output logic [2:0]                    phase_moved,

  // ---- register-file reads, a cycle before RD ----
  output logic [2*LANES-1:0]            read_valid,
  output logic [2*LANES*4-1:0]          read_entry,

  // ---- store command, in the cycle the store port register loads ----
  output logic                          store_valid,
  output logic [RF_ENTRIES+LANES-1:0]   store_pick,
  output logic [1:0]                    store_mem,
  output logic [7:0]                    store_addr,
  output logic [1:0]                    store_half,
  output logic                          store_copy,

  // ---- status from the datapath ----
  input  logic [LANES-1:0]              lane_overflow,
  input  logic                          rf_conflict,
  input  logic [1:0]                    held_stream,
  input  logic [1:0]                    held_fw,
  input  logic                          stream_begin,
  input  logic                          stream_next_half,
  output logic [1:0]                    hold_set_stream,
  output logic [1:0]                    hold_set_fw,
  output logic [1:0]                    release_fw
);

  // ============================================================================
  // Local codes and types
  // ============================================================================

  function automatic logic [6:0] reverse7(input logic [6:0] value);
    logic [6:0] result;
    for (int b = 0; b < 7; b++) begin
      result[b] = value[6-b];
    end
    return result;
  endfunction

  localparam logic [1:0] ACC_CLEAR    = 2'd0;
  localparam logic [1:0] ACC_ADD      = 2'd1;
  localparam logic [1:0] ACC_SUBTRACT = 2'd2;

  localparam logic [1:0] B_REGISTER = 2'd0;
  localparam logic [1:0] B_PHASOR   = 2'd2;
  localparam logic [1:0] B_CONSTANT = 2'd3;

  localparam logic [3:0] CONST_16384 = 4'd0;
  localparam logic [3:0] CONST_12288 = 4'd1;
  localparam logic [3:0] CONST_8192  = 4'd2;
  localparam logic [3:0] CONST_4096  = 4'd3;

  localparam logic [1:0] LOAD_TONE_A = 2'd0;
  localparam logic [1:0] LOAD_TONE_B = 2'd1;
  localparam logic [1:0] LOAD_PING   = 2'd2;
  localparam logic [1:0] LOAD_PONG   = 2'd3;

  localparam logic [1:0] STORE_PING = 2'd0;
  localparam logic [1:0] STORE_PONG = 2'd1;
  localparam logic [1:0] STORE_COV  = 2'd2;
  localparam logic [1:0] STORE_MAG  = 2'd3;

  localparam logic [1:0] SOURCE_ENTRY = 2'd0;
  localparam logic [1:0] SOURCE_LANE  = 2'd1;

  localparam logic [1:0] HALF_LOW  = 2'b01;
  localparam logic [1:0] HALF_HIGH = 2'b10;
  localparam logic [1:0] HALF_BOTH = 2'b11;

  // Gap bins and their neighbours in bit-reversed frame 0
  localparam logic [6:0] WORD_20 = reverse7(7'd20);
  localparam logic [6:0] WORD_21 = reverse7(7'd21);
  localparam logic [6:0] WORD_22 = reverse7(7'd22);
  localparam logic [6:0] WORD_23 = reverse7(7'd23);
  localparam logic [6:0] WORD_24 = reverse7(7'd24);

  // Slots of each phase. A store reaches its SRAM 13 slots after issue and a
  // load reads 2 slots after issue, so a phase that reads what the previous
  // one wrote starts 12 slots after the last store, and loads and stores
  // never meet on one IFFT buffer.
  localparam int COMBINE_SLOTS = 180;
  localparam int STEPS_END     = 150;
  localparam int GAP_START     = 161;
  localparam int STAGE_SLOTS   = 140;
  localparam int MAG_SLOTS     = 128;
  localparam int STREAM_SLOTS  = 76;
  localparam int DRAIN_SLOTS   = 16;

  // Delays from the instruction register to each consumer. The lanes read at
  // RD once the slot's load has reached the register file, the phasor table
  // takes its phase three cycles earlier for its three register stages, and
  // the store port loads when the slot's result is in wb_q.
  localparam int LANE_DELAY  = 5;
  localparam int PHASE_DELAY = 2;
  localparam int STORE_DELAY = 10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_COMBINE,
    STATE_IFFT,
    STATE_HELD,
    STATE_MAG,
    STATE_COV,
    STATE_DRAIN
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] mem;
    logic       read;
    logic [7:0] addr;
    logic       half;
    logic [3:0] entry;
    logic       zero;
  } load_op_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] acc;
    logic       conj_b;
    logic       a_bypass;
    logic       double_a;
    logic [3:0] a_index;
    logic [1:0] b_source;
    logic [3:0] b_index;
    logic       write_back;
    logic [4:0] shift;
    logic       wide;
    logic       rf_write;
    logic [3:0] rf_entry;
  } lane_op_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] source;
    logic [3:0] select;
    logic [1:0] mem;
    logic [7:0] addr;
    logic [1:0] half;
    logic       copy;
  } store_op_t;

  // ============================================================================
  // Index helpers
  // ============================================================================

  // Complex index of butterfly q, with the upper flag inserted at bit stage
  function automatic logic [6:0] butterfly_index(input logic [5:0] q,
                                                 input logic [2:0] stage,
                                                 input logic       upper);
    logic [6:0] low;
    logic [6:0] high;
    logic [6:0] index;
    low  = {1'b0, q};
    high = {q, 1'b0};
    for (int b = 0; b < 7; b++) begin
      if (b < int'(stage)) begin
        index[b] = low[b];
      end else if (b == int'(stage)) begin
        index[b] = upper;
      end else begin
        index[b] = high[b];
      end
    end
    return index;
  endfunction

  function automatic logic [9:0] twiddle(input logic [5:0] q, input logic [2:0] stage);
    logic [5:0] mask;
    mask = 6'(7'(1) << stage) - 6'd1;
    return 10'({4'd0, q & mask} << (4'd9 - 4'(stage)));
  endfunction

  // Offset of covariance row m in entry order, 17m - m^2
  function automatic logic [6:0] row_offset(input logic [2:0] m);
    case (m)
      3'd0    : return 7'd0;
      3'd1    : return 7'd16;
      3'd2    : return 7'd30;
      3'd3    : return 7'd42;
      3'd4    : return 7'd52;
      3'd5    : return 7'd60;
      3'd6    : return 7'd66;
      default : return 7'd70;
    endcase
  endfunction

  // Covariance copy word n sits in ping frame 1
  function automatic load_op_t copy_load(input logic [6:0] n, input logic [3:0] entry, input logic zero);
    load_op_t op;
    op.valid = 1'b1;
    op.mem   = LOAD_PING;
    op.read  = 1'b1;
    op.addr  = 8'd64 + {2'd0, n[6:1]};
    op.half  = n[0];
    op.entry = entry;
    op.zero  = zero;
    return op;
  endfunction

  // ============================================================================
  // State
  // ============================================================================

  state_t      state_q;
  state_t      state_copy_q;
  logic [8:0]  slot_q;
  logic [2:0]  stage_q;
  logic [2:0]  pass_q;
  logic [2:0]  chain_step_q;
  logic [3:0]  chain_slot_q;
  logic [1:0]  path;
  logic [1:0]  order_q;
  logic [1:0]  queue_q [4];
  logic [3:0]  queued_q;
  logic [1:0]  queue_count_q;
  logic        busy_q;
  logic [3:0]  tone_done_q;
  logic [23:0] phi_q;
  logic [23:0] increment_q;
  logic [74:0] written_q;

  logic        half;
  logic        start_request;
  logic        path_start;
  logic        path_done;
  logic        last_path;

  // next state of the schedule counters
  state_t      state_next;
  logic [8:0]  slot_next;
  logic [2:0]  stage_next;
  logic [2:0]  pass_next;
  logic [2:0]  chain_step_next;
  logic [3:0]  chain_slot_next;

  // ---- slot decode, registered from the next state ----
  // The generator below reads ranges, butterfly indices, twiddles and
  // stream weights from these registers instead of decoding slot_q.
  logic        last_slot_q;
  logic        tone_slot_q;
  logic        lane1_slot_q;
  logic        gap_slot_q;
  logic [2:0]  gap_index_q;
  logic        mark_ahead_q;
  logic        phi_step_q;
  logic        butterfly_slot_q;
  logic        butterfly_late_q;
  logic [6:0]  butterfly_load_q;
  logic [6:0]  butterfly_low_q;
  logic [6:0]  butterfly_high_previous_q;
  logic [9:0]  twiddle_q;
  logic [9:0]  twiddle_previous_q;
  logic        stream_slot_q;
  logic        stream_load_q;
  logic        stream_store_q;
  logic [1:0]  stream_issue_q;
  logic [1:0]  stream_double_q;
  logic [1:0]  stream_clear_q;
  logic        stream_last_q;

  // The n-th path processed takes result half n[0]
  assign path      = queue_q[order_q];
  assign half      = order_q[0];
  assign last_path = (order_q == cfg.npaths_m1);

  // ---- schedule clock ----
  // Between paths the generator issues idle ops and the delay lines hold
  // them, so the lines, marks and selects need no clock while idle.
  logic schedule_clk;

  clock_gate u_gate_schedule (
    .clk         (clk),
    .enable      (state_copy_q != STATE_IDLE),
    .test_enable (scan_en),
    .gclk        (schedule_clk)
  );

  // ============================================================================
  // Instruction generator
  // ============================================================================

  load_op_t   next_load;
  lane_op_t   next_lane [2];
  store_op_t  next_store;
  store_op_t  late_store;
  store_op_t  late_store_q;
  logic [9:0] next_phase;

  // ---- combine fields ----
  logic [7:0]  combine_u;
  logic [6:0]  combine_step;

  assign combine_u    = slot_q[8:1];
  assign combine_step = 7'(combine_u - 8'd3);

  // ---- channel of the step, read ahead ----
  // Slot s uses the channel of step (s >> 1) - 3. The table is read with the
  // step of slot s + 2, the channel is registered, and its decode is
  // registered again, so each is ready in its slot without a table read in
  // front of it.
  logic [8:0]  read_slot;
  logic [6:0]  chan_rstep_q;
  logic [6:0]  chan_q;
  logic        chan_valid_q;
  logic [6:0]  chan_bin_q;
  logic [6:0]  chan_bin_reversed_q;
  logic [74:0] mark_bins_q;

  assign read_slot  = slot_q + 9'd3;
  assign chan_rstep = chan_rstep_q;

  always_ff @(posedge clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      chan_rstep_q        <= 7'd0;
      chan_q              <= 7'd0;
      chan_valid_q        <= 1'b0;
      chan_bin_q          <= 7'd0;
      chan_bin_reversed_q <= 7'd0;
    end else begin
      chan_rstep_q        <= 7'(read_slot[8:1] - 8'd3);
      chan_q              <= chan_rchan;
      chan_valid_q        <= ((chan_q >= 7'd2) && (chan_q <= 7'd22)) || ((chan_q >= 7'd26) && (chan_q <= 7'd76));
      chan_bin_q          <= chan_q - 7'd2;
      chan_bin_reversed_q <= reverse7(chan_q - 7'd2);
    end
  end

  // ---- bin marks, on the schedule clock ----
  always_ff @(posedge schedule_clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      mark_bins_q <= '0;
    end else begin
      for (int b = 0; b < 75; b++) begin
        mark_bins_q[b] <= mark_ahead_q && ((b <= 20) || (b >= 24)) && (chan_q == 7'(b + 2));
      end
    end
  end

  // ---- written bins, for the zero loads ----
  // The gap bins count as written. The last step marks its bin in slot 148,
  // before the first zero load in slot 161.
  logic [127:0] written_bins;
  logic [127:0] written_reversed;

  assign written_bins = {53'd0, written_q | (75'd7 << 21)};

  for (genvar k = 0; k < 128; k++) begin : g_written_reversed
    assign written_reversed[k] = written_bins[reverse7(7'(k))];
  end

  // ---- IFFT fields ----
  logic [5:0] butterfly;
  logic [5:0] butterfly_previous;
  logic [1:0] ifft_source;
  logic [1:0] ifft_target;

  assign butterfly          = slot_q[6:1];
  assign butterfly_previous = butterfly - 6'd1;
  assign ifft_source        = stage_q[0] ? LOAD_PONG : LOAD_PING;
  assign ifft_target        = stage_q[0] ? STORE_PING : STORE_PONG;

  // ---- covariance fields ----
  logic [6:0] lag_0;
  logic [6:0] lag_1;
  logic [6:0] stream_n;

  assign lag_0    = {3'd0, pass_q, 1'b0};
  assign lag_1    = {3'd0, pass_q, 1'b1};
  assign stream_n = slot_q[6:0];

  // Issue, doubling, first product and last word come registered from the
  // slot decode
  function automatic lane_op_t stream_op(input logic [6:0] n,
                                         input logic [6:0] lag,
                                         input logic       issue,
                                         input logic       twice,
                                         input logic       first,
                                         input logic       last,
                                         input logic [4:0] shift);
    lane_op_t op;
    op             = '0;
    op.valid       = issue;
    op.acc         = first ? ACC_CLEAR : ACC_ADD;
    op.conj_b      = 1'b1;
    op.double_a    = twice;
    op.a_index     = 4'(n - lag);
    op.b_source    = B_REGISTER;
    op.b_index     = n[3:0];
    op.write_back  = last;
    op.shift       = shift;
    op.wide        = 1'b1;
    return op;
  endfunction

  // ---- recurrence steps ----
  // Term t of step i shares x[60+i], x[i], x[14-i] or x[74-i] between the
  // lags and pairs it with a partner at each lag. A step of pass 0 or a
  // later step takes two slots a term (shared word, then the lag 2p + 1
  // partner), a later step of pass 0 one slot a term (the partner only),
  // and the first step of the other passes three (shared word, then both
  // partners). Entry 3t holds the shared word and entries 3t + 1 and
  // 3t + 2 the partners, the lag 2p + 1 partner of step i in 3t + 1 + i[0],
  // where the next step reads it as its lag 2p partner. In pass 0 the lag 0
  // partner is the shared word, so 3t + 2 - i[0] holds both.
  logic       chain_pass0;
  logic       chain_first;
  logic [1:0] term;
  logic [1:0] term_load_kind;
  logic       term_lane0;
  logic       term_lane1;
  logic [6:0] chain_i;
  logic [6:0] term_shared;
  logic [6:0] term_partner [2];
  logic [6:0] term_load;
  logic [3:0] term_base;
  logic [3:0] entry_shared;
  logic [3:0] entry_lag0;
  logic [3:0] entry_lag1;
  logic [3:0] term_load_entry;
  logic [3:0] chain_last_slot;

  localparam logic [1:0] KIND_SHARED = 2'd0;
  localparam logic [1:0] KIND_LAG0   = 2'd1;
  localparam logic [1:0] KIND_LAG1   = 2'd2;

  assign chain_pass0 = (pass_q == 3'd0);
  assign chain_first = (chain_step_q == 3'd0);
  assign chain_i     = {4'd0, chain_step_q};

  always_comb begin
    if (chain_pass0 && !chain_first) begin
      term           = chain_slot_q[1:0];
      term_load_kind = KIND_LAG1;
      term_lane0     = 1'b1;
    end else if (chain_pass0 || !chain_first) begin
      term           = chain_slot_q[2:1];
      term_load_kind = chain_slot_q[0] ? KIND_LAG1 : KIND_SHARED;
      term_lane0     = !chain_slot_q[0];
    end else begin
      case (chain_slot_q)
        4'd0, 4'd1, 4'd2 : term = 2'd0;
        4'd3, 4'd4, 4'd5 : term = 2'd1;
        4'd6, 4'd7, 4'd8 : term = 2'd2;
        default          : term = 2'd3;
      endcase
      term_load_kind = 2'(chain_slot_q - {term, 1'b0} - {2'd0, term});
      term_lane0     = (term_load_kind == KIND_LAG0);
    end
    term_lane1 = (term_load_kind == KIND_LAG1);

    if (chain_pass0) begin
      chain_last_slot = chain_first ? 4'd7 : 4'd3;
    end else begin
      chain_last_slot = chain_first ? 4'd11 : 4'd7;
    end
  end

  // Recurrence words and their entries
  always_comb begin
    case (term)
      2'd0    : term_shared = 7'd60 + chain_i;
      2'd1    : term_shared = chain_i;
      2'd2    : term_shared = 7'd14 - chain_i;
      default : term_shared = 7'd74 - chain_i;
    endcase
    if (term[1]) begin
      term_partner[0] = term_shared - lag_0;
      term_partner[1] = term_shared - lag_1;
    end else begin
      term_partner[0] = term_shared + lag_0;
      term_partner[1] = term_shared + lag_1;
    end
    case (term_load_kind)
      KIND_SHARED : term_load = term_shared;
      KIND_LAG0   : term_load = term_partner[0];
      default     : term_load = term_partner[1];
    endcase

    term_base    = {1'b0, term, 1'b0} + {2'd0, term};
    entry_lag1   = term_base + 4'd1 + {3'd0, chain_step_q[0]};
    entry_lag0   = term_base + 4'd2 - {3'd0, chain_step_q[0]};
    entry_shared = chain_pass0 ? entry_lag0 : term_base;
    case (term_load_kind)
      KIND_SHARED : term_load_entry = entry_shared;
      KIND_LAG0   : term_load_entry = entry_lag0;
      default     : term_load_entry = entry_lag1;
    endcase
  end

  // One recurrence term on one lane, operands in the order of its product
  function automatic lane_op_t chain_op(input logic [1:0] term_index,
                                        input logic [3:0] shared_entry,
                                        input logic [3:0] partner_entry,
                                        input logic [4:0] shift);
    lane_op_t op;
    op            = '0;
    op.valid      = 1'b1;
    op.acc        = term_index[0] ? ACC_SUBTRACT : ACC_ADD;
    op.conj_b     = 1'b1;
    op.b_source   = B_REGISTER;
    op.shift      = shift;
    op.wide       = 1'b1;
    op.write_back = (term_index == 2'd3);
    if (term_index[1]) begin
      op.a_index = partner_entry;
      op.b_index = shared_entry;
    end else begin
      op.a_index = shared_entry;
      op.b_index = partner_entry;
    end
    return op;
  endfunction

  always_comb begin
    late_store         = '0;
    late_store.valid   = (state_q == STATE_COV) && !stream_slot_q && (term == 2'd3) && term_lane0 && term_lane1;
    late_store.source  = SOURCE_LANE;
    late_store.select  = 4'd1;
    late_store.mem     = STORE_COV;
    late_store.addr    = {half, row_offset(3'(chain_step_q + 3'd1)) + lag_1};
    late_store.half    = HALF_BOTH;
  end

  always_comb begin
    next_load     = '0;
    next_lane[0]  = '0;
    next_lane[1]  = '0;
    next_store    = '0;
    next_phase    = 10'd0;

    case (state_q)

      // ---- combine steps, then gap bins ----
      // Steps come first so that the shared channel table is read before the
      // next path's tones overwrite it. A gap neighbour that no step wrote
      // is a zero load.
      STATE_COMBINE : begin
        if (tone_slot_q) begin
          next_load.valid = 1'b1;
          next_load.mem   = path[1] ? LOAD_TONE_B : LOAD_TONE_A;
          next_load.read  = !slot_q[0];
          next_load.addr  = {path[0], combine_u[6:0]};
          next_load.half  = slot_q[0];
          next_load.entry = {1'b0, combine_u[1:0], slot_q[0]};
          if (slot_q[0]) begin
            next_lane[0].valid      = 1'b1;
            next_lane[0].acc        = ACC_CLEAR;
            next_lane[0].a_index    = {1'b0, combine_u[1:0], 1'b0};
            next_lane[0].b_source   = B_REGISTER;
            next_lane[0].b_index    = {1'b0, combine_u[1:0], 1'b1};
            next_lane[0].write_back = 1'b1;
            next_lane[0].shift      = cfg.combine_shift;
          end
        end

        // Lane 1 takes y from lane 0's write-back register, five slots after lane 0
        if (lane1_slot_q) begin
          if (!slot_q[0]) begin
            next_lane[1].valid      = 1'b1;
            next_lane[1].acc        = ACC_CLEAR;
            next_lane[1].conj_b     = 1'b1;
            next_lane[1].a_bypass   = 1'b1;
            next_lane[1].a_index    = 4'd0;
            next_lane[1].b_source   = B_PHASOR;
            next_lane[1].write_back = 1'b1;
            next_lane[1].shift      = 5'd14;
            next_lane[1].rf_write   = 1'b1;
            next_lane[1].rf_entry   = {2'b10, combine_step[1:0]};
            next_phase              = 10'(24'(phi_q + 24'd8192) >> 14);
            next_store.valid        = chan_valid_q;
            next_store.source       = SOURCE_LANE;
            next_store.select       = 4'd1;
            next_store.mem          = STORE_PING;
            next_store.addr         = {2'd0, chan_bin_reversed_q[6:1]};
            next_store.half         = chan_bin_reversed_q[0] ? HALF_HIGH : HALF_LOW;
          end else begin
            next_store.valid        = chan_valid_q;
            next_store.source       = SOURCE_ENTRY;
            next_store.select       = {2'b10, combine_step[1:0]};
            next_store.mem          = STORE_PING;
            next_store.addr         = 8'd64 + {2'd0, chan_bin_q[6:1]};
            next_store.half         = chan_bin_q[0] ? HALF_HIGH : HALF_LOW;
            next_store.copy        = 1'b1;
          end
        end

        case ({gap_slot_q, gap_index_q})
          4'b1000 : begin
            next_load.valid = 1'b1;
            next_load.mem   = LOAD_PING;
            next_load.read  = 1'b1;
            next_load.addr  = {2'd0, WORD_20[6:1]};
            next_load.half  = WORD_20[0];
            next_load.entry = 4'd0;
            next_load.zero  = !written_q[20];
          end
          4'b1001 : begin
            next_load.valid = 1'b1;
            next_load.mem   = LOAD_PING;
            next_load.read  = 1'b1;
            next_load.addr  = {2'd0, WORD_24[6:1]};
            next_load.half  = WORD_24[0];
            next_load.entry = 4'd1;
            next_load.zero  = !written_q[24];
            next_lane[0].valid    = 1'b1;
            next_lane[0].acc      = ACC_CLEAR;
            next_lane[0].a_index  = 4'd0;
            next_lane[0].b_source = B_CONSTANT;
            next_lane[0].b_index  = CONST_12288;
          end
          4'b1010 : begin
            next_lane[0].valid      = 1'b1;
            next_lane[0].acc        = ACC_ADD;
            next_lane[0].a_index    = 4'd1;
            next_lane[0].b_source   = B_CONSTANT;
            next_lane[0].b_index    = CONST_4096;
            next_lane[0].write_back = 1'b1;
            next_lane[0].shift      = 5'd14;
            next_lane[0].rf_write   = 1'b1;
            next_lane[0].rf_entry   = 4'd12;
            next_store.valid        = 1'b1;
            next_store.source       = SOURCE_LANE;
            next_store.select       = 4'd0;
            next_store.mem          = STORE_PING;
            next_store.addr         = {2'd0, WORD_21[6:1]};
            next_store.half         = WORD_21[0] ? HALF_HIGH : HALF_LOW;
          end
          4'b1011 : begin
            next_store.valid        = 1'b1;
            next_store.source       = SOURCE_ENTRY;
            next_store.select       = 4'd12;
            next_store.mem          = STORE_PING;
            next_store.addr         = 8'd64 + 8'd10;
            next_store.half         = HALF_HIGH;
            next_store.copy        = 1'b1;
            next_lane[1].valid      = 1'b1;
            next_lane[1].acc        = ACC_CLEAR;
            next_lane[1].a_index    = 4'd0;
            next_lane[1].b_source   = B_CONSTANT;
            next_lane[1].b_index    = CONST_8192;
          end
          4'b1100 : begin
            next_lane[1].valid      = 1'b1;
            next_lane[1].acc        = ACC_ADD;
            next_lane[1].a_index    = 4'd1;
            next_lane[1].b_source   = B_CONSTANT;
            next_lane[1].b_index    = CONST_8192;
            next_lane[1].write_back = 1'b1;
            next_lane[1].shift      = 5'd14;
            next_lane[1].rf_write   = 1'b1;
            next_lane[1].rf_entry   = 4'd13;
            next_store.valid        = 1'b1;
            next_store.source       = SOURCE_LANE;
            next_store.select       = 4'd1;
            next_store.mem          = STORE_PING;
            next_store.addr         = {2'd0, WORD_22[6:1]};
            next_store.half         = WORD_22[0] ? HALF_HIGH : HALF_LOW;
          end
          4'b1101 : begin
            next_store.valid        = 1'b1;
            next_store.source       = SOURCE_ENTRY;
            next_store.select       = 4'd13;
            next_store.mem          = STORE_PING;
            next_store.addr         = 8'd64 + 8'd11;
            next_store.half         = HALF_LOW;
            next_store.copy        = 1'b1;
            next_lane[0].valid      = 1'b1;
            next_lane[0].acc        = ACC_CLEAR;
            next_lane[0].a_index    = 4'd0;
            next_lane[0].b_source   = B_CONSTANT;
            next_lane[0].b_index    = CONST_4096;
          end
          4'b1110 : begin
            next_lane[0].valid      = 1'b1;
            next_lane[0].acc        = ACC_ADD;
            next_lane[0].a_index    = 4'd1;
            next_lane[0].b_source   = B_CONSTANT;
            next_lane[0].b_index    = CONST_12288;
            next_lane[0].write_back = 1'b1;
            next_lane[0].shift      = 5'd14;
            next_lane[0].rf_write   = 1'b1;
            next_lane[0].rf_entry   = 4'd14;
            next_store.valid        = 1'b1;
            next_store.source       = SOURCE_LANE;
            next_store.select       = 4'd0;
            next_store.mem          = STORE_PING;
            next_store.addr         = {2'd0, WORD_23[6:1]};
            next_store.half         = WORD_23[0] ? HALF_HIGH : HALF_LOW;
          end
          4'b1111 : begin
            next_store.valid        = 1'b1;
            next_store.source       = SOURCE_ENTRY;
            next_store.select       = 4'd14;
            next_store.mem          = STORE_PING;
            next_store.addr         = 8'd64 + 8'd11;
            next_store.half         = HALF_HIGH;
            next_store.copy        = 1'b1;
          end
          default : begin
          end
        endcase
      end

      // ---- IFFT stage, two slots a butterfly, lane 1 one slot behind ----
      STATE_IFFT : begin
        if (butterfly_slot_q) begin
          next_load.valid = 1'b1;
          next_load.mem   = ifft_source;
          next_load.read  = 1'b1;
          next_load.addr  = {2'd0, butterfly_load_q[6:1]};
          next_load.half  = butterfly_load_q[0];
          next_load.entry = {1'b0, butterfly[1:0], slot_q[0]};
          next_load.zero  = (stage_q == 3'd0) && !written_reversed[butterfly_load_q];
          next_lane[0].valid    = 1'b1;
          next_lane[0].a_index  = {1'b0, butterfly[1:0], slot_q[0]};
          if (!slot_q[0]) begin
            next_lane[0].acc      = ACC_CLEAR;
            next_lane[0].b_source = B_CONSTANT;
            next_lane[0].b_index  = CONST_16384;
          end else begin
            next_lane[0].acc        = ACC_ADD;
            next_lane[0].b_source   = B_PHASOR;
            next_lane[0].write_back = 1'b1;
            next_lane[0].shift      = 5'd15;
            next_lane[1].valid      = 1'b1;
            next_lane[1].acc        = ACC_CLEAR;
            next_lane[1].a_index    = {1'b0, butterfly[1:0], 1'b0};
            next_lane[1].b_source   = B_CONSTANT;
            next_lane[1].b_index    = CONST_16384;
            next_phase              = twiddle_q;
            next_store.valid        = 1'b1;
            next_store.source       = SOURCE_LANE;
            next_store.select       = 4'd0;
            next_store.mem          = ifft_target;
            next_store.addr         = {2'd0, butterfly_low_q[6:1]};
            next_store.half         = butterfly_low_q[0] ? HALF_HIGH : HALF_LOW;
          end
        end
        if (!slot_q[0] && butterfly_late_q) begin
          next_lane[1].valid      = 1'b1;
          next_lane[1].acc        = ACC_SUBTRACT;
          next_lane[1].a_index    = {1'b0, butterfly_previous[1:0], 1'b1};
          next_lane[1].b_source   = B_PHASOR;
          next_lane[1].write_back = 1'b1;
          next_lane[1].shift      = 5'd15;
          next_phase              = twiddle_previous_q;
          next_store.valid        = 1'b1;
          next_store.source       = SOURCE_LANE;
          next_store.select       = 4'd1;
          next_store.mem          = ifft_target;
          next_store.addr         = {2'd0, butterfly_high_previous_q[6:1]};
          next_store.half         = butterfly_high_previous_q[0] ? HALF_HIGH : HALF_LOW;
        end
      end

      // ---- magnitudes, one bin a slot on lane 0 ----
      STATE_MAG : begin
        next_load.valid         = 1'b1;
        next_load.mem           = LOAD_PONG;
        next_load.read          = 1'b1;
        next_load.addr          = {2'd0, slot_q[6:1]};
        next_load.half          = slot_q[0];
        next_load.entry         = {1'b0, slot_q[2:0]};
        next_lane[0].valid      = 1'b1;
        next_lane[0].acc        = ACC_CLEAR;
        next_lane[0].conj_b     = 1'b1;
        next_lane[0].a_index    = {1'b0, slot_q[2:0]};
        next_lane[0].b_source   = B_REGISTER;
        next_lane[0].b_index    = {1'b0, slot_q[2:0]};
        next_lane[0].write_back = 1'b1;
        next_lane[0].shift      = cfg.mag_shift;
        next_lane[0].wide       = 1'b1;
        next_store.valid        = 1'b1;
        next_store.source       = SOURCE_LANE;
        next_store.select       = 4'd0;
        next_store.mem          = STORE_MAG;
        next_store.addr         = {half, slot_q[6:0]};
        next_store.half         = HALF_BOTH;
      end

      // ---- covariance, two lags streamed, then their recurrence ----
      // The stream keeps x[n-15] to x[n] in all sixteen entries, and x[n+16]
      // replaces x[n] in the slot after the last read of x[n]. Both lanes
      // write back on word 74, and lane 1 is stored a slot after lane 0.
      STATE_COV : begin
        if (stream_slot_q) begin
          if (stream_load_q) begin
            next_load = copy_load(stream_n, stream_n[3:0], !written_bins[stream_n]);
          end
          next_lane[0] = stream_op(stream_n, lag_0, stream_issue_q[0], stream_double_q[0], stream_clear_q[0],
                                   stream_last_q, cfg.cov_shift);
          next_lane[1] = stream_op(stream_n, lag_1, stream_issue_q[1], stream_double_q[1], stream_clear_q[1],
                                   stream_last_q, cfg.cov_shift);
          if (stream_store_q) begin
            next_store.valid  = 1'b1;
            next_store.source = SOURCE_LANE;
            next_store.select = {3'd0, !stream_last_q};
            next_store.mem    = STORE_COV;
            next_store.addr   = {half, stream_last_q ? lag_0 : lag_1};
            next_store.half   = HALF_BOTH;
          end
        end else begin
          next_load = copy_load(term_load, term_load_entry, !written_bins[term_load]);
          if (term_lane0) begin
            next_lane[0] = chain_op(term, entry_shared, entry_lag0, cfg.cov_shift);
          end
          if (term_lane1) begin
            next_lane[1] = chain_op(term, entry_shared, entry_lag1, cfg.cov_shift);
          end

          // In a later step of pass 0 both lanes write back in one slot, and
          // lane 1 is stored in the next slot, which stores nothing else.
          if ((term == 2'd3) && (term_lane0 || term_lane1)) begin
            next_store.valid  = 1'b1;
            next_store.source = SOURCE_LANE;
            next_store.select = {3'd0, !term_lane0};
            next_store.mem    = STORE_COV;
            next_store.addr   = {half, row_offset(3'(chain_step_q + 3'd1)) + (term_lane0 ? lag_0 : lag_1)};
            next_store.half   = HALF_BOTH;
          end
        end
        if (late_store_q.valid) begin
          next_store = late_store_q;
        end
      end

      default : begin
      end
    endcase
  end

  // ============================================================================
  // Phase sequencing
  // ============================================================================

  // The schedule counters and their decode use state_copy_q, a kept copy of
  // state_q, so that they do not wait behind the generator's load on
  // state_q. Idle and held count as a last slot, which keeps the slot at 0.
  logic holds_clear;
  logic hold_slot;

  assign holds_clear = !held_stream[half] && !held_fw[half];
  assign busy        = busy_q;
  assign path_start  = busy_q && (state_copy_q == STATE_IDLE) && queued_q[order_q];
  assign path_done   = (state_q == STATE_DRAIN) && last_slot_q;

  // START is taken only while idle and not busy, where it changes nothing here
  always_comb begin
    state_next      = state_copy_q;
    slot_next       = last_slot_q ? 9'd0 : slot_q + 9'd1;
    stage_next      = stage_q;
    pass_next       = pass_q;
    chain_step_next = chain_step_q;
    chain_slot_next = chain_slot_q;

    if ((state_copy_q == STATE_COV) && !stream_slot_q) begin
      chain_slot_next = (chain_slot_q == chain_last_slot) ? 4'd0 : chain_slot_q + 4'd1;
      if (chain_slot_q == chain_last_slot) begin
        chain_step_next = chain_step_q + 3'd1;
      end
    end

    case (state_copy_q)
      STATE_IDLE : begin
        if (path_start) begin
          state_next = STATE_COMBINE;
        end
      end
      STATE_COMBINE : begin
        if (last_slot_q) begin
          state_next = STATE_IFFT;
          stage_next = 3'd0;
        end
      end
      STATE_IFFT : begin
        if (last_slot_q) begin
          stage_next = stage_q + 3'd1;
          if (stage_q == 3'd6) begin
            state_next = STATE_HELD;
          end
        end
      end
      STATE_HELD : begin
        if (holds_clear) begin
          state_next = STATE_MAG;
        end
      end
      STATE_MAG : begin
        if (last_slot_q) begin
          state_next      = STATE_COV;
          pass_next       = 3'd0;
          chain_step_next = 3'd0;
          chain_slot_next = 4'd0;
        end
      end
      STATE_COV : begin
        if (last_slot_q) begin
          pass_next       = pass_q + 3'd1;
          chain_step_next = 3'd0;
          chain_slot_next = 4'd0;
          if (pass_q == 3'd7) begin
            state_next = STATE_DRAIN;
          end
        end
      end
      STATE_DRAIN : begin
        if (last_slot_q) begin
          state_next = STATE_IDLE;
        end
      end
      default : begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      state_copy_q <= STATE_IDLE;
    end else begin
      state_copy_q <= state_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      state_q      <= STATE_IDLE;
      slot_q       <= 9'd0;
      stage_q      <= 3'd0;
      pass_q       <= 3'd0;
      chain_step_q <= 3'd0;
      chain_slot_q <= 4'd0;
    end else begin
      state_q      <= state_next;
      slot_q       <= slot_next;
      stage_q      <= stage_next;
      pass_q       <= pass_next;
      chain_step_q <= chain_step_next;
      chain_slot_q <= chain_slot_next;
    end
  end

  // ---- slot decode registers ----
  // The state, stage and pass change only where the next slot is 0, so a
  // decode of any other slot takes their present values.
  logic [8:0] slot_limit;
  logic [8:0] chain_slots;
  logic [5:0] butterfly_next;
  logic [6:0] stream_next;
  logic [6:0] lag_next [2];

  // Recurrence slots of pass p, 8 + 4 x 6 in pass 0 and 12 + 8 x (6 - p) after
  always_comb begin
    case (pass_q)
      3'd0    : chain_slots = 9'd32;
      3'd1    : chain_slots = 9'd52;
      3'd2    : chain_slots = 9'd44;
      3'd3    : chain_slots = 9'd36;
      3'd4    : chain_slots = 9'd28;
      3'd5    : chain_slots = 9'd20;
      3'd6    : chain_slots = 9'd12;
      default : chain_slots = 9'd0;
    endcase
  end

  always_comb begin
    case (state_copy_q)
      STATE_COMBINE : slot_limit = 9'(COMBINE_SLOTS - 1);
      STATE_IFFT    : slot_limit = 9'(STAGE_SLOTS - 1);
      STATE_MAG     : slot_limit = 9'(MAG_SLOTS - 1);
      STATE_COV     : slot_limit = 9'(STREAM_SLOTS - 1) + chain_slots;
      STATE_DRAIN   : slot_limit = 9'(DRAIN_SLOTS - 1);
      default       : slot_limit = 9'h1FF;
    endcase
  end

  // the next state is idle or held, and slot 0 repeats
  assign hold_slot = ((state_copy_q == STATE_IDLE) && !path_start)
                  || ((state_copy_q == STATE_HELD) && !holds_clear)
                  || ((state_copy_q == STATE_DRAIN) && last_slot_q)
                  || ((state_copy_q == STATE_IFFT) && last_slot_q && (stage_q == 3'd6));

  assign butterfly_next = slot_next[6:1];
  assign stream_next    = slot_next[6:0];
  assign lag_next[0]    = {3'd0, pass_next, 1'b0};
  assign lag_next[1]    = {3'd0, pass_next, 1'b1};

  always_ff @(posedge clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      last_slot_q               <= 1'b1;
      tone_slot_q               <= 1'b0;
      lane1_slot_q              <= 1'b0;
      gap_slot_q                <= 1'b0;
      gap_index_q               <= 3'd0;
      mark_ahead_q              <= 1'b0;
      phi_step_q                <= 1'b0;
      butterfly_slot_q          <= 1'b0;
      butterfly_late_q          <= 1'b0;
      butterfly_load_q          <= 7'd0;
      butterfly_low_q           <= 7'd0;
      butterfly_high_previous_q <= 7'd0;
      twiddle_q                 <= 10'd0;
      twiddle_previous_q        <= 10'd0;
      stream_slot_q             <= 1'b0;
      stream_load_q             <= 1'b0;
      stream_store_q            <= 1'b0;
      stream_issue_q            <= 2'd0;
      stream_double_q           <= 2'd0;
      stream_clear_q            <= 2'd0;
      stream_last_q             <= 1'b0;
    end else begin
      last_slot_q  <= (slot_next == 9'd0) ? hold_slot : (slot_next == slot_limit);

      // combine ranges and gap bins
      tone_slot_q  <= (slot_next < 9'd144);
      lane1_slot_q <= (slot_next >= 9'd6) && (slot_next < 9'(STEPS_END));
      gap_slot_q   <= (slot_next >= 9'(GAP_START)) && (slot_next < 9'(GAP_START + 8));
      gap_index_q  <= 3'(slot_next - 9'(GAP_START));

      // A lane 1 slot of the combine marks its bin and steps the drift phase
      mark_ahead_q <= (state_copy_q == STATE_COMBINE) && slot_next[0]
                   && (slot_next >= 9'd5) && (slot_next < 9'(STEPS_END - 1));
      phi_step_q   <= mark_ahead_q;

      // IFFT butterflies
      butterfly_slot_q          <= (slot_next < 9'd128);
      butterfly_late_q          <= (slot_next >= 9'd2) && (slot_next <= 9'd128);
      butterfly_load_q          <= butterfly_index(butterfly_next, stage_q, slot_next[0]);
      butterfly_low_q           <= butterfly_index(butterfly_next, stage_q, 1'b0);
      butterfly_high_previous_q <= butterfly_index(butterfly_next - 6'd1, stage_q, 1'b1);
      twiddle_q                 <= twiddle(butterfly_next, stage_q);
      twiddle_previous_q        <= twiddle(butterfly_next - 6'd1, stage_q);

      // Covariance stream. x[n-d] conj(x[n]) counts in the first-row entry of
      // lag d once for n from d to d + 59 and once more from n = 15, and is
      // issued once, with operand A doubled where it counts twice.
      stream_slot_q  <= (slot_next < 9'(STREAM_SLOTS));
      stream_load_q  <= (slot_next < 9'(STREAM_SLOTS - 1));
      stream_store_q <= (slot_next >= 9'(STREAM_SLOTS - 2)) && (slot_next < 9'(STREAM_SLOTS));
      for (int k = 0; k < 2; k++) begin
        stream_issue_q[k]  <= (stream_next >= lag_next[k]) && (stream_next <= 7'd74);
        stream_double_q[k] <= (stream_next >= 7'd15) && (stream_next <= lag_next[k] + 7'd59);
        stream_clear_q[k]  <= (stream_next == lag_next[k]);
      end
      stream_last_q  <= (stream_next == 7'd74);
    end
  end

  // ---- drift increment of the path ----
  // The last idle cycle, the one that starts the path, loads it.
  always_ff @(posedge clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      increment_q <= 24'd0;
    end else if (state_q == STATE_IDLE) begin
      increment_q <= drift_inc[path*24 +: 24];
    end
  end

  // ---- drift phase and written bins of the combine ----
  // Both start over when the schedule idles. Bin marks come only with a
  // phase step, so the gate opens on a step and on the first idle cycle
  // after one, which clears them.
  logic drift_dirty_q;
  logic phase_clk;

  always_ff @(posedge clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      drift_dirty_q <= 1'b0;
    end else begin
      drift_dirty_q <= (state_q != STATE_IDLE) && (drift_dirty_q || phi_step_q);
    end
  end

  clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (phi_step_q || ((state_copy_q == STATE_IDLE) && drift_dirty_q)),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_schedule_n) begin
    if (!rst_schedule_n) begin
      phi_q     <= 24'd0;
      written_q <= '0;
    end else if (state_q == STATE_IDLE) begin
      phi_q     <= 24'd0;
      written_q <= '0;
    end else begin
      phi_q     <= phi_q + increment_q;
      written_q <= written_q | mark_bins_q;
    end
  end

  // ============================================================================
  // Instruction register and delay lines
  // ============================================================================

  load_op_t  load_op_q;
  lane_op_t  lane_line_q  [LANE_DELAY+1][2];
  logic [9:0] phase_line_q [PHASE_DELAY+1];
  store_op_t store_line_q [STORE_DELAY+1];

  // ---- late store, on the free clock ----
  // It follows the path order, which moves while the schedule idles.
  always_ff @(posedge clk or negedge rst_store_line_n) begin
    if (!rst_store_line_n) begin
      late_store_q <= '0;
    end else begin
      late_store_q <= late_store;
    end
  end

  // ---- load and store lines ----
  always_ff @(posedge schedule_clk or negedge rst_store_line_n) begin
    if (!rst_store_line_n) begin
      load_op_q <= '0;
      for (int d = 0; d <= STORE_DELAY; d++) begin
        store_line_q[d] <= '0;
      end
    end else begin
      load_op_q       <= next_load;
      store_line_q[0] <= next_store;
      for (int d = 1; d <= STORE_DELAY; d++) begin
        store_line_q[d] <= store_line_q[d-1];
      end
    end
  end

  // ---- lane and phase lines ----
  always_ff @(posedge schedule_clk or negedge rst_lane_line_n) begin
    if (!rst_lane_line_n) begin
      for (int d = 0; d <= LANE_DELAY; d++) begin
        lane_line_q[d][0] <= '0;
        lane_line_q[d][1] <= '0;
      end
      for (int d = 0; d <= PHASE_DELAY; d++) begin
        phase_line_q[d] <= 10'd0;
      end
    end else begin
      lane_line_q[0][0] <= next_lane[0];
      lane_line_q[0][1] <= next_lane[1];
      phase_line_q[0]   <= next_phase;
      for (int d = 1; d <= LANE_DELAY; d++) begin
        lane_line_q[d][0] <= lane_line_q[d-1][0];
        lane_line_q[d][1] <= lane_line_q[d-1][1];
      end
      for (int d = 1; d <= PHASE_DELAY; d++) begin
        phase_line_q[d] <= phase_line_q[d-1];
      end
    end
  end

  assign load_valid = load_op_q.valid;
  assign load_mem = load_op_q.mem;
  assign load_read = load_op_q.read;
  assign load_addr = load_op_q.addr;
  assign load_half = load_op_q.half;
  assign load_entry = load_op_q.entry;
  assign load_zero = load_op_q.zero;

  assign phase = phase_line_q[PHASE_DELAY];

  // ---- phasor table and lane activity, a stage ahead ----
  // The phase flags reset to 1, so that the table, which has no reset,
  // settles after a reset.
  logic [2:0]       phase_moved_q;
  logic [LANES-1:0] op_busy_q;

  always_ff @(posedge clk or negedge rst_lane_line_n) begin
    if (!rst_lane_line_n) begin
      phase_moved_q <= 3'b111;
      op_busy_q     <= '0;
    end else begin
      phase_moved_q <= {phase_moved_q[1:0], phase_line_q[PHASE_DELAY-1] != phase_line_q[PHASE_DELAY]};
      for (int n = 0; n < 2; n++) begin
        op_busy_q[n] <= lane_line_q[LANE_DELAY-1][n].valid
                     || (lane_line_q[LANE_DELAY-1][n].acc != 2'd0)
                     || lane_line_q[LANE_DELAY-1][n].conj_b
                     || lane_line_q[LANE_DELAY-1][n].write_back
                     || (lane_line_q[LANE_DELAY-1][n].shift != 5'd0)
                     || lane_line_q[LANE_DELAY-1][n].wide
                     || lane_line_q[LANE_DELAY-1][n].rf_write
                     || (lane_line_q[LANE_DELAY-1][n].rf_entry != 4'd0);
      end
    end
  end

  assign phase_moved = phase_moved_q;
  assign op_busy     = op_busy_q;

  always_comb begin
    op_valid      = '0;
    op_acc        = '0;
    op_conj_b     = '0;
    op_a_bypass   = '0;
    op_a_index    = '0;
    op_b_source   = '0;
    op_b_index    = '0;
    op_write_back = '0;
    op_shift      = '0;
    op_wide       = '0;
    op_rf_write   = '0;
    op_rf_entry   = '0;
    for (int n = 0; n < 2; n++) begin
      op_valid[n]           = lane_line_q[LANE_DELAY][n].valid;
      op_acc[n*2 +: 2]      = lane_line_q[LANE_DELAY][n].acc;
      op_conj_b[n]          = lane_line_q[LANE_DELAY][n].conj_b;
      op_a_bypass[n]        = lane_line_q[LANE_DELAY][n].a_bypass;
      op_a_index[n*4 +: 4]  = lane_line_q[LANE_DELAY][n].a_index;
      op_b_source[n*2 +: 2] = lane_line_q[LANE_DELAY][n].b_source;
      op_b_index[n*4 +: 4]  = lane_line_q[LANE_DELAY][n].b_index;
      op_write_back[n]      = lane_line_q[LANE_DELAY][n].write_back;
      op_shift[n*5 +: 5]    = lane_line_q[LANE_DELAY][n].shift;
      op_wide[n]            = lane_line_q[LANE_DELAY][n].wide;
      op_rf_write[n]        = lane_line_q[LANE_DELAY][n].rf_write;
      op_rf_entry[n*4 +: 4] = lane_line_q[LANE_DELAY][n].rf_entry;
    end
  end

  // ---- register-file reads and operand A doubling, a cycle before RD ----
  // Read port 2n is operand A of lane n and port 2n + 1 operand B.  The
  // register file registers the one-hot selects beside its multiplexers,
  // and each lane its doubling select.
  always_comb begin
    read_valid   = '0;
    read_entry   = '0;
    double_ahead = '0;
    for (int n = 0; n < 2; n++) begin
      double_ahead[n]            = lane_line_q[LANE_DELAY-1][n].double_a;
      read_valid[2*n]            = lane_line_q[LANE_DELAY-1][n].valid && !lane_line_q[LANE_DELAY-1][n].a_bypass;
      read_valid[2*n+1]          = lane_line_q[LANE_DELAY-1][n].valid && (lane_line_q[LANE_DELAY-1][n].b_source == B_REGISTER);
      read_entry[(2*n)*4 +: 4]   = lane_line_q[LANE_DELAY-1][n].a_index;
      read_entry[(2*n+1)*4 +: 4] = lane_line_q[LANE_DELAY-1][n].b_index;
    end
  end

  // ---- store select, one-hot beside the last line stage ----
  // Bits 0 to 15 pick an entry, the bits above a lane's write-back.
  always_ff @(posedge schedule_clk or negedge rst_store_line_n) begin
    if (!rst_store_line_n) begin
      store_pick <= '0;
    end else begin
      store_pick <= '0;
      if (store_line_q[STORE_DELAY-1].valid) begin
        case (store_line_q[STORE_DELAY-1].source)
          SOURCE_ENTRY : store_pick[store_line_q[STORE_DELAY-1].select] <= 1'b1;
          SOURCE_LANE  : store_pick[RF_ENTRIES + store_line_q[STORE_DELAY-1].select[0]] <= 1'b1;
          default      : begin
          end
        endcase
      end
    end
  end

  assign store_valid  = store_line_q[STORE_DELAY].valid;
  assign store_mem    = store_line_q[STORE_DELAY].mem;
  assign store_addr   = store_line_q[STORE_DELAY].addr;
  assign store_half   = store_line_q[STORE_DELAY].half;
  assign store_copy  = store_line_q[STORE_DELAY].copy;

  // ============================================================================
  // Core registers
  // ============================================================================

  localparam logic [6:0] REG_CMD        = 7'h00;
  localparam logic [6:0] REG_STATUS     = 7'h04;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h08;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h0C;

  logic        window;
  logic        core_range;
  logic        request;
  logic        request_write;
  logic        accept_q;
  logic        accept_hold_q;
  logic [6:0]  offset;
  logic        core_range_q;
  logic        write_q;
  logic [6:0]  offset_q;
  logic        score_hit;
  logic        attack_hit;
  logic        write_cmd_q;
  logic        write_start_q;
  logic        write_irq_status_q;
  logic        write_irq_enable_q;

  assign window        = (bus_req.addr[15:11] == 5'b00010) || (bus_req.addr[15:11] == 5'b00011)
                      || (bus_req.addr[15:11] == 5'b00100) || (bus_req.addr[15:10] == 6'b001010);
  assign core_range    = (bus_req.addr[15:7] == 9'd1);
  assign offset        = {bus_req.addr[6:2], 2'b00};
  assign score_hit     = core_range_q && (offset_q[6:5] == 2'b01);
  assign attack_hit    = core_range_q && (offset_q[6:5] == 2'b10);
  assign request       = bus_req_valid && !bridge_clear && !window && !accept_q && !accept_hold_q;
  assign request_write = request && bus_req.write && core_range;

  // The bridge signals go straight into the accept register, and the access
  // is served a cycle later from the request that the bridge still holds.
  // The request stays up until the cycle after the response, so the two
  // cycles after an accept take nothing new.  The accept registers open the
  // gate of the response that the bridge takes, so they have no asynchronous
  // reset and change only at clock edges; the bridge clear empties them.
  always_ff @(posedge clk) begin
    if (bridge_clear) begin
      accept_q      <= 1'b0;
      accept_hold_q <= 1'b0;
    end else begin
      accept_q      <= request;
      accept_hold_q <= accept_q;
    end
  end

  always_ff @(posedge clk or negedge rst_registers_n) begin
    if (!rst_registers_n) begin
      write_cmd_q        <= 1'b0;
      write_start_q      <= 1'b0;
      write_irq_status_q <= 1'b0;
      write_irq_enable_q <= 1'b0;
    end else begin
      write_cmd_q        <= request_write && (offset == REG_CMD);
      write_start_q      <= request_write && (offset == REG_CMD) && bus_req.wdata[0] && !busy_q;
      write_irq_status_q <= request_write && (offset == REG_IRQ_STATUS);
      write_irq_enable_q <= request_write && (offset == REG_IRQ_ENABLE);
    end
  end

  // ---- address decode of the access, for its response ----
  // No reset: these select the response that the bridge takes, and are read
  // only in the cycle after the request that loads them.
  always_ff @(posedge clk) begin
    if (request) begin
      core_range_q <= core_range;
      write_q      <= bus_req.write;
      offset_q     <= offset;
    end
  end

  // START while busy is ignored, judged in the cycle the bridge presents it
  assign start_request = write_start_q;

  // ---- status ----
  logic       overflow_q;
  logic       conflict_q;
  logic       short_tone_q;
  logic       tone_drop_q;
  logic [3:0] irq_status_q;
  logic [3:0] irq_enable_q;
  logic       overflow_event;
  logic [3:0] irq_set;
  logic [31:0] status_word;
  logic        queue_store;
  logic [1:0]  half_path_q [2];
  logic [1:0]  stream_path_q;

  // A path joins the queue with its first step-71 store since START
  assign queue_store = stored_valid && (stored_step == 7'(STEPS - 1))
                    && (stored_path <= cfg.npaths_m1) && !tone_done_q[stored_path];

  assign overflow_event = |lane_overflow;
  assign irq_set        = {overflow_event && !overflow_q, corr_done, path_done && last_path, path_done};

  assign status_word = {8'd0,
                        half_path_q[1],
                        half_path_q[0],
                        stream_path_q,
                        tone_drop_q,
                        corr_status.armed,
                        held_fw,
                        held_stream,
                        corr_status.cross_offset,
                        corr_status.crossed,
                        corr_status.no_cross,
                        short_tone_q,
                        conflict_q,
                        overflow_q,
                        path,
                        (state_q == STATE_HELD) && !holds_clear,
                        busy_q};

  always_ff @(posedge clk or negedge rst_registers_n) begin
    if (!rst_registers_n) begin
      busy_q        <= 1'b0;
      order_q       <= 2'd0;
      queued_q      <= 4'd0;
      queue_count_q <= 2'd0;
      tone_done_q   <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        queue_q[k] <= 2'd0;
      end
      overflow_q   <= 1'b0;
      conflict_q   <= 1'b0;
      short_tone_q <= 1'b0;
      tone_drop_q  <= 1'b0;
      irq_status_q <= 4'd0;
      irq_enable_q <= 4'd0;
      start        <= 1'b0;
    end else begin
      start <= start_request;

      if (start_request) begin
        busy_q        <= 1'b1;
        order_q       <= 2'd0;
        queued_q      <= 4'd0;
        queue_count_q <= 2'd0;
        tone_done_q   <= 4'd0;
        for (int k = 0; k < 4; k++) begin
          queue_q[k] <= 2'd0;
        end
      end else begin
        if (queue_store) begin
          tone_done_q[stored_path] <= 1'b1;
          queue_q[queue_count_q]   <= stored_path;
          queued_q[queue_count_q]  <= 1'b1;
          queue_count_q            <= queue_count_q + 2'd1;
        end
        if (path_done && last_path) begin
          busy_q <= 1'b0;
        end else if (path_done) begin
          order_q <= order_q + 2'd1;
        end
      end

      overflow_q   <= (overflow_q && !start_request) || overflow_event;
      conflict_q   <= (conflict_q && !start_request) || rf_conflict;
      short_tone_q <= (short_tone_q && !start_request) || short_tone;
      tone_drop_q  <= (tone_drop_q && !start_request) || tone_drop;

      if (write_irq_status_q) begin
        irq_status_q <= (irq_status_q & ~bus_req.wdata[3:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      if (write_irq_enable_q) begin
        irq_enable_q <= bus_req.wdata[3:0];
      end
    end
  end

  // ---- path of each result half and of the stream ----
  // A half takes its path when the path's magnitudes start.
  always_ff @(posedge clk or negedge rst_registers_n) begin
    if (!rst_registers_n) begin
      half_path_q[0] <= 2'd0;
      half_path_q[1] <= 2'd0;
      stream_path_q  <= 2'd0;
    end else begin
      if ((state_q == STATE_HELD) && holds_clear) begin
        half_path_q[half] <= path;
      end
      if (stream_begin) begin
        stream_path_q <= half_path_q[stream_next_half];
      end
    end
  end

  // ---- results-held flags are kept by load_store ----
  assign hold_set_stream = {2{path_done && cfg.stream_en}} & {half, !half};
  assign hold_set_fw     = {2{path_done && cfg.fw_hold_en}} & {half, !half};
  assign release_fw      = {2{write_cmd_q}} & bus_req.wdata[2:1];

  // ---- configuration shadow ----
  logic cfg_clk;

  clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (start_request),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_registers_n) begin
    if (!rst_registers_n) begin
      cfg <= '0;
    end else begin
      cfg <= cfg_live;
    end
  end

  // ---- bus response ----
  logic [31:0] read_word;
  logic [1:0]  response;

  always_comb begin
    read_word = 32'd0;
    response  = RESP_DECERR;
    if (core_range_q) begin
      if (score_hit) begin
        response  = write_q ? RESP_SLVERR : RESP_OKAY;
        read_word = {24'd0, corr_status.scores[offset_q[4:2]*8 +: 8]};
      end else if (attack_hit) begin
        response  = write_q ? RESP_SLVERR : RESP_OKAY;
        read_word = {8'd0, corr_status.attack[offset_q[4:2]*24 +: 24]};
      end else begin
        case (offset_q)
          REG_CMD : begin
            response = RESP_OKAY;
          end
          REG_STATUS : begin
            response  = write_q ? RESP_SLVERR : RESP_OKAY;
            read_word = status_word;
          end
          REG_IRQ_STATUS : begin
            response  = RESP_OKAY;
            read_word = {28'd0, irq_status_q};
          end
          REG_IRQ_ENABLE : begin
            response  = RESP_OKAY;
            read_word = {28'd0, irq_enable_q};
          end
          default : begin
          end
        endcase
      end
    end
  end

  // The bridge takes the response data only with the valid, so the clear
  // leaves the data alone.  The valid and the data are the enable and data
  // of bridge registers, so neither has an asynchronous reset: the valid is
  // cleared by the bridge clear and the data is not cleared.
  always_ff @(posedge clk) begin
    bus_resp_valid <= accept_q && !bridge_clear;
  end

  logic response_clk;

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (accept_q),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (accept_q) begin
      bus_resp.resp  <= response;
      bus_resp.rdata <= {32'd0, write_q ? 32'd0 : read_word};
    end
  end

  // ---- interrupt to the fabric domain, cleared by the bridge clear only ----
  always_ff @(posedge clk) begin
    if (bridge_clear) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

endmodule
