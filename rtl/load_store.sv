// ============================================================================
// load_store.sv : SRAM arbitration, load and store ports, held flags
// ============================================================================

module load_store
  import weevil_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bridge_clear,
  input  logic                scan_en,

  // ---- load command from the sequencer ----
  input  logic                load_valid,
  input  logic [1:0]          load_mem,
  input  logic                load_read,
  input  logic [7:0]          load_addr,
  input  logic                load_half,
  input  logic [3:0]          load_entry,
  input  logic                load_zero,

  // ---- register file load port ----
  output logic                rf_load_write,
  output logic [3:0]          rf_load_entry,
  output logic [31:0]         rf_load_data,

  // ---- store command, aligned with the store port register load ----
  input  logic                store_valid,
  input  logic [1:0]          store_mem,
  input  logic [7:0]          store_addr,
  input  logic [1:0]          store_half,
  input  logic                store_copy,
  input  logic [63:0]         store_q,

  // ---- tone unit write ----
  input  tone_write_t         tone_write,
  output logic                tone_write_done,

  // ---- AXI accesses to the SRAM windows ----
  input  logic                bus_req_valid,
  input  bus_request_t        bus_req,
  output logic                bus_resp_valid,
  output bus_response_t       bus_resp,

  // ---- result streamer reads ----
  input  logic                stream_req_valid,
  input  logic                stream_req_mag,
  input  logic [7:0]          stream_req_addr,
  output logic                stream_grant,

  // ---- results-held flags ----
  input  logic [1:0]          hold_set_stream,
  input  logic [1:0]          hold_set_fw,
  input  logic [1:0]          release_fw,
  input  logic [1:0]          release_stream,
  output logic [1:0]          held_stream,
  output logic [1:0]          held_fw,

  // ---- SRAMs ----
  output sram_req_t [5:0]     mem_req,
  input  logic                mem_block,
  input  logic [47:0]         tone_a_q,
  input  logic [47:0]         tone_b_q,
  input  logic [63:0]         ping_q,
  input  logic [63:0]         pong_q,
  input  logic [63:0]         cov_q,
  input  logic [31:0]         mag_q
);

  localparam logic [1:0] LOAD_TONE_A = 2'd0;
  localparam logic [1:0] LOAD_TONE_B = 2'd1;
  localparam logic [1:0] LOAD_PING   = 2'd2;
  localparam logic [1:0] LOAD_PONG   = 2'd3;

  localparam logic [1:0] STORE_PING = 2'd0;
  localparam logic [1:0] STORE_PONG = 2'd1;
  localparam logic [1:0] STORE_COV  = 2'd2;
  localparam logic [1:0] STORE_MAG  = 2'd3;

  localparam logic [1:0] WINDOW_TONE_A = 2'd0;
  localparam logic [1:0] WINDOW_TONE_B = 2'd1;
  localparam logic [1:0] WINDOW_COV    = 2'd2;
  localparam logic [1:0] WINDOW_MAG    = 2'd3;

  // ============================================================================
  // Load port
  // ============================================================================

  // Command follows its read to the capture register, three cycles on. The
  // last stage holds the capture select one-hot, one bit per half word.
  localparam int PICK_TONE_A_LOW  = 0;
  localparam int PICK_TONE_A_HIGH = 1;
  localparam int PICK_TONE_B_LOW  = 2;
  localparam int PICK_TONE_B_HIGH = 3;
  localparam int PICK_PING_LOW    = 4;
  localparam int PICK_PING_HIGH   = 5;
  localparam int PICK_PONG_LOW    = 6;
  localparam int PICK_PONG_HIGH   = 7;

  logic [2:0]  load_line_valid_q;
  logic [1:0]  load_line_mem_q   [2];
  logic        load_line_half_q  [2];
  logic        load_line_zero_q  [2];
  logic [3:0]  load_line_entry_q [3];
  logic [7:0]  load_pick_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_line_valid_q <= 3'd0;
      load_pick_q       <= 8'd0;
      for (int d = 0; d < 2; d++) begin
        load_line_mem_q[d]  <= 2'd0;
        load_line_half_q[d] <= 1'b0;
        load_line_zero_q[d] <= 1'b0;
      end
      for (int d = 0; d < 3; d++) begin
        load_line_entry_q[d] <= 4'd0;
      end
    end else begin
      load_line_valid_q    <= {load_line_valid_q[1:0], load_valid};
      load_line_mem_q[0]   <= load_mem;
      load_line_half_q[0]  <= load_half;
      load_line_mem_q[1]   <= load_line_mem_q[0];
      load_line_half_q[1]  <= load_line_half_q[0];
      load_line_zero_q[0]  <= load_zero;
      load_line_zero_q[1]  <= load_line_zero_q[0];
      load_pick_q          <= load_line_zero_q[1] ? 8'd0 : 8'd1 << {load_line_mem_q[1], load_line_half_q[1]};
      load_line_entry_q[0] <= load_entry;
      for (int d = 1; d < 3; d++) begin
        load_line_entry_q[d] <= load_line_entry_q[d-1];
      end
    end
  end

  // ---- capture select and tone unpacking ----
  function automatic logic [31:0] unpack_tone(input logic [23:0] half_word);
    return {{4{half_word[23]}}, half_word[23:12], {4{half_word[11]}}, half_word[11:0]};
  endfunction

  assign rf_load_data = ({32{load_pick_q[PICK_PING_LOW]}}    & ping_q[31:0])
                      | ({32{load_pick_q[PICK_PING_HIGH]}}   & ping_q[63:32])
                      | ({32{load_pick_q[PICK_PONG_LOW]}}    & pong_q[31:0])
                      | ({32{load_pick_q[PICK_PONG_HIGH]}}   & pong_q[63:32])
                      | ({32{load_pick_q[PICK_TONE_A_LOW]}}  & unpack_tone(tone_a_q[23:0]))
                      | ({32{load_pick_q[PICK_TONE_A_HIGH]}} & unpack_tone(tone_a_q[47:24]))
                      | ({32{load_pick_q[PICK_TONE_B_LOW]}}  & unpack_tone(tone_b_q[23:0]))
                      | ({32{load_pick_q[PICK_TONE_B_HIGH]}} & unpack_tone(tone_b_q[47:24]));

  assign rf_load_write = load_line_valid_q[2];
  assign rf_load_entry = load_line_entry_q[2];

  // ============================================================================
  // Store port
  // ============================================================================

  // The store's target is registered one-hot, beside the store port register,
  // so the arbitration starts from a flop of its own.
  logic [1:0] store_mem_q;
  logic [7:0] store_addr_q;
  logic [1:0] store_half_q;
  logic       store_copy_q;
  logic       store_ping;
  logic       store_pong;
  logic       store_cov;
  logic       store_mag;
  logic       store_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_mem_q  <= 2'd0;
      store_addr_q <= 8'd0;
      store_half_q <= 2'd0;
      store_copy_q <= 1'b0;
    end else if (store_valid) begin
      store_mem_q  <= store_mem;
      store_addr_q <= store_addr;
      store_half_q <= store_half;
      store_copy_q <= store_copy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_ping <= 1'b0;
      store_pong <= 1'b0;
      store_cov  <= 1'b0;
      store_mag  <= 1'b0;
      store_any  <= 1'b0;
    end else begin
      store_ping <= store_valid && (store_mem == STORE_PING);
      store_pong <= store_valid && (store_mem == STORE_PONG);
      store_cov  <= store_valid && (store_mem == STORE_COV);
      store_mag  <= store_valid && (store_mem == STORE_MAG);
      store_any  <= store_valid;
    end
  end

  function automatic logic [15:0] saturate_twelve(input logic [15:0] value);
    if (!value[15] && (value[14:11] != 4'b0000)) begin
      return 16'h07FF;
    end else if (value[15] && (value[14:11] != 4'b1111)) begin
      return 16'hF800;
    end else begin
      return value;
    end
  endfunction

  logic [31:0] store_word;
  logic [63:0] store_data;

  assign store_word = store_copy_q ? {saturate_twelve(store_q[47:32]), saturate_twelve(store_q[15:0])}
                                   : {store_q[47:32], store_q[15:0]};

  always_comb begin
    case (store_mem_q)
      STORE_COV : store_data = store_q;
      STORE_MAG : store_data = {32'd0, store_q[63:32]};
      default   : store_data = {store_word, store_word};
    endcase
  end

  // ============================================================================
  // AXI window accesses
  // ============================================================================

  logic        bus_window;
  logic        bus_request;
  logic        bus_accept_q;
  logic        bus_busy_q;
  logic        bus_answered_q;
  logic [1:0]  bus_target;
  logic        bus_offset4;
  logic        bus_read_only;
  logic        bus_no_access;

  always_comb begin
    bus_window = 1'b1;
    bus_target = WINDOW_TONE_A;
    if (bus_req.addr[15:11] == 5'b00010) begin
      bus_target = WINDOW_TONE_A;
    end else if (bus_req.addr[15:11] == 5'b00011) begin
      bus_target = WINDOW_TONE_B;
    end else if (bus_req.addr[15:11] == 5'b00100) begin
      bus_target = WINDOW_COV;
    end else if (bus_req.addr[15:10] == 6'b001010) begin
      bus_target = WINDOW_MAG;
    end else begin
      bus_window = 1'b0;
    end
  end

  assign bus_offset4   = (bus_target != WINDOW_MAG) && bus_req.addr[2];
  assign bus_read_only = bus_target[1] || !bus_offset4;
  assign bus_no_access = (bus_req.write && bus_read_only) || ((bus_target == WINDOW_COV) && bus_offset4);

  // One access at a time. The bridge signals go straight into the accept
  // register, and the access is taken a cycle later from the request that
  // the bridge still holds. The cycle after a response is skipped while the
  // bridge drops its request.
  assign bus_request = bus_req_valid && !bridge_clear && bus_window && !bus_busy_q;

  // ---- waiting access, one wait bit per window ----
  logic        axi_write_q;
  logic [7:0]  axi_addr_q;
  logic        axi_offset4_q;
  logic [23:0] axi_wdata_q;
  logic [2:0]  axi_wstrb_q;
  logic [1:0]  axi_target_q;
  logic [3:0]  axi_wait_q;
  logic [2:0]  axi_issue_q;
  logic [3:0]  axi_grant;
  logic        axi_granted;

  // ============================================================================
  // Arbitration
  // ============================================================================

  logic load_tone_a;
  logic load_tone_b;
  logic read_tone_a;
  logic read_tone_b;
  logic tone_grant;
  logic tone_grant_q;
  logic tone_write_a;
  logic tone_write_b;
  logic stream_cov;
  logic stream_mag;

  assign load_tone_a = load_valid && (load_mem == LOAD_TONE_A);
  assign load_tone_b = load_valid && (load_mem == LOAD_TONE_B);
  assign read_tone_a = load_tone_a && load_read;
  assign read_tone_b = load_tone_b && load_read;

  // ---- tone unit write, into a cycle without a load read ----
  // The tone and AXI grants leave out the BIST block. The block gates every
  // enable at the SRAM pins in the cycle after the grant, where the tone
  // unit's done and the AXI retry judge whether the access went out.
  assign tone_grant   = tone_write.valid && !tone_grant_q
                     && (tone_write.sram_b ? !read_tone_b : !read_tone_a);
  assign tone_write_a = tone_grant && !tone_write.sram_b;
  assign tone_write_b = tone_grant && tone_write.sram_b;

  // ---- AXI, behind everything but the streamer ----
  // A read must also keep out of the cycle in which the load reuses the
  // capture register for the peer half. A write leaves that register alone.
  assign axi_grant[WINDOW_TONE_A] = axi_wait_q[WINDOW_TONE_A]
                                 && (axi_write_q ? !read_tone_a && !tone_grant : !load_tone_a && !tone_write_a);
  assign axi_grant[WINDOW_TONE_B] = axi_wait_q[WINDOW_TONE_B]
                                 && (axi_write_q ? !read_tone_b && !tone_grant : !load_tone_b && !tone_write_b);
  assign axi_grant[WINDOW_COV]    = axi_wait_q[WINDOW_COV] && !store_cov;
  assign axi_grant[WINDOW_MAG]    = axi_wait_q[WINDOW_MAG] && !store_mag;
  assign axi_granted              = axi_grant != 4'd0;

  // ---- result streamer, last ----
  // A waiting AXI read of the same SRAM goes first, whether or not it is
  // granted, so the streamer's grant does not wait for the AXI grant.
  assign stream_grant = stream_req_valid && !mem_block
                     && (stream_req_mag ? !store_mag && !axi_wait_q[WINDOW_MAG]
                                        : !store_cov && !axi_wait_q[WINDOW_COV]);
  assign stream_cov   = stream_grant && !stream_req_mag;
  assign stream_mag   = stream_grant && stream_req_mag;

  // ============================================================================
  // Request registers
  // ============================================================================

  logic [5:0]  men_q;
  logic [5:0]  wen_q;
  logic [5:0]  ren_q;
  logic [7:0]  addr_q [6];
  logic [47:0] tone_din_q;
  logic [3:0]  tone_mask_q;
  logic [63:0] store_din_q;
  logic [1:0]  store_mask_q;

  logic [5:0]  men_d;
  logic [5:0]  wen_d;
  logic [5:0]  ren_d;
  logic [7:0]  addr_d [6];

  always_comb begin
    men_d = 6'd0;
    wen_d = 6'd0;
    ren_d = 6'd0;
    for (int m = 0; m < 6; m++) begin
      addr_d[m] = addr_q[m];
    end

    // tone SRAMs by load, tone unit write and AXI
    if (read_tone_a) begin
      ren_d[MEM_TONE_A]  = 1'b1;
      addr_d[MEM_TONE_A] = load_addr;
    end else if (tone_write_a) begin
      wen_d[MEM_TONE_A]  = 1'b1;
      addr_d[MEM_TONE_A] = tone_write.addr;
    end else if (axi_grant[WINDOW_TONE_A]) begin
      wen_d[MEM_TONE_A]  = axi_write_q;
      ren_d[MEM_TONE_A]  = !axi_write_q;
      addr_d[MEM_TONE_A] = axi_addr_q;
    end

    if (read_tone_b) begin
      ren_d[MEM_TONE_B]  = 1'b1;
      addr_d[MEM_TONE_B] = load_addr;
    end else if (tone_write_b) begin
      wen_d[MEM_TONE_B]  = 1'b1;
      addr_d[MEM_TONE_B] = tone_write.addr;
    end else if (axi_grant[WINDOW_TONE_B]) begin
      wen_d[MEM_TONE_B]  = axi_write_q;
      ren_d[MEM_TONE_B]  = !axi_write_q;
      addr_d[MEM_TONE_B] = axi_addr_q;
    end

    // IFFT buffers by load or store
    if (load_valid && !load_zero && (load_mem == LOAD_PING)) begin
      ren_d[MEM_PING]  = 1'b1;
      addr_d[MEM_PING] = load_addr;
    end else if (store_ping) begin
      wen_d[MEM_PING]  = 1'b1;
      addr_d[MEM_PING] = store_addr_q;
    end

    if (load_valid && !load_zero && (load_mem == LOAD_PONG)) begin
      ren_d[MEM_PONG]  = 1'b1;
      addr_d[MEM_PONG] = load_addr;
    end else if (store_pong) begin
      wen_d[MEM_PONG]  = 1'b1;
      addr_d[MEM_PONG] = store_addr_q;
    end

    // result SRAMs by store, AXI read and streamer
    if (store_cov) begin
      wen_d[MEM_COV]  = 1'b1;
      addr_d[MEM_COV] = store_addr_q;
    end else if (axi_grant[WINDOW_COV]) begin
      ren_d[MEM_COV]  = 1'b1;
      addr_d[MEM_COV] = axi_addr_q;
    end else if (stream_cov) begin
      ren_d[MEM_COV]  = 1'b1;
      addr_d[MEM_COV] = stream_req_addr;
    end

    if (store_mag) begin
      wen_d[MEM_MAG]  = 1'b1;
      addr_d[MEM_MAG] = store_addr_q;
    end else if (axi_grant[WINDOW_MAG]) begin
      ren_d[MEM_MAG]  = 1'b1;
      addr_d[MEM_MAG] = axi_addr_q;
    end else if (stream_mag) begin
      ren_d[MEM_MAG]  = 1'b1;
      addr_d[MEM_MAG] = stream_req_addr;
    end

    men_d = wen_d | ren_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q        <= 6'd0;
      wen_q        <= 6'd0;
      ren_q        <= 6'd0;
      tone_grant_q <= 1'b0;
      store_mask_q <= 2'd0;
      for (int m = 0; m < 6; m++) begin
        addr_q[m] <= 8'd0;
      end
    end else begin
      men_q        <= men_d;
      wen_q        <= wen_d;
      ren_q        <= ren_d;
      tone_grant_q <= tone_grant;
      for (int m = 0; m < 6; m++) begin
        addr_q[m] <= addr_d[m];
      end
      if (store_any) begin
        store_mask_q <= store_half_q;
      end
    end
  end

  // ---- tone write data and mask ----
  // A waiting AXI write opens the gate whether or not it is granted, which
  // keeps the enable off the arbitration.
  logic tone_data_clk;

  clock_gate u_gate_tone_data (
    .clk         (clk),
    .enable      (tone_grant || (axi_write_q && ((axi_wait_q[WINDOW_TONE_A] && !read_tone_a)
                                                 || (axi_wait_q[WINDOW_TONE_B] && !read_tone_b)))),
    .test_enable (scan_en),
    .gclk        (tone_data_clk)
  );

  always_ff @(posedge tone_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_mask_q <= 4'd0;
    end else if (tone_grant) begin
      tone_mask_q <= 4'b0001;
    end else if (axi_write_q && (axi_grant[WINDOW_TONE_A] || axi_grant[WINDOW_TONE_B])) begin
      tone_mask_q <= {axi_wstrb_q, 1'b0};
    end
  end

  // no reset
  always_ff @(posedge tone_data_clk) begin
    if (tone_grant) begin
      tone_din_q <= {24'd0, tone_write.data};
    end else if (axi_write_q && (axi_grant[WINDOW_TONE_A] || axi_grant[WINDOW_TONE_B])) begin
      tone_din_q <= {axi_wdata_q, 24'd0};
    end
  end

  logic store_clk;

  clock_gate u_gate_store (
    .clk         (clk),
    .enable      (store_any),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_din_q <= store_data;
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      mem_req[m].men  = men_q[m] && !mem_block;
      mem_req[m].wen  = wen_q[m] && !mem_block;
      mem_req[m].ren  = ren_q[m] && !mem_block;
      mem_req[m].addr = addr_q[m];
      mem_req[m].din  = store_din_q;
      mem_req[m].bm   = {{32{store_mask_q[1]}}, {32{store_mask_q[0]}}};
    end
    for (int m = 0; m < 2; m++) begin
      mem_req[m].din = {16'd0, tone_din_q};
      mem_req[m].bm  = {16'd0, {8{tone_mask_q[3]}}, {8{tone_mask_q[2]}}, {8{tone_mask_q[1]}}, {24{tone_mask_q[0]}}};
    end
    mem_req[MEM_COV].bm = {64{1'b1}};
    mem_req[MEM_MAG].bm = {32'd0, {32{1'b1}}};
  end

  assign tone_write_done = tone_grant_q && !mem_block;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_valid && (load_mem == LOAD_PING) && store_ping))
        else $error("load and store meet on u_ifft_ping");
      assert (!(load_valid && (load_mem == LOAD_PONG) && store_pong))
        else $error("load and store meet on u_ifft_pong");
    end
  end

  // ============================================================================
  // AXI access state
  // ============================================================================

  logic [63:0] axi_word;
  logic [63:0] axi_rdata;

  always_comb begin
    case (axi_target_q)
      WINDOW_TONE_A : axi_word = {16'd0, tone_a_q};
      WINDOW_TONE_B : axi_word = {16'd0, tone_b_q};
      WINDOW_COV    : axi_word = cov_q;
      default       : axi_word = {32'd0, mag_q};
    endcase
    if (axi_target_q[1]) begin
      axi_rdata = axi_word;
    end else if (axi_offset4_q) begin
      axi_rdata = {40'd0, axi_word[47:24]};
    end else begin
      axi_rdata = {40'd0, axi_word[23:0]};
    end
  end

  // ---- the accepted access, taken from the held request ----
  logic access_clk;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (bus_accept_q),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  // No reset on the kind, window and offset: they select the response that
  // the bridge takes, and are read only after the accept that loads them.
  always_ff @(posedge access_clk) begin
    if (bus_accept_q) begin
      axi_write_q   <= bus_req.write;
      axi_target_q  <= bus_target;
      axi_offset4_q <= bus_offset4;
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_addr_q    <= 8'd0;
      axi_wdata_q   <= 24'd0;
      axi_wstrb_q   <= 3'd0;
    end else if (bus_accept_q) begin
      axi_addr_q    <= (bus_target == WINDOW_MAG) ? bus_req.addr[9:2] : bus_req.addr[10:3];
      axi_wdata_q   <= bus_req.wdata[23:0];
      axi_wstrb_q   <= bus_req.wstrb[2:0];
    end
  end

  // axi_issue_q follows a granted access to the SRAM pins and to its capture.
  // These registers form the enable and the valid of the response that the
  // bridge takes, so they have no asynchronous reset and change only at
  // clock edges; the bridge clear empties them.
  always_ff @(posedge clk) begin
    if (bridge_clear) begin
      bus_accept_q   <= 1'b0;
      axi_wait_q     <= 4'd0;
      axi_issue_q    <= 3'd0;
      bus_busy_q     <= 1'b0;
      bus_answered_q <= 1'b0;
      bus_resp_valid <= 1'b0;
    end else begin
      bus_accept_q   <= bus_request;
      bus_resp_valid <= 1'b0;
      axi_issue_q    <= {axi_issue_q[1:0], axi_granted};
      bus_answered_q <= bus_resp_valid;
      if (bus_request) begin
        bus_busy_q <= 1'b1;
      end else if (bus_answered_q) begin
        bus_busy_q <= 1'b0;
      end

      if (bus_accept_q) begin
        if (bus_no_access) begin
          bus_resp_valid <= 1'b1;
        end else begin
          axi_wait_q[bus_target] <= 1'b1;
        end
      end

      if (axi_granted) begin
        axi_wait_q <= 4'd0;
      end

      // a request that met the BIST block at the SRAM is tried again
      if (axi_issue_q[0] && mem_block) begin
        axi_wait_q[axi_target_q] <= 1'b1;
        axi_issue_q              <= 3'd0;
      end else if (axi_issue_q[0] && axi_write_q) begin
        bus_resp_valid <= 1'b1;
      end else if (axi_issue_q[2] && !axi_write_q) begin
        bus_resp_valid <= 1'b1;
      end
    end
  end

  // ---- response data, taken by the bridge only with the valid ----
  // The gate opens on the accept and issue flops alone, and the branch
  // conditions select the data, to keep the window decode off the enable.
  logic response_clk;

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (bus_accept_q || axi_issue_q[0] || axi_issue_q[2]),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (bus_accept_q && bus_no_access) begin
      bus_resp.resp  <= bus_req.write ? RESP_SLVERR : RESP_OKAY;
      bus_resp.rdata <= 64'd0;
    end else if (axi_issue_q[0] && axi_write_q) begin
      bus_resp.resp  <= RESP_OKAY;
      bus_resp.rdata <= 64'd0;
    end else if (axi_issue_q[2] && !axi_write_q) begin
      bus_resp.resp  <= RESP_OKAY;
      bus_resp.rdata <= axi_rdata;
    end
  end

  // ============================================================================
  // Results-held flags
  // ============================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_stream <= 2'b00;
      held_fw     <= 2'b00;
    end else begin
      held_stream <= (held_stream & ~release_stream) | hold_set_stream;
      held_fw     <= (held_fw & ~release_fw) | hold_set_fw;
    end
  end

endmodule
