// ============================================================================
// proc_core.sv : processing core, lanes, register file and sequencing
// ============================================================================

module proc_core
  import weevil_pkg::*;
(
  input  logic                      clk,
  input  logic [PROC_BRANCHES-1:0]  rst_n,
  input  logic                      bridge_clear,
  input  logic                      scan_en,

  // ---- configuration ----
  input  config_t                   cfg_live,
  output config_t                   cfg,
  output logic                      start,
  output logic                      busy,

  // ---- tone unit ----
  input  tone_write_t               tone_write,
  output logic                      tone_write_done,
  input  logic                      stored_valid,
  input  logic [1:0]                stored_path,
  input  logic [6:0]                stored_step,
  input  logic                      short_tone,
  input  logic                      tone_drop,
  output logic [6:0]                chan_rstep,
  input  logic [6:0]                chan_rchan,
  input  logic [PATHS*24-1:0]       drift_inc,

  // ---- correlator ----
  input  logic                      corr_done,
  input  corr_status_t              corr_status,

  // ---- bridge core side ----
  input  logic                      bus_req_valid,
  input  bus_request_t              bus_req,
  output logic                      bus_resp_valid,
  output bus_response_t             bus_resp,

  // ---- SRAMs ----
  output sram_req_t [5:0]           mem_req,
  input  logic                      mem_block,
  input  logic [47:0]               tone_a_q,
  input  logic [47:0]               tone_b_q,
  input  logic [63:0]               ping_q,
  input  logic [63:0]               pong_q,
  input  logic [63:0]               cov_q,
  input  logic [31:0]               mag_q,

  // ---- results ----
  output logic                      res_valid,
  output logic [63:0]               res_data,
  output logic                      res_last,
  input  logic                      res_ready,

  output logic                      irq_q
);

  // ============================================================================
  // Internal nets
  // ============================================================================

  logic                          load_valid;
  logic [1:0]                    load_mem;
  logic                          load_read;
  logic [7:0]                    load_addr;
  logic                          load_half;
  logic [3:0]                    load_entry;
  logic                          load_zero;

  logic [LANES-1:0]              op_valid;
  logic [LANES*2-1:0]            op_acc;
  logic [LANES-1:0]              op_conj_b;
  logic [LANES-1:0]              op_a_bypass;
  logic [LANES*4-1:0]            op_a_index;
  logic [LANES*2-1:0]            op_b_source;
  logic [LANES*4-1:0]            op_b_index;
  logic [LANES-1:0]              op_write_back;
  logic [LANES*5-1:0]            op_shift;
  logic [LANES-1:0]              op_wide;
  logic [LANES-1:0]              op_rf_write;
  logic [LANES*4-1:0]            op_rf_entry;
  logic [LANES-1:0]              double_ahead;
  logic [LANES-1:0]              op_busy;
  logic [9:0]                    phase;
  logic [2:0]                    phase_moved;

  logic                          store_valid;
  logic [RF_ENTRIES+LANES-1:0]   store_pick;
  logic [1:0]                    store_mem;
  logic [7:0]                    store_addr;
  logic [1:0]                    store_half;
  logic                          store_copy;
  logic [63:0]                   store_q;

  logic [2*LANES-1:0]            read_valid;
  logic [2*LANES*4-1:0]          read_entry;
  logic [2*LANES*32-1:0]         read_data;
  logic [LANES-1:0]              lane_write;
  logic [LANES*4-1:0]            lane_entry;
  logic [LANES*RF_ENTRIES-1:0]   lane_pick;
  logic [LANES*64-1:0]           lane_data;
  logic [LANES*32-1:0]           bypass;
  logic [LANES-1:0]              lane_overflow;
  logic                          rf_conflict;

  logic                          rf_load_write;
  logic [3:0]                    rf_load_entry;
  logic [31:0]                   rf_load_data;

  logic signed [15:0]            cos_q;
  logic signed [15:0]            sin_q;

  logic [1:0]                    held_stream;
  logic [1:0]                    held_fw;
  logic [1:0]                    hold_set_stream;
  logic [1:0]                    hold_set_fw;
  logic [1:0]                    release_fw;
  logic [1:0]                    release_stream;
  logic                          stream_begin;
  logic                          stream_next_half;

  logic                          stream_req_valid;
  logic                          stream_req_mag;
  logic [7:0]                    stream_req_addr;
  logic                          stream_grant;

  logic                          core_resp_valid;
  bus_response_t                 core_resp;
  logic                          window_resp_valid;
  bus_response_t                 window_resp;

  // ============================================================================
  // Sequencer
  // ============================================================================

  sequencer u_sequencer (
    .clk              (clk),
    .rst_schedule_n   (rst_n[BRANCH_SCHEDULE]),
    .rst_lane_line_n  (rst_n[BRANCH_LANE_LINE]),
    .rst_store_line_n (rst_n[BRANCH_STORE_LINE]),
    .rst_registers_n  (rst_n[BRANCH_REGISTERS]),
    .bridge_clear     (bridge_clear),
    .scan_en          (scan_en),
    .cfg_live         (cfg_live),
    .cfg              (cfg),
    .start            (start),
    .busy             (busy),
    .stored_valid     (stored_valid),
    .stored_path      (stored_path),
    .stored_step      (stored_step),
    .short_tone       (short_tone),
    .tone_drop        (tone_drop),
    .chan_rstep       (chan_rstep),
    .chan_rchan       (chan_rchan),
    .drift_inc        (drift_inc),
    .corr_done        (corr_done),
    .corr_status      (corr_status),
    .bus_req_valid    (bus_req_valid),
    .bus_req          (bus_req),
    .bus_resp_valid   (core_resp_valid),
    .bus_resp         (core_resp),
    .irq_q            (irq_q),
    .load_valid       (load_valid),
    .load_mem         (load_mem),
    .load_read        (load_read),
    .load_addr        (load_addr),
    .load_half        (load_half),
    .load_entry       (load_entry),
    .load_zero        (load_zero),
    .op_valid         (op_valid),
    .op_acc           (op_acc),
    .op_conj_b        (op_conj_b),
    .op_a_bypass      (op_a_bypass),
    .op_a_index       (op_a_index),
    .op_b_source      (op_b_source),
    .op_b_index       (op_b_index),
    .op_write_back    (op_write_back),
    .op_shift         (op_shift),
    .op_wide          (op_wide),
    .op_rf_write      (op_rf_write),
    .op_rf_entry      (op_rf_entry),
    .double_ahead     (double_ahead),
    .op_busy          (op_busy),
    .phase            (phase),
    .phase_moved      (phase_moved),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .store_valid      (store_valid),
    .store_pick       (store_pick),
    .store_mem        (store_mem),
    .store_addr       (store_addr),
    .store_half       (store_half),
    .store_copy       (store_copy),
    .lane_overflow    (lane_overflow),
    .rf_conflict      (rf_conflict),
    .held_stream      (held_stream),
    .held_fw          (held_fw),
    .stream_begin     (stream_begin),
    .stream_next_half (stream_next_half),
    .hold_set_stream  (hold_set_stream),
    .hold_set_fw      (hold_set_fw),
    .release_fw       (release_fw)
  );

  // ============================================================================
  // Phasor table
  // ============================================================================

  sincos_table u_sincos_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .phase       (phase),
    .phase_moved (phase_moved),
    .cos_q       (cos_q),
    .sin_q       (sin_q)
  );

  // ============================================================================
  // Register file and lanes
  // ============================================================================

  regfile u_regfile (
    .clk           (clk),
    .rst_n         (rst_n[BRANCH_REGFILE]),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_entry    (read_entry),
    .read_data     (read_data),
    .lane_write    (lane_write),
    .lane_entry    (lane_entry),
    .lane_pick     (lane_pick),
    .lane_data     (lane_data),
    .load_write    (rf_load_write),
    .load_entry    (rf_load_entry),
    .load_data     (rf_load_data),
    .store_valid   (store_valid),
    .store_pick    (store_pick),
    .store_q       (store_q),
    .conflict_q    (rf_conflict)
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [63:0] lane_wb;

    assign lane_data[n*64 +: 64] = lane_wb;
    assign bypass[n*32 +: 32]    = {lane_wb[47:32], lane_wb[15:0]};

    // The schedule reads operand A from the bypass in lane 1 only
    lane #(
      .A_FROM_BYPASS (n == 1)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n[BRANCH_LANE+n]),
      .scan_en       (scan_en),
      .op_busy       (op_busy[n]),
      .op_valid      (op_valid[n]),
      .op_acc        (op_acc[n*2 +: 2]),
      .op_conj_a     (1'b0),
      .op_conj_b     (op_conj_b[n]),
      .op_a_bypass   (op_a_bypass[n]),
      .op_a_lane     (op_a_index[n*4 +: 2]),
      .op_b_source   (op_b_source[n*2 +: 2]),
      .op_b_select   (op_b_index[n*4 +: 2]),
      .op_write_back (op_write_back[n]),
      .op_shift      (op_shift[n*5 +: 5]),
      .op_wide       (op_wide[n]),
      .op_rf_write   (op_rf_write[n]),
      .op_rf_entry   (op_rf_entry[n*4 +: 4]),
      .double_ahead  (double_ahead[n]),
      .rf_a          (read_data[2*n*32 +: 32]),
      .rf_b          (read_data[(2*n+1)*32 +: 32]),
      .bypass        (bypass),
      .cos_q         (cos_q),
      .sin_q         (sin_q),
      .wb_q          (lane_wb),
      .wb_write_q    (lane_write[n]),
      .wb_entry_q    (lane_entry[n*4 +: 4]),
      .wb_pick_q     (lane_pick[n*RF_ENTRIES +: RF_ENTRIES]),
      .overflow_q    (lane_overflow[n])
    );
  end

  // ============================================================================
  // Load/store and result streamer
  // ============================================================================

  load_store u_load_store (
    .clk              (clk),
    .rst_n            (rst_n[BRANCH_LOAD_STORE]),
    .bridge_clear     (bridge_clear),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_mem         (load_mem),
    .load_read        (load_read),
    .load_addr        (load_addr),
    .load_half        (load_half),
    .load_entry       (load_entry),
    .load_zero        (load_zero),
    .rf_load_write    (rf_load_write),
    .rf_load_entry    (rf_load_entry),
    .rf_load_data     (rf_load_data),
    .store_valid      (store_valid),
    .store_mem        (store_mem),
    .store_addr       (store_addr),
    .store_half       (store_half),
    .store_copy      (store_copy),
    .store_q          (store_q),
    .tone_write       (tone_write),
    .tone_write_done  (tone_write_done),
    .bus_req_valid    (bus_req_valid),
    .bus_req          (bus_req),
    .bus_resp_valid   (window_resp_valid),
    .bus_resp         (window_resp),
    .stream_req_valid (stream_req_valid),
    .stream_req_mag   (stream_req_mag),
    .stream_req_addr  (stream_req_addr),
    .stream_grant     (stream_grant),
    .hold_set_stream  (hold_set_stream),
    .hold_set_fw      (hold_set_fw),
    .release_fw       (release_fw),
    .release_stream   (release_stream),
    .held_stream      (held_stream),
    .held_fw          (held_fw),
    .mem_req          (mem_req),
    .mem_block        (mem_block),
    .tone_a_q         (tone_a_q),
    .tone_b_q         (tone_b_q),
    .ping_q           (ping_q),
    .pong_q           (pong_q),
    .cov_q            (cov_q),
    .mag_q            (mag_q)
  );

  result_stream u_result_stream (
    .clk              (clk),
    .rst_n            (rst_n[BRANCH_RESULT]),
    .scan_en          (scan_en),
    .held_stream      (held_stream),
    .release_stream   (release_stream),
    .stream_begin     (stream_begin),
    .stream_next_half (stream_next_half),
    .stream_req_valid (stream_req_valid),
    .stream_req_mag   (stream_req_mag),
    .stream_req_addr  (stream_req_addr),
    .stream_grant     (stream_grant),
    .cov_q            (cov_q),
    .mag_q            (mag_q),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_last         (res_last),
    .res_ready        (res_ready)
  );

  // ---- one responder per access ----
  assign bus_resp_valid = core_resp_valid || window_resp_valid;
  assign bus_resp       = window_resp_valid ? window_resp : core_resp;

endmodule
