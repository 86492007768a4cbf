// ============================================================================
// regfile.sv : complex register file with lane, load and store ports
// ============================================================================

module regfile
  import weevil_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ---- lane read ports, 2n and 2n+1 for lane n, entry a cycle ahead ----
  input  logic [2*LANES-1:0]            read_valid,
  input  logic [2*LANES*4-1:0]          read_entry,
  output logic [2*LANES*32-1:0]         read_data,

  // ---- lane write ports, from wb_q, with a one-hot copy of the entry ----
  input  logic [LANES-1:0]              lane_write,
  input  logic [LANES*4-1:0]            lane_entry,
  input  logic [LANES*RF_ENTRIES-1:0]   lane_pick,
  input  logic [LANES*64-1:0]           lane_data,

  // ---- load port ----
  input  logic                          load_write,
  input  logic [3:0]                    load_entry,
  input  logic [31:0]                   load_data,

  // ---- store port, one-hot select of an entry or a lane ----
  input  logic                          store_valid,
  input  logic [RF_ENTRIES+LANES-1:0]   store_pick,
  output logic [63:0]                   store_q,

  output logic                          conflict_q
);

  logic [31:0] entry_q [RF_ENTRIES];

  // ============================================================================
  // Load port register
  // ============================================================================

  logic [RF_ENTRIES-1:0] load_pick_q;
  logic [31:0]           load_q;
  logic                  load_write_q;
  logic                  load_clk;

  // The select clears in the edge after a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write_q <= 1'b0;
    end else begin
      load_write_q <= load_write;
    end
  end

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (load_write || load_write_q),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pick_q <= '0;
    end else begin
      load_pick_q <= load_write ? (RF_ENTRIES'(1) << load_entry) : '0;
    end
  end

  always_ff @(posedge clk) begin
    load_q <= load_data;
  end

  // ============================================================================
  // Write ports
  // ============================================================================

  // Lower-numbered lane wins, load port last. Every write select is a
  // register bit of its own, so each entry's select starts from a flop.
  logic [RF_ENTRIES-1:0] entry_write;
  logic [31:0]           entry_data [RF_ENTRIES];
  logic                  conflict;

  always_comb begin
    conflict = 1'b0;
    for (int e = 0; e < RF_ENTRIES; e++) begin
      entry_write[e] = load_pick_q[e];
      entry_data[e]  = load_q;
      for (int n = LANES - 1; n >= 0; n--) begin
        if (lane_pick[n*RF_ENTRIES + e]) begin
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

  // Each port registers its one-hot select beside its multiplexer, in one
  // copy per group of 16 data bits, so that no select drives more than 16
  // gates.  Keep stops synthesis from merging the copies.
  localparam int READ_GROUPS = 2;
  localparam int GROUP_BITS  = 32 / READ_GROUPS;

  for (genvar p = 0; p < 2 * LANES; p++) begin : g_read
    logic [RF_ENTRIES-1:0] pick;
    logic                  valid_q;
    logic                  read_clk;

    assign pick = read_valid[p] ? (RF_ENTRIES'(1) << read_entry[p*4 +: 4]) : '0;

    // The selects clear in the edge after a read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= read_valid[p];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid[p] || valid_q),
      .test_enable (scan_en),
      .gclk        (read_clk)
    );

    for (genvar g = 0; g < READ_GROUPS; g++) begin : g_group
      logic [RF_ENTRIES-1:0] pick_q;
      logic [GROUP_BITS-1:0] data;

      (* keep *)
      always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
          pick_q <= '0;
        end else begin
          pick_q <= pick;
        end
      end

      always_comb begin
        data = '0;
        for (int e = 0; e < RF_ENTRIES; e++) begin
          data |= {GROUP_BITS{pick_q[e]}} & entry_q[e][g*GROUP_BITS +: GROUP_BITS];
        end
      end

      assign read_data[p*32 + g*GROUP_BITS +: GROUP_BITS] = data;
    end

    // A lane reading an entry in the cycle a lane writes it gets the old value
    always_ff @(posedge clk) begin
      for (int n = 0; n < LANES; n++) begin
        if (rst_n && lane_write[n]) begin
          assert (!g_group[0].pick_q[lane_entry[n*4 +: 4]])
            else $error("lane %0d reads entry %0d through the register file while lane %0d writes it",
                        p / 2, lane_entry[n*4 +: 4], n);
        end
      end
    end
  end

  // ============================================================================
  // Store port
  // ============================================================================

  // An entry is widened to 32 bits per part, a lane's write-back is taken
  // whole, and no select stores zero.
  logic [63:0] store_data;

  always_comb begin
    store_data = 64'd0;
    for (int e = 0; e < RF_ENTRIES; e++) begin
      store_data |= {64{store_pick[e]}} & {{16{entry_q[e][31]}}, entry_q[e][31:16],
                                            {16{entry_q[e][15]}}, entry_q[e][15:0]};
    end
    for (int n = 0; n < LANES; n++) begin
      store_data |= {64{store_pick[RF_ENTRIES + n]}} & lane_data[n*64 +: 64];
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
