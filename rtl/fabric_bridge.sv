// ============================================================================
// fabric_bridge.sv : toggle handshake between fabric and core
// ============================================================================

module fabric_bridge
  import weevil_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          scan_en,
  input  logic          core_half_clear,
  input  logic          fabric_half_clear,
  input  logic          next_clear,

  // ---- fabric side ----
  input  logic          req_valid,
  input  bus_request_t  req,
  output logic          busy,
  output logic          resp_valid,
  output bus_response_t resp,
  output logic          aborted,
  output logic          clear_active,

  // ---- core side ----
  output logic          bus_req_valid,
  output bus_request_t  bus_req,
  input  logic          bus_resp_valid,
  input  bus_response_t bus_resp
);

  localparam logic [2:0] TAIL_CYCLES = 3'd4;

  // fabric half
  bus_request_t  req_q;
  logic          req_toggle_q;
  logic          resp_seen_q;
  logic          busy_q;
  logic          aborted_q;
  logic [2:0]    tail_q;
  logic          resp_pending;

  // core half
  logic          req_seen_q;
  logic          req_seen_next;
  logic          resp_taken;
  logic          resp_toggle_q;
  bus_response_t resp_q;
  logic          bus_req_valid_q;
  bus_request_t  bus_req_q;
  logic          clear_taken_q;

  // Both clears are copies of one core-clock register that covers either
  // domain's reset, and next_clear is the value they take at the next edge.
  // Each half clears while it is high and ignores the other half meanwhile,
  // so neither half sees a false toggle from the other.  Each half also acts
  // on the other's toggle only while busy_q holds a transfer outstanding, so
  // a toggle pair left unequal shows as a lost access instead of a spurious
  // one.

  // ============================================================================
  // Fabric half
  // ============================================================================

  assign resp_pending = busy_q && (resp_toggle_q != resp_seen_q);

  // ---- request and its toggle ----
  // The toggle shares the gate of the data it qualifies, so that the core
  // samples both from one clock subtree.
  logic req_clk;

  clock_gate u_gate_req (
    .clk         (clk_fabric),
    .enable      (fabric_half_clear || req_valid),
    .test_enable (scan_en),
    .gclk        (req_clk)
  );

  always_ff @(posedge req_clk) begin
    if (fabric_half_clear) begin
      req_q        <= '0;
      req_toggle_q <= 1'b0;
    end else begin
      req_q        <= req;
      req_toggle_q <= !req_toggle_q;
    end
  end

  // ---- transfer state ----
  always_ff @(posedge clk_fabric) begin
    if (fabric_half_clear) begin
      resp_seen_q <= 1'b0;
      busy_q      <= 1'b0;
      aborted_q   <= busy_q || req_valid;
    end else begin
      aborted_q <= 1'b0;

      if (resp_pending) begin
        resp_seen_q <= resp_toggle_q;
        busy_q      <= 1'b0;
      end

      if (req_valid) begin
        busy_q <= 1'b1;
      end
    end
  end

  // ---- clear tail ----
  always_ff @(posedge clk_fabric) begin
    if (fabric_half_clear) begin
      tail_q <= TAIL_CYCLES;
    end else if (tail_q != 3'd0) begin
      tail_q <= tail_q - 3'd1;
    end
  end

  assign busy         = busy_q;
  assign resp_valid   = resp_pending && !fabric_half_clear;
  assign resp         = resp_q;
  assign aborted      = aborted_q;
  assign clear_active = fabric_half_clear || (tail_q != 3'd0);

  // ============================================================================
  // Core half
  // ============================================================================

  // The request reaches the core from registers on the core clock.  The
  // valid is formed from the next values of req_seen_q and the clear, so it
  // falls in the cycle after the response exactly as the toggles do, is low
  // in every cycle of the clear, and rises one core cycle after the fabric
  // toggles.  The core also sees it low from the edge at which the clear's
  // samples rise, one edge before the clear copies: a core reset pulse that
  // no core edge sees releases the core at that edge.
  assign resp_taken    = bus_req_valid_q && bus_resp_valid;
  assign req_seen_next = resp_taken ? req_toggle_q : req_seen_q;

  always_ff @(posedge clk_core) begin
    if (core_half_clear) begin
      req_seen_q      <= 1'b0;
      bus_req_valid_q <= 1'b0;
    end else begin
      req_seen_q      <= req_seen_next;
      bus_req_valid_q <= !next_clear && busy_q && (req_toggle_q != req_seen_next);
    end
  end

  // ---- response and its toggle ----
  logic resp_clk;

  clock_gate u_gate_resp (
    .clk         (clk_core),
    .enable      (core_half_clear || resp_taken),
    .test_enable (scan_en),
    .gclk        (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (core_half_clear) begin
      resp_toggle_q <= 1'b0;
      resp_q        <= '0;
    end else begin
      resp_toggle_q <= !resp_toggle_q;
      resp_q        <= bus_resp;
    end
  end

  // ---- request copy ----
  // req_q moves only at a fabric edge that leaves busy_q set or that the
  // clear reaches, and the copy follows at the next core edge.
  // clear_taken_q holds the clear for that edge, because a clear of one core
  // cycle has already fallen by then.
  logic bus_req_clk;

  always_ff @(posedge clk_core) begin
    clear_taken_q <= fabric_half_clear;
  end

  clock_gate u_gate_bus_req (
    .clk         (clk_core),
    .enable      (busy_q || clear_taken_q),
    .test_enable (scan_en),
    .gclk        (bus_req_clk)
  );

  // The fabric half holds req_q while the request is pending.
  always_ff @(posedge bus_req_clk) begin
    bus_req_q <= req_q;
  end

  assign bus_req_valid = bus_req_valid_q && !next_clear;
  assign bus_req       = bus_req_q;

  // ---- check ----
  always_ff @(posedge clk_core) begin
    assert (!(bus_req_valid_q && core_half_clear))
      else $error("fabric_bridge: request valid during the clear");
  end

endmodule
