// ============================================================================
// fabric_bridge.sv : toggle handshake between fabric and core
// ============================================================================

module fabric_bridge
  import weevil_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_fabric,
  input  logic          bridge_clear_core,
  input  logic          bridge_clear_fabric,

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

  logic          clear_both;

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
  logic          resp_toggle_q;
  bus_response_t resp_q;
  logic          req_pending;

  // Each half clears while either domain's clear is high and ignores the
  // other half meanwhile.  The core's clear starts and ends before the
  // fabric's, so a half cleared alone would otherwise see a false toggle.
  assign clear_both = bridge_clear_core || bridge_clear_fabric;

  // ============================================================================
  // Fabric half
  // ============================================================================

  assign resp_pending = resp_toggle_q != resp_seen_q;

  always_ff @(posedge clk_fabric) begin
    if (clear_both) begin
      req_q        <= '0;
      req_toggle_q <= 1'b0;
      resp_seen_q  <= 1'b0;
      busy_q       <= 1'b0;
      aborted_q    <= busy_q || req_valid;
    end else begin
      aborted_q <= 1'b0;

      if (resp_pending) begin
        resp_seen_q <= resp_toggle_q;
        busy_q      <= 1'b0;
      end

      if (req_valid) begin
        req_q        <= req;
        req_toggle_q <= !req_toggle_q;
        busy_q       <= 1'b1;
      end
    end
  end

  // ---- clear tail ----
  always_ff @(posedge clk_fabric) begin
    if (clear_both) begin
      tail_q <= TAIL_CYCLES;
    end else if (tail_q != 3'd0) begin
      tail_q <= tail_q - 3'd1;
    end
  end

  assign busy         = busy_q;
  assign resp_valid   = resp_pending && !clear_both;
  assign resp         = resp_q;
  assign aborted      = aborted_q;
  assign clear_active = clear_both || (tail_q != 3'd0);

  // ============================================================================
  // Core half
  // ============================================================================

  assign req_pending = req_toggle_q != req_seen_q;

  always_ff @(posedge clk_core) begin
    if (clear_both) begin
      req_seen_q    <= 1'b0;
      resp_toggle_q <= 1'b0;
      resp_q        <= '0;
    end else if (req_pending && bus_resp_valid) begin
      req_seen_q    <= req_toggle_q;
      resp_toggle_q <= !resp_toggle_q;
      resp_q        <= bus_resp;
    end
  end

  assign bus_req_valid = req_pending && !clear_both;
  assign bus_req       = req_q;

endmodule
