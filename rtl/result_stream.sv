// ============================================================================
// result_stream.sv : covariance and magnitude beats to the east port
// ============================================================================

module result_stream
  import weevil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ---- halves to send ----
  input  logic [1:0]  held_stream,
  output logic [1:0]  release_stream,
  output logic        stream_begin,
  output logic        stream_next_half,

  // ---- SRAM reads through load_store ----
  output logic        stream_req_valid,
  output logic        stream_req_mag,
  output logic [7:0]  stream_req_addr,
  input  logic        stream_grant,
  input  logic [63:0] cov_q,
  input  logic [31:0] mag_q,

  // ---- east port ----
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_ready
);

  localparam int COV_READS = 72;
  localparam int READS     = 200;
  localparam int DEPTH     = 2;

  localparam logic [1:0] KIND_COV      = 2'd1;
  localparam logic [1:0] KIND_MAG_LOW  = 2'd2;
  localparam logic [1:0] KIND_MAG_HIGH = 2'd3;

  // ============================================================================
  // Read side
  // ============================================================================

  // The request comes from registers. Their values for the next read are
  // computed from the index before the grant moves it.
  logic       active_q;
  logic       half_q;
  logic       last_half_q;
  logic [7:0] read_index_q;
  logic [1:0] reserved_q;
  logic       more_q;
  logic       is_mag_q;
  logic       beat_start_q;
  logic       last_read_q;
  logic [6:0] read_addr_q;
  logic       pop;
  logic       finish_q;

  assign stream_req_valid = active_q && more_q && (!beat_start_q || !reserved_q[1]);
  assign stream_req_mag   = is_mag_q;
  assign stream_req_addr  = {half_q, read_addr_q};

  // The last beat releases its half a cycle after it transfers, so that
  // res_ready stays off the results-held flags.
  assign release_stream = {2{finish_q}} & {half_q, !half_q};

  // The half taken next, the other one first
  assign stream_begin     = !active_q && (held_stream != 2'b00);
  assign stream_next_half = held_stream[!last_half_q] ? !last_half_q : last_half_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      half_q      <= 1'b0;
      last_half_q <= 1'b1;
    end else if (!active_q) begin
      if (stream_begin) begin
        active_q <= 1'b1;
        half_q   <= stream_next_half;
      end
    end else if (finish_q) begin
      active_q    <= 1'b0;
      last_half_q <= half_q;
    end
  end

  // ---- read index and flags ----
  // A grant steps them and the first idle cycle after a half rewinds them,
  // so the gate does the holding in between. The rewind flag resets to 1 to
  // keep the gate open during a reset, because a simulation that starts with
  // the reset low sees no reset edge and would leave more_q and
  // beat_start_q at 0.
  logic rewind_q;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_q <= 1'b1;
    end else begin
      rewind_q <= active_q && finish_q;
    end
  end

  clock_gate u_gate_read (
    .clk         (clk),
    .enable      (stream_grant || rewind_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= 8'd0;
      more_q       <= 1'b1;
      is_mag_q     <= 1'b0;
      beat_start_q <= 1'b1;
      last_read_q  <= 1'b0;
      read_addr_q  <= 7'd0;
    end else if (!active_q) begin
      read_index_q <= 8'd0;
      more_q       <= 1'b1;
      is_mag_q     <= 1'b0;
      beat_start_q <= 1'b1;
      last_read_q  <= 1'b0;
      read_addr_q  <= 7'd0;
    end else begin
      read_index_q <= read_index_q + 8'd1;
      more_q       <= (read_index_q != 8'(READS - 1));
      is_mag_q     <= (read_index_q >= 8'(COV_READS - 1));
      beat_start_q <= (read_index_q < 8'(COV_READS - 1)) || read_index_q[0];
      last_read_q  <= (read_index_q == 8'(READS - 2));
      read_addr_q  <= (read_index_q == 8'(COV_READS - 1)) ? 7'd0 : read_addr_q + 7'd1;
    end
  end

  // ---- beats reserved in flight and in the buffer, so a read never overruns it ----
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= 2'd0;
    end else begin
      reserved_q <= reserved_q + 2'(stream_grant && beat_start_q) - 2'(pop);
    end
  end

  // ---- reads in flight, data in the capture register three cycles after the grant ----
  logic [1:0] kind_line_q [3];
  logic [2:0] last_line_q;
  logic [1:0] read_kind;

  always_comb begin
    if (!is_mag_q) begin
      read_kind = KIND_COV;
    end else if (beat_start_q) begin
      read_kind = KIND_MAG_LOW;
    end else begin
      read_kind = KIND_MAG_HIGH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 3; d++) begin
        kind_line_q[d] <= 2'd0;
      end
      last_line_q <= 3'd0;
    end else begin
      kind_line_q[0] <= stream_grant ? read_kind : 2'd0;
      kind_line_q[1] <= kind_line_q[0];
      kind_line_q[2] <= kind_line_q[1];
      last_line_q    <= {last_line_q[1:0], stream_grant && last_read_q};
    end
  end

  // ============================================================================
  // Skid buffer
  // ============================================================================

  logic [31:0] low_q;
  // Each entry is written from its own gated block.  The entries are packed,
  // so that synthesis keeps them as flops rather than a memory with a write
  // port on each gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][64:0] buffer_q;
  /* verilator lint_on MULTIDRIVEN */
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  count_q;
  logic        push;
  logic [64:0] push_data;

  assign push      = (kind_line_q[2] == KIND_COV) || (kind_line_q[2] == KIND_MAG_HIGH);
  assign push_data = (kind_line_q[2] == KIND_COV) ? {last_line_q[2], cov_q} : {last_line_q[2], mag_q, low_q};

  // ---- low magnitude word ----
  logic low_clk;

  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (kind_line_q[2] == KIND_MAG_LOW),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (kind_line_q[2] == KIND_MAG_LOW) begin
      low_q <= mag_q;
    end
  end

  // ---- buffer entries, one gate each ----
  // A push is a covariance or high magnitude word, both with kind bit 0 set.
  for (genvar k = 0; k < DEPTH; k++) begin : g_buffer
    logic buffer_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (kind_line_q[2][0] && (write_pointer_q == 1'(k))),
      .test_enable (scan_en),
      .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q[k] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      count_q         <= 2'd0;
    end else begin
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q  <= read_pointer_q ^ pop;
      count_q         <= count_q + 2'(push) - 2'(pop);
    end
  end

  // ============================================================================
  // Output registers beside the east pins
  // ============================================================================

  // res_ready acts here directly, so a beat moves on the edge it is accepted.
  // The load conditions with and without res_ready come from registers and
  // are kept, so res_ready meets only the 2:1 select of the pop. The pop
  // enables the clock gate of the data and last registers, which spread
  // along the east edge.
  (* keep *) logic take_ready;
  (* keep *) logic take_wait;
  logic            data_clk;

  assign take_ready = (count_q != 2'd0);
  assign take_wait  = (count_q != 2'd0) && !res_valid;
  assign pop        = res_ready ? take_ready : take_wait;

  clock_gate u_gate_data (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
      res_last <= 1'b0;
    end else begin
      res_data <= buffer_q[read_pointer_q][63:0];
      res_last <= buffer_q[read_pointer_q][64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      finish_q  <= 1'b0;
    end else begin
      finish_q <= res_valid && res_ready && res_last;
      if (pop) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
