// ============================================================================
// axi_slave.sv : AXI4-Lite slave on the fabric clock
// ============================================================================

module axi_slave
  import weevil_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          core_rst_n,
  input  logic          scan_en,

  // ---- AXI4-Lite ----
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [15:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [15:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_irq,
  input  logic          irq_core,

  // ---- configuration registers ----
  output logic          csr_wr_valid,
  output logic [6:0]    csr_wr_addr,
  output logic [31:0]   csr_wr_data,
  output logic [3:0]    csr_wr_strb,
  input  logic          csr_wr_hit,
  output logic [6:0]    csr_rd_addr,
  input  logic [31:0]   csr_rd_data,
  input  logic          csr_rd_hit,
  output logic          csr_latch_valid,
  output logic [31:0]   csr_latch_data,

  // ---- bridge, fabric side ----
  output logic          bridge_req_valid,
  output bus_request_t  bridge_req,
  input  logic          bridge_resp_valid,
  input  bus_response_t bridge_resp,
  input  logic          bridge_aborted,
  input  logic          bridge_clear_active
);

  localparam logic [6:0] OFFSET_READ_LATCH = 7'h40;

  // ---- pin registers ----
  logic        awvalid_q;
  logic [15:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [15:0] araddr_q;

  // ---- access in service ----
  logic        write_ready_q;
  logic        read_ready_q;
  logic        bridge_q;
  logic        handshake_q;
  logic        accept;
  logic        idle;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] data_q;
  logic [3:0]  strb_q;

  logic        write_waiting;
  logic        read_waiting;
  logic        start;
  logic        in_config;
  logic        in_core;
  logic        in_tone;
  logic        in_cov;
  logic        in_mag;
  logic        upper_half;
  logic        local_access;
  logic [1:0]  local_resp;
  logic [31:0] local_data;
  logic        answer;
  logic [1:0]  answer_resp;
  logic [31:0] answer_data;
  logic        response_open;
  logic        write_answer;
  logic        read_answer;

  // ============================================================================
  // Pin registers
  // ============================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q  <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    awaddr_q <= axi_awaddr;
    wdata_q  <= axi_wdata;
    wstrb_q  <= axi_wstrb;
    araddr_q <= axi_araddr;
  end

  // ============================================================================
  // Acceptance
  // ============================================================================

  // The ready pulse goes out one cycle after the registered valid is seen.
  // The master still holds the address then, so the registered copy taken
  // here is the one handshaken on the next edge.  The cycle in which a ready
  // is high is the accept cycle of the sequence: the ready registers are the
  // sequence's accept state.  A master out of reset holds its valids through
  // that cycle, so the handshake follows; handshake_q records whether it took
  // place, which matters only when rst_fabric_n falls inside the cycle.
  assign accept        = write_ready_q || read_ready_q;
  assign idle          = !accept && !bridge_q;
  assign write_waiting = awvalid_q && wvalid_q;
  assign read_waiting  = arvalid_q;
  assign response_open = axi_bvalid || axi_rvalid;
  assign start         = idle && !response_open && !clear && !bridge_clear_active && (write_waiting || read_waiting);

  // One register serves awready and wready, and one arready.  Only these two
  // registers read the core reset as the fabric clock sees it, which falls at
  // once, so that no ready rises at a fabric edge after rst_core_n has fallen.
  // A fall close to an edge may be taken at that edge or not; with a single
  // register for each direction, and the two directions exclusive, either
  // outcome leaves the pins and the sequence in step.  Neither register has
  // an asynchronous reset, because the configuration write and, through
  // handshake_q, the bridge request are formed from them and may change only
  // at fabric edges: the fabric reset empties the valid registers at once,
  // which takes the readies low at the next edge, and the sampled clear
  // holds them there.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= start && write_waiting && core_rst_n;
      read_ready_q  <= start && !write_waiting && core_rst_n;
    end
  end

  assign axi_awready = write_ready_q;
  assign axi_wready  = write_ready_q;
  assign axi_arready = read_ready_q;

  // The handshake itself: a ready is high for one cycle, and the transfer
  // takes place at the edge that ends it only if the master still drives the
  // valids then.  A master in reset drives them low (the AMBA AXI protocol
  // specification, section A3.1.2), so a ready cycle that rst_fabric_n cuts
  // short leaves this register low, and the access never reaches the
  // bridge.  The register samples the valid pins without an asynchronous
  // reset, since it forms the bridge request's enable; the sampled clear
  // holds it low while the fabric reset lasts.
  always_ff @(posedge clk) begin
    if (clear) begin
      handshake_q <= 1'b0;
    end else begin
      handshake_q <= (write_ready_q && axi_awvalid && axi_wvalid) || (read_ready_q && axi_arvalid);
    end
  end

  // Loaded in every idle cycle, since nothing reads the access until the
  // ready pulse, and this keeps the clear and the handshake off the enable.
  always_ff @(posedge clk) begin
    if (idle) begin
      write_q <= write_waiting;
      addr_q  <= write_waiting ? awaddr_q : araddr_q;
      data_q  <= wdata_q;
      strb_q  <= wstrb_q;
    end
  end

  // ============================================================================
  // Address decode
  // ============================================================================

  assign in_config  = addr_q[15:7] == 9'h000;
  assign in_core    = addr_q[15:7] == 9'h001;
  assign in_tone    = addr_q[15:12] == 4'h1;
  assign in_cov     = addr_q[15:11] == 5'b00100;
  assign in_mag     = addr_q[15:10] == 6'b001010;
  assign upper_half = addr_q[2];

  assign csr_wr_addr = addr_q[6:0];
  assign csr_wr_data = data_q;
  assign csr_wr_strb = strb_q;
  assign csr_rd_addr = in_cov ? OFFSET_READ_LATCH : addr_q[6:0];

  // ---- accesses answered in the fabric ----
  always_comb begin
    local_access = 1'b1;
    local_resp   = RESP_OKAY;
    local_data   = '0;
    if (write_q) begin
      if (in_config) begin
        if (csr_wr_hit) begin
          local_resp = RESP_OKAY;
        end else if (csr_rd_hit) begin
          local_resp = RESP_SLVERR;
        end else begin
          local_resp = RESP_DECERR;
        end
      end else if (in_core || (in_tone && upper_half)) begin
        local_access = 1'b0;
      end else if (in_tone || in_cov || in_mag) begin
        local_resp = RESP_SLVERR;
      end else begin
        local_resp = RESP_DECERR;
      end
    end else begin
      if (in_config || (in_cov && upper_half)) begin
        local_resp = csr_rd_hit ? RESP_OKAY : RESP_DECERR;
        local_data = csr_rd_data;
      end else if (in_core || in_tone || in_cov || in_mag) begin
        local_access = 1'b0;
      end else begin
        local_resp = RESP_DECERR;
      end
    end
  end

  assign csr_wr_valid = accept && write_q && in_config && csr_wr_hit;

  // ---- accesses through the bridge ----
  // The bridge takes an access in the cycle after its handshake, from the
  // access registers, which bridge_q holds until the answer.
  assign bridge_req_valid  = handshake_q && bridge_q;
  assign bridge_req.write  = write_q;
  assign bridge_req.addr   = addr_q;
  assign bridge_req.wdata  = data_q;
  assign bridge_req.wstrb  = strb_q;

  // A u_cov read at offset 0 keeps bits 63:32 for the read at offset 4.
  assign csr_latch_valid = bridge_q && bridge_resp_valid && !bridge_aborted && !write_q && in_cov && (bridge_resp.resp == RESP_OKAY);
  assign csr_latch_data  = bridge_resp.rdata[63:32];

  // ============================================================================
  // Sequence
  // ============================================================================

  // The sequence returns to idle with the answer and waits there while the
  // response is open, so the ready inputs reach only the valid registers.
  // The bridge state has no asynchronous reset either: it forms the bridge
  // request's enable, and it ends with the answer, which the bridge gives as
  // SLVERR when its clear cuts the access off, or with the sampled clear.
  always_ff @(posedge clk) begin
    if (clear) begin
      bridge_q <= 1'b0;
    end else if (accept) begin
      bridge_q <= !local_access;
    end else if (answer) begin
      bridge_q <= 1'b0;
    end
  end

  // ============================================================================
  // Responses
  // ============================================================================

  // An access that the bridge clear cut off completes with SLVERR and data 0.
  // The fabric reset drops the access in service instead, since the master is
  // reset with the slave: the valid registers are held low while the reset
  // lasts, and the sampled clear, which outlasts it, gives no answer.
  always_comb begin
    answer      = 1'b0;
    answer_resp = local_resp;
    answer_data = local_data;
    if (clear) begin
      answer = 1'b0;
    end else if (accept) begin
      answer = local_access;
    end else if (bridge_q) begin
      answer      = bridge_aborted || bridge_resp_valid;
      answer_resp = bridge_aborted ? RESP_SLVERR : bridge_resp.resp;
      answer_data = bridge_aborted ? 32'h0000_0000 : bridge_resp.rdata[31:0];
    end
  end

  assign write_answer = answer && write_q;
  assign read_answer  = answer && !write_q;

  // The ready pins reach only these two registers, through their hold terms.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= RESP_OKAY;
      axi_rvalid <= 1'b0;
    end else begin
      axi_bvalid <= write_answer || (axi_bvalid && !axi_bready);
      axi_rvalid <= read_answer || (axi_rvalid && !axi_rready);
      if (write_answer) begin
        axi_bresp <= answer_resp;
      end
    end
  end

  // ---- read data ----
  logic rdata_clk;

  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_answer),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_rdata <= answer_data;
      axi_rresp <= answer_resp;
    end
  end

  // ---- interrupt ----
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= irq_core;
    end
  end

endmodule
