// ============================================================================
// csr_bank.sv : fabric configuration registers and read latch
// ============================================================================

module csr_bank
  import weevil_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bridge_clear,

  // ---- write port ----
  input  logic        wr_valid,
  input  logic [6:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  output logic        wr_hit,

  // ---- read port ----
  input  logic [6:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_hit,

  // ---- u_cov high word ----
  input  logic        latch_valid,
  input  logic [31:0] latch_data,

  output config_t     cfg_live
);

  // ---- register offsets ------------------------------------------------------------
  localparam logic [4:0] WORD_ID         = 5'h00;
  localparam logic [4:0] WORD_CFG_PROC   = 5'h01;
  localparam logic [4:0] WORD_CFG_DRIFT  = 5'h02;
  localparam logic [4:0] WORD_CFG_SHIFT  = 5'h03;
  localparam logic [4:0] WORD_CFG_CORR   = 5'h04;
  localparam logic [4:0] WORD_REF0       = 5'h08;
  localparam logic [4:0] WORD_REF1       = 5'h09;
  localparam logic [4:0] WORD_REF2       = 5'h0A;
  localparam logic [4:0] WORD_REF3       = 5'h0B;
  localparam logic [4:0] WORD_READ_LATCH = 5'h10;

  // ---- reset values -----------------------------------------------------------------
  localparam logic [31:0] RESET_CFG_PROC  = 32'h0000_0108;
  localparam logic [31:0] RESET_CFG_DRIFT = 32'h039B_4700;
  localparam logic [31:0] RESET_CFG_SHIFT = 32'h0000_000B;
  localparam logic [31:0] RESET_CFG_CORR  = 32'h0100_787F;

  // ---- implemented bits ---------------------------------------------------------------
  localparam logic [31:0] MASK_CFG_PROC   = 32'h0000_031F;
  localparam logic [31:0] MASK_CFG_DRIFT  = 32'hFFFF_7F7F;
  localparam logic [31:0] MASK_CFG_SHIFT  = 32'h001F_1F1F;
  localparam logic [31:0] MASK_CFG_CORR   = 32'hFFFF_FF7F;

  localparam logic [31:0] ID_VALUE = {16'h5743, 8'h01, 4'h0, 4'(LANES)};

  logic [4:0]   wr_word;
  logic [4:0]   rd_word;
  logic [31:0]  byte_mask;
  logic [31:0]  cfg_proc_q;
  logic [31:0]  cfg_drift_q;
  logic [31:0]  cfg_shift_q;
  logic [31:0]  cfg_corr_q;
  // Each reference word is written from its own gated block.
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] ref_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0]  read_latch_q;

  assign wr_word   = wr_addr[6:2];
  assign rd_word   = rd_addr[6:2];
  assign byte_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};

  // ---- address decode -------------------------------------------------------------------
  always_comb begin
    case (wr_word)
      WORD_CFG_PROC:  wr_hit = 1'b1;
      WORD_CFG_DRIFT: wr_hit = 1'b1;
      WORD_CFG_SHIFT: wr_hit = 1'b1;
      WORD_CFG_CORR:  wr_hit = 1'b1;
      WORD_REF0:      wr_hit = 1'b1;
      WORD_REF1:      wr_hit = 1'b1;
      WORD_REF2:      wr_hit = 1'b1;
      WORD_REF3:      wr_hit = 1'b1;
      default:        wr_hit = 1'b0;
    endcase
  end

  always_comb begin
    rd_hit = 1'b1;
    case (rd_word)
      WORD_ID:         rd_data = ID_VALUE;
      WORD_CFG_PROC:   rd_data = cfg_proc_q;
      WORD_CFG_DRIFT:  rd_data = cfg_drift_q;
      WORD_CFG_SHIFT:  rd_data = cfg_shift_q;
      WORD_CFG_CORR:   rd_data = cfg_corr_q;
      WORD_REF0:       rd_data = ref_q[31:0];
      WORD_REF1:       rd_data = ref_q[63:32];
      WORD_REF2:       rd_data = ref_q[95:64];
      WORD_REF3:       rd_data = ref_q[127:96];
      WORD_READ_LATCH: rd_data = read_latch_q;
      default: begin
        rd_data = '0;
        rd_hit  = 1'b0;
      end
    endcase
  end

  // ---- configuration registers ------------------------------------------------------------
  // Cleared synchronously and never asynchronously, because the core copies
  // them at START on its own edge.  Each word loads only through its gate,
  // and the byte merge keeps the bytes without a strobe.
  logic write_drift;
  logic write_corr;
  logic write_proc_shift;
  logic cfg_drift_clk;
  logic cfg_corr_clk;
  logic cfg_clk;

  assign write_drift      = wr_valid && (wr_word == WORD_CFG_DRIFT);
  assign write_corr       = wr_valid && (wr_word == WORD_CFG_CORR);
  assign write_proc_shift = wr_valid && (wr_word == WORD_CFG_PROC || wr_word == WORD_CFG_SHIFT);

  clock_gate u_gate_cfg_drift (
    .clk         (clk),
    .enable      (bridge_clear || write_drift),
    .test_enable (scan_en),
    .gclk        (cfg_drift_clk)
  );

  always_ff @(posedge cfg_drift_clk) begin
    if (bridge_clear) begin
      cfg_drift_q <= RESET_CFG_DRIFT;
    end else begin
      cfg_drift_q <= ((cfg_drift_q & ~byte_mask) | (wr_data & byte_mask)) & MASK_CFG_DRIFT;
    end
  end

  clock_gate u_gate_cfg_corr (
    .clk         (clk),
    .enable      (bridge_clear || write_corr),
    .test_enable (scan_en),
    .gclk        (cfg_corr_clk)
  );

  always_ff @(posedge cfg_corr_clk) begin
    if (bridge_clear) begin
      cfg_corr_q <= RESET_CFG_CORR;
    end else begin
      cfg_corr_q <= ((cfg_corr_q & ~byte_mask) | (wr_data & byte_mask)) & MASK_CFG_CORR;
    end
  end

  // ---- processing and shift words, one gate ----
  clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (bridge_clear || write_proc_shift),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (bridge_clear) begin
      cfg_proc_q  <= RESET_CFG_PROC;
      cfg_shift_q <= RESET_CFG_SHIFT;
    end else begin
      if (wr_word == WORD_CFG_PROC) begin
        cfg_proc_q <= ((cfg_proc_q & ~byte_mask) | (wr_data & byte_mask)) & MASK_CFG_PROC;
      end
      if (wr_word == WORD_CFG_SHIFT) begin
        cfg_shift_q <= ((cfg_shift_q & ~byte_mask) | (wr_data & byte_mask)) & MASK_CFG_SHIFT;
      end
    end
  end

  // ---- reference words ----
  for (genvar word = 0; word < 4; word++) begin : g_ref
    logic ref_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bridge_clear || (wr_valid && wr_word == WORD_REF0 + 5'(word))),
      .test_enable (scan_en),
      .gclk        (ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      if (bridge_clear) begin
        ref_q[32*word +: 32] <= '0;
      end else begin
        ref_q[32*word +: 32] <= (ref_q[32*word +: 32] & ~byte_mask) | (wr_data & byte_mask);
      end
    end
  end

  // ---- u_cov high word ----------------------------------------------------------------------
  logic latch_clk;

  clock_gate u_gate_latch (
    .clk         (clk),
    .enable      (bridge_clear || latch_valid),
    .test_enable (scan_en),
    .gclk        (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    if (bridge_clear) begin
      read_latch_q <= '0;
    end else begin
      read_latch_q <= latch_data;
    end
  end

  // ---- live configuration ------------------------------------------------------------------
  always_comb begin
    cfg_live               = '0;
    cfg_live.npaths_m1     = cfg_proc_q[1:0];
    cfg_live.tone_log2     = cfg_proc_q[4:2];
    cfg_live.stream_en     = cfg_proc_q[8];
    cfg_live.fw_hold_en    = cfg_proc_q[9];
    cfg_live.drift_step_a  = cfg_drift_q[6:0];
    cfg_live.drift_step_b  = cfg_drift_q[14:8];
    cfg_live.drift_recip   = cfg_drift_q[31:16];
    cfg_live.combine_shift = cfg_shift_q[4:0];
    cfg_live.cov_shift     = cfg_shift_q[12:8];
    cfg_live.mag_shift     = cfg_shift_q[20:16];
    cfg_live.seq_len_m1    = cfg_corr_q[6:0];
    cfg_live.threshold     = cfg_corr_q[15:8];
    cfg_live.fdev          = cfg_corr_q[31:16];
    cfg_live.ref_bits      = ref_q;
  end

endmodule
