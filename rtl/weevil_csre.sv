// ============================================================================
// weevil_csre.sv : channel-sounding ranging engine, top level
// ============================================================================

module weevil_csre
  import weevil_pkg::*;
(
  // ---- clocks and resets (north) ----
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  // ---- IQ input from the radio (west) ----
  input  logic        iq_valid,
  input  logic [11:0] iq_i,
  input  logic [11:0] iq_q,
  input  logic [1:0]  iq_ant,
  input  logic [6:0]  iq_step,
  input  logic [6:0]  iq_chan,
  input  logic        iq_tone,
  input  logic        iq_sync,

  // ---- results and timestamp to the link layer (east) ----
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready,
  output logic        ts_strobe,

  // ---- AXI4-Lite slave (north) ----
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_irq,

  // ---- scan (south) ----
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  // ---- SRAM BIST (south) ----
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout
);

  // ============================================================================
  // Resets
  // ============================================================================

  logic [BRANCHES-1:0] core_rst_n;
  logic                fabric_rst_n;
  logic                core_clear;
  logic                fabric_clear;
  logic                fabric_clear_in_core;
  logic                core_rst_in_fabric_n;
  logic                bridge_clear;
  logic                proc_clear_q;
  logic                core_half_clear_q;
  logic                fabric_half_clear_q;

  // ---- core reset branches ----
  // Each unit group has a branch of its own, with its own release register
  // and test-mode selection, so that no branch drives more than about 500
  // reset pins and each recovery tree stays inside its group.
  reset_sync #(
    .COPIES (BRANCHES)
  ) u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n),
    .clear_q   (core_clear)
  );

  reset_sync u_rst_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n),
    .clear_q   (fabric_clear)
  );

  reset_sync u_rst_fabric_in_core (
    .clk       (clk_core),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (),
    .clear_q   (fabric_clear_in_core)
  );

  // The fabric clock also takes the core reset, asserted at once, so that the
  // AXI slave raises no ready at a fabric edge after rst_core_n has fallen.
  // Only the slave's ready registers read it (section 7.2 of the
  // specification gives why that is safe).
  reset_sync u_rst_core_in_fabric (
    .clk       (clk_fabric),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_in_fabric_n),
    .clear_q   ()
  );

  // ---- bridge clears ----
  // The core clock samples both resets first, so its samples alone make the
  // clear of the bridge and of any access waiting in the core.  The clear
  // leaves three copies of one register, for the processing core and for
  // each bridge half, so that it reaches deep logic from a flop and both
  // halves clear together.  Keep stops synthesis from merging the copies.
  assign bridge_clear = core_clear || fabric_clear_in_core;

  (* keep *)
  always_ff @(posedge clk_core) begin
    proc_clear_q        <= bridge_clear;
    core_half_clear_q   <= bridge_clear;
    fabric_half_clear_q <= bridge_clear;
  end

  // ============================================================================
  // Front units
  // ============================================================================

  iq_sample_t            sample;
  config_t               cfg_live;
  config_t               cfg;
  logic                  start;

  tone_write_t           tone_write;
  logic                  tone_write_done;
  tone_event_t           tone_event;
  logic                  stored_valid;
  logic [1:0]            stored_path;
  logic [6:0]            stored_step;
  logic                  chan_we;
  logic [6:0]            chan_step;
  logic [6:0]            chan_value;
  logic                  short_tone;
  logic                  tone_drop;
  logic                  busy;
  logic [6:0]            chan_rstep;
  logic [6:0]            chan_rchan;
  logic [PATHS*24-1:0]   drift_inc;

  logic                  corr_fire;
  logic                  corr_done;
  corr_status_t          corr_status_bank;
  corr_status_t          corr_status;
  logic                  disc_valid;
  logic signed [24:0]    disc;
  logic [2:0]            disc_offset;
  logic [6:0]            disc_bit;
  logic                  disc_ref;
  logic                  corr_arm;
  logic [OFFSETS*24-1:0] attack;

  iq_input u_iq_input (
    .clk      (clk_core),
    .rst_n    (core_rst_n[BRANCH_TONE]),
    .iq_valid (iq_valid),
    .iq_i     (iq_i),
    .iq_q     (iq_q),
    .iq_ant   (iq_ant),
    .iq_step  (iq_step),
    .iq_chan  (iq_chan),
    .iq_tone  (iq_tone),
    .iq_sync  (iq_sync),
    .sample_q (sample)
  );

  tone_unit u_tone_unit (
    .clk             (clk_core),
    .rst_n           (core_rst_n[BRANCH_TONE]),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .sample          (sample),
    .tone_write      (tone_write),
    .tone_write_done (tone_write_done),
    .tone_event      (tone_event),
    .stored_valid    (stored_valid),
    .stored_path     (stored_path),
    .stored_step     (stored_step),
    .chan_we         (chan_we),
    .chan_step       (chan_step),
    .chan_value      (chan_value),
    .short_tone      (short_tone),
    .start           (start),
    .busy            (busy),
    .tone_drop       (tone_drop)
  );

  chan_table u_chan_table (
    .clk     (clk_core),
    .rst_n   (core_rst_n[BRANCH_CHAN]),
    .scan_en (scan_en),
    .we      (chan_we),
    .wstep   (chan_step),
    .wchan   (chan_value),
    .rstep   (chan_rstep),
    .rchan   (chan_rchan)
  );

  drift_unit u_drift_unit (
    .clk        (clk_core),
    .rst_n      (core_rst_n[BRANCH_DRIFT]),
    .scan_en    (scan_en),
    .cfg        (cfg),
    .start      (start),
    .tone_event (tone_event),
    .drift_inc  (drift_inc)
  );

  corr_bank u_corr_bank (
    .clk         (clk_core),
    .rst_n       (core_rst_n[BRANCH_CORR]),
    .scan_en     (scan_en),
    .cfg         (cfg),
    .sample      (sample),
    .start       (start),
    .fire        (corr_fire),
    .done        (corr_done),
    .status      (corr_status_bank),
    .disc_valid  (disc_valid),
    .disc        (disc),
    .disc_offset (disc_offset),
    .disc_bit    (disc_bit),
    .disc_ref    (disc_ref),
    .arm         (corr_arm)
  );

  attack_detector u_attack_detector (
    .clk         (clk_core),
    .rst_n       (core_rst_n[BRANCH_ATTACK]),
    .scan_en     (scan_en),
    .cfg         (cfg),
    .start       (start),
    .arm         (corr_arm),
    .disc_valid  (disc_valid),
    .disc        (disc),
    .disc_offset (disc_offset),
    .disc_bit    (disc_bit),
    .disc_ref    (disc_ref),
    .attack      (attack)
  );

  always_comb begin
    corr_status        = corr_status_bank;
    corr_status.attack = attack;
  end

  ts_pipe u_ts_pipe (
    .clk       (clk_core),
    .rst_n     (core_rst_n[BRANCH_CORR]),
    .fire      (corr_fire),
    .ts_strobe (ts_strobe)
  );

  // ============================================================================
  // Processing core
  // ============================================================================

  logic            bus_req_valid;
  bus_request_t    bus_req;
  logic            bus_resp_valid;
  bus_response_t   bus_resp;
  sram_req_t [5:0] func_req;
  logic            mem_block;
  logic [47:0]     tone_a_q;
  logic [47:0]     tone_b_q;
  logic [63:0]     ping_q;
  logic [63:0]     pong_q;
  logic [63:0]     cov_q;
  logic [31:0]     mag_q;
  logic            irq_core;

  proc_core u_proc (
    .clk             (clk_core),
    .rst_n           (core_rst_n[PROC_BRANCHES-1:0]),
    .bridge_clear    (proc_clear_q),
    .scan_en         (scan_en),
    .cfg_live        (cfg_live),
    .cfg             (cfg),
    .start           (start),
    .busy            (busy),
    .tone_write      (tone_write),
    .tone_write_done (tone_write_done),
    .stored_valid    (stored_valid),
    .stored_path     (stored_path),
    .stored_step     (stored_step),
    .short_tone      (short_tone),
    .tone_drop       (tone_drop),
    .chan_rstep      (chan_rstep),
    .chan_rchan      (chan_rchan),
    .drift_inc       (drift_inc),
    .corr_done       (corr_done),
    .corr_status     (corr_status),
    .bus_req_valid   (bus_req_valid),
    .bus_req         (bus_req),
    .bus_resp_valid  (bus_resp_valid),
    .bus_resp        (bus_resp),
    .mem_req         (func_req),
    .mem_block       (mem_block),
    .tone_a_q        (tone_a_q),
    .tone_b_q        (tone_b_q),
    .ping_q          (ping_q),
    .pong_q          (pong_q),
    .cov_q           (cov_q),
    .mag_q           (mag_q),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_ready       (res_ready),
    .irq_q           (irq_core)
  );

  // ============================================================================
  // Fabric side
  // ============================================================================

  logic          csr_wr_valid;
  logic [6:0]    csr_wr_addr;
  logic [31:0]   csr_wr_data;
  logic [3:0]    csr_wr_strb;
  logic          csr_wr_hit;
  logic [6:0]    csr_rd_addr;
  logic [31:0]   csr_rd_data;
  logic          csr_rd_hit;
  logic          csr_latch_valid;
  logic [31:0]   csr_latch_data;

  logic          bridge_req_valid;
  bus_request_t  bridge_req;
  logic          bridge_resp_valid;
  bus_response_t bridge_resp;
  logic          bridge_aborted;
  logic          bridge_clear_active;

  axi_slave u_axi_slave (
    .clk                 (clk_fabric),
    .rst_n               (fabric_rst_n),
    .clear               (fabric_clear),
    .core_rst_n          (core_rst_in_fabric_n),
    .scan_en             (scan_en),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_irq             (axi_irq),
    .irq_core            (irq_core),
    .csr_wr_valid        (csr_wr_valid),
    .csr_wr_addr         (csr_wr_addr),
    .csr_wr_data         (csr_wr_data),
    .csr_wr_strb         (csr_wr_strb),
    .csr_wr_hit          (csr_wr_hit),
    .csr_rd_addr         (csr_rd_addr),
    .csr_rd_data         (csr_rd_data),
    .csr_rd_hit          (csr_rd_hit),
    .csr_latch_valid     (csr_latch_valid),
    .csr_latch_data      (csr_latch_data),
    .bridge_req_valid    (bridge_req_valid),
    .bridge_req          (bridge_req),
    .bridge_resp_valid   (bridge_resp_valid),
    .bridge_resp         (bridge_resp),
    .bridge_aborted      (bridge_aborted),
    .bridge_clear_active (bridge_clear_active)
  );

  // The configuration survives a core reset alone, so the bank takes only
  // the fabric's own sampled reset as its clear.
  csr_bank u_csr_bank (
    .clk          (clk_fabric),
    .scan_en      (scan_en),
    .bridge_clear (fabric_clear),
    .wr_valid     (csr_wr_valid),
    .wr_addr      (csr_wr_addr),
    .wr_data      (csr_wr_data),
    .wr_strb      (csr_wr_strb),
    .wr_hit       (csr_wr_hit),
    .rd_addr      (csr_rd_addr),
    .rd_data      (csr_rd_data),
    .rd_hit       (csr_rd_hit),
    .latch_valid  (csr_latch_valid),
    .latch_data   (csr_latch_data),
    .cfg_live     (cfg_live)
  );

  fabric_bridge u_bridge (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .scan_en             (scan_en),
    .core_half_clear     (core_half_clear_q),
    .fabric_half_clear   (fabric_half_clear_q),
    .next_clear          (bridge_clear),
    .req_valid           (bridge_req_valid),
    .req                 (bridge_req),
    .busy                (),
    .resp_valid          (bridge_resp_valid),
    .resp                (bridge_resp),
    .aborted             (bridge_aborted),
    .clear_active        (bridge_clear_active),
    .bus_req_valid       (bus_req_valid),
    .bus_req             (bus_req),
    .bus_resp_valid      (bus_resp_valid),
    .bus_resp            (bus_resp)
  );

  // ============================================================================
  // SRAMs and BIST
  // ============================================================================

  sram_req_t [5:0] macro_req;
  logic [5:0]      macro_bist_en;
  sram_req_t [5:0] macro_bist_req;
  logic [5:0]      dout_load;

  bist_access u_bist (
    .clk            (clk_core),
    .rst_n          (core_rst_n[BRANCH_BIST]),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_dout      (bist_dout),
    .func_req       (func_req),
    .mem_block      (mem_block),
    .macro_req      (macro_req),
    .macro_bist_en  (macro_bist_en),
    .macro_bist_req (macro_bist_req),
    .tone_a_q       (tone_a_q),
    .tone_b_q       (tone_b_q),
    .ping_q         (ping_q),
    .pong_q         (pong_q),
    .cov_q          (cov_q),
    .mag_q          (mag_q),
    .dout_load      (dout_load)
  );

  sram_256x48 u_tone_a (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (macro_req[MEM_TONE_A].men),
    .wen       (macro_req[MEM_TONE_A].wen),
    .ren       (macro_req[MEM_TONE_A].ren),
    .addr      (macro_req[MEM_TONE_A].addr),
    .din       (macro_req[MEM_TONE_A].din[47:0]),
    .bm        (macro_req[MEM_TONE_A].bm[47:0]),
    .bist_en   (macro_bist_en[MEM_TONE_A]),
    .bist_men  (macro_bist_req[MEM_TONE_A].men),
    .bist_wen  (macro_bist_req[MEM_TONE_A].wen),
    .bist_ren  (macro_bist_req[MEM_TONE_A].ren),
    .bist_addr (macro_bist_req[MEM_TONE_A].addr),
    .bist_din  (macro_bist_req[MEM_TONE_A].din[47:0]),
    .bist_bm   (macro_bist_req[MEM_TONE_A].bm[47:0]),
    .dout_q    (tone_a_q),
    .dout_load (dout_load[MEM_TONE_A])
  );

  sram_256x48 u_tone_b (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (macro_req[MEM_TONE_B].men),
    .wen       (macro_req[MEM_TONE_B].wen),
    .ren       (macro_req[MEM_TONE_B].ren),
    .addr      (macro_req[MEM_TONE_B].addr),
    .din       (macro_req[MEM_TONE_B].din[47:0]),
    .bm        (macro_req[MEM_TONE_B].bm[47:0]),
    .bist_en   (macro_bist_en[MEM_TONE_B]),
    .bist_men  (macro_bist_req[MEM_TONE_B].men),
    .bist_wen  (macro_bist_req[MEM_TONE_B].wen),
    .bist_ren  (macro_bist_req[MEM_TONE_B].ren),
    .bist_addr (macro_bist_req[MEM_TONE_B].addr),
    .bist_din  (macro_bist_req[MEM_TONE_B].din[47:0]),
    .bist_bm   (macro_bist_req[MEM_TONE_B].bm[47:0]),
    .dout_q    (tone_b_q),
    .dout_load (dout_load[MEM_TONE_B])
  );

  sram_256x64 u_ifft_ping (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (macro_req[MEM_PING].men),
    .wen       (macro_req[MEM_PING].wen),
    .ren       (macro_req[MEM_PING].ren),
    .addr      (macro_req[MEM_PING].addr),
    .din       (macro_req[MEM_PING].din[63:0]),
    .bm        (macro_req[MEM_PING].bm[63:0]),
    .bist_en   (macro_bist_en[MEM_PING]),
    .bist_men  (macro_bist_req[MEM_PING].men),
    .bist_wen  (macro_bist_req[MEM_PING].wen),
    .bist_ren  (macro_bist_req[MEM_PING].ren),
    .bist_addr (macro_bist_req[MEM_PING].addr),
    .bist_din  (macro_bist_req[MEM_PING].din[63:0]),
    .bist_bm   (macro_bist_req[MEM_PING].bm[63:0]),
    .dout_q    (ping_q),
    .dout_load (dout_load[MEM_PING])
  );

  sram_256x64 u_ifft_pong (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (macro_req[MEM_PONG].men),
    .wen       (macro_req[MEM_PONG].wen),
    .ren       (macro_req[MEM_PONG].ren),
    .addr      (macro_req[MEM_PONG].addr),
    .din       (macro_req[MEM_PONG].din[63:0]),
    .bm        (macro_req[MEM_PONG].bm[63:0]),
    .bist_en   (macro_bist_en[MEM_PONG]),
    .bist_men  (macro_bist_req[MEM_PONG].men),
    .bist_wen  (macro_bist_req[MEM_PONG].wen),
    .bist_ren  (macro_bist_req[MEM_PONG].ren),
    .bist_addr (macro_bist_req[MEM_PONG].addr),
    .bist_din  (macro_bist_req[MEM_PONG].din[63:0]),
    .bist_bm   (macro_bist_req[MEM_PONG].bm[63:0]),
    .dout_q    (pong_q),
    .dout_load (dout_load[MEM_PONG])
  );

  sram_256x64 u_cov (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (macro_req[MEM_COV].men),
    .wen       (macro_req[MEM_COV].wen),
    .ren       (macro_req[MEM_COV].ren),
    .addr      (macro_req[MEM_COV].addr),
    .din       (macro_req[MEM_COV].din[63:0]),
    .bm        (macro_req[MEM_COV].bm[63:0]),
    .bist_en   (macro_bist_en[MEM_COV]),
    .bist_men  (macro_bist_req[MEM_COV].men),
    .bist_wen  (macro_bist_req[MEM_COV].wen),
    .bist_ren  (macro_bist_req[MEM_COV].ren),
    .bist_addr (macro_bist_req[MEM_COV].addr),
    .bist_din  (macro_bist_req[MEM_COV].din[63:0]),
    .bist_bm   (macro_bist_req[MEM_COV].bm[63:0]),
    .dout_q    (cov_q),
    .dout_load (dout_load[MEM_COV])
  );

  sram_256x32 u_mag (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .men       (macro_req[MEM_MAG].men),
    .wen       (macro_req[MEM_MAG].wen),
    .ren       (macro_req[MEM_MAG].ren),
    .addr      (macro_req[MEM_MAG].addr),
    .din       (macro_req[MEM_MAG].din[31:0]),
    .bm        (macro_req[MEM_MAG].bm[31:0]),
    .bist_en   (macro_bist_en[MEM_MAG]),
    .bist_men  (macro_bist_req[MEM_MAG].men),
    .bist_wen  (macro_bist_req[MEM_MAG].wen),
    .bist_ren  (macro_bist_req[MEM_MAG].ren),
    .bist_addr (macro_bist_req[MEM_MAG].addr),
    .bist_din  (macro_bist_req[MEM_MAG].din[31:0]),
    .bist_bm   (macro_bist_req[MEM_MAG].bm[31:0]),
    .dout_q    (mag_q),
    .dout_load (dout_load[MEM_MAG])
  );

  // ============================================================================
  // Scan
  // ============================================================================

  // The flow stitches the chains after synthesis.
  assign scan_out = 8'h00;

endmodule
