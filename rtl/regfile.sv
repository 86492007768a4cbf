// ============================================================================
// regfile.sv : complex register file with lane, load and store ports
// ============================================================================

module regfile
  import weevil_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ---- lane read ports, 2n and 2n+1 for lane n ----
  input  logic [2*LANES-1:0]            read_en,
  input  logic [2*LANES*4-1:0]          read_entry,
  output logic [2*LANES*32-1:0]         read_data,

  // ---- lane write ports, from wb_q ----
  input  logic [LANES-1:0]              lane_write,
  input  logic [LANES*4-1:0]            lane_entry,
  input  logic [LANES*64-1:0]           lane_data,

  // ---- load port ----
  input  logic                          load_write,
  input  logic [3:0]                    load_entry,
  input  logic [31:0]                   load_data,

  // ---- store port ----
  input  logic                          store_valid,
  input  logic [1:0]                    store_source,
  input  logic [3:0]                    store_select,
  output logic                          store_valid_q,
  output logic [63:0]                   store_q,

  output logic                          conflict_q
);

  localparam logic [1:0] STORE_ENTRY = 2'd0;
  localparam logic [1:0] STORE_LANE  = 2'd1;

  logic [31:0] entry_q [RF_ENTRIES];

  // ============================================================================
  // Load port register
  // ============================================================================

  logic        load_write_q;
  logic [3:0]  load_entry_q;
  logic [31:0] load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write_q <= 1'b0;
      load_entry_q <= 4'd0;
    end else begin
      load_write_q <= load_write;
      load_entry_q <= load_entry;
    end
  end

  always_ff @(posedge clk) begin
    load_q <= load_data;
  end

  // ============================================================================
  // Write ports
  // ============================================================================

  // Lower-numbered lane wins, load port last
  logic [RF_ENTRIES-1:0] entry_write;
  logic [31:0]           entry_data [RF_ENTRIES];
  logic                  conflict;

  always_comb begin
    conflict = 1'b0;
    for (int e = 0; e < RF_ENTRIES; e++) begin
      entry_write[e] = 1'b0;
      entry_data[e]  = load_q;
      if (load_write_q && (load_entry_q == 4'(e))) begin
        entry_write[e] = 1'b1;
      end
      for (int n = LANES - 1; n >= 0; n--) begin
        if (lane_write[n] && (lane_entry[n*4 +: 4] == 4'(e))) begin
          if (entry_write[e]) begin
            conflict = 1'b1;
          end
          entry_write[e] = 1'b1;
          entry_data[e]  = {lane_data[n*64+32 +: 16], lane_data[n*64 +: 16]};
        end
      end
    end
  end

  // ---- entries, one clock gate each ----
  for (genvar e = 0; e < RF_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [31:0] value_q;

    always_ff @(posedge entry_clk) begin
      value_q <= entry_data[e];
    end

    assign entry_q[e] = value_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_q <= 1'b0;
    end else begin
      conflict_q <= conflict;
    end
  end

  // ============================================================================
  // Read ports
  // ============================================================================

  always_comb begin
    for (int p = 0; p < 2 * LANES; p++) begin
      read_data[p*32 +: 32] = entry_q[read_entry[p*4 +: 4]];
    end
  end

  // A lane reading an entry in the cycle a lane writes it gets the old value
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2 * LANES; p++) begin
      for (int n = 0; n < LANES; n++) begin
        if (rst_n && read_en[p] && lane_write[n]) begin
          assert (read_entry[p*4 +: 4] != lane_entry[n*4 +: 4])
            else $error("lane %0d reads entry %0d through the register file while lane %0d writes it",
                        p / 2, read_entry[p*4 +: 4], n);
        end
      end
    end
  end

  // ============================================================================
  // Store port
  // ============================================================================

  logic [31:0] store_entry_word;
  logic [63:0] store_data;

  assign store_entry_word = entry_q[store_select];

  always_comb begin
    case (store_source)
      STORE_ENTRY : store_data = {{16{store_entry_word[31]}}, store_entry_word[31:16],
                                  {16{store_entry_word[15]}}, store_entry_word[15:0]};
      STORE_LANE  : store_data = lane_data[store_select[1:0]*64 +: 64];
      default     : store_data = 64'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid_q <= 1'b0;
    end else begin
      store_valid_q <= store_valid;
    end
  end

  logic store_clk;

  clock_gate u_gate_store (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_q <= store_data;
  end

endmodule
