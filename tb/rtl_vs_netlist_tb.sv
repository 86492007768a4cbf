// ============================================================================
// rtl_vs_netlist_tb.sv : RTL and netlist units simulated side by side
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One compared signal
// ============================================================================

// A bit is compared in every cycle in which the RTL knows its value.  Data
// registers without reset start unknown on both sides, and a register with
// reset can load them, so an unknown RTL bit proves nothing.  An unknown
// netlist bit against a known RTL bit is a mismatch, and a bit that the RTL
// never knows fails.  MASK holds the register bits that have a flop of their
// name in the netlist.  Synthesis removes constant flops, so the RTL bits of
// CONSTANT, which have none, must keep their first known value.
module rtl_vs_netlist_item #(
  parameter string      NAME     = "",
  parameter int         WIDTH    = 1,
  parameter [WIDTH-1:0] MASK     = {WIDTH{1'b1}},
  parameter [WIDTH-1:0] CONSTANT = '0,
  parameter bit         REGISTER = 1'b0
) (
  input logic             clk,
  input logic             enable,
  input logic             report,
  input logic [WIDTH-1:0] rtl,
  input logic [WIDTH-1:0] netlist
);

  bit   [WIDTH-1:0] known;
  bit   [WIDTH-1:0] seen = '0;
  bit   [WIDTH-1:0] first;
  bit   [WIDTH-1:0] held;
  logic [WIDTH-1:0] difference;
  integer           mismatches = 0;
  integer           changes    = 0;
  string            bits;

  always @(negedge clk) begin
    if (enable) begin
      // x ^ x is x, which a two-state bit takes for 0
      known = ~(rtl ^ rtl) & (MASK | CONSTANT);

      // ---- constant bits ----
      if (((rtl ^ held) & known & seen & CONSTANT) != '0) begin
        changes = changes + 1;
      end
      first = known & ~seen;
      held  = (held & ~first) | (rtl & first);
      seen  = seen | known;

      // ---- compare ----
      difference = (rtl ^ netlist) & known & MASK;
      if (difference !== '0) begin
        mismatches = mismatches + 1;
        if (mismatches <= 3) begin
          bits = "";
          for (int position = 0; position < WIDTH; position++) begin
            if ((difference[position] !== 1'b0) && (bits.len() < 40)) begin
              bits = $sformatf("%s %0d", bits, position);
            end
          end
          $display("MISMATCH cycle %0d %s, rtl %h netlist %h, bits%s",
                   rtl_vs_netlist_tb.cycle, NAME, rtl, netlist, bits);
        end
      end
    end
  end

  always @(posedge report) begin
    if (REGISTER) begin
      rtl_vs_netlist_tb.register_bits += $countones(MASK);
    end else begin
      rtl_vs_netlist_tb.output_bits += $countones(MASK);
    end
    rtl_vs_netlist_tb.mismatches += mismatches;
    if (mismatches != 0) begin
      $display("FAIL %s: %0d cycles with a mismatch", NAME, mismatches);
      rtl_vs_netlist_tb.failures += 1;
    end
    if (changes != 0) begin
      $display("FAIL %s: bits without a flop of their name changed in %0d cycles", NAME, changes);
      rtl_vs_netlist_tb.failures += 1;
    end
    if (seen != (MASK | CONSTANT)) begin
      $display("FAIL %s: %0d bits never known in the RTL", NAME, $countones((MASK | CONSTANT) & ~seen));
      rtl_vs_netlist_tb.failures += 1;
    end
  end

endmodule

// ============================================================================
// Bench
// ============================================================================

// Compiled with LANE for a lane, otherwise for the tone unit.  The script
// names the unit's two sides rtl_<unit> and netlist_<unit>.
module rtl_vs_netlist_tb;

  localparam real HALF_PERIOD = 5.0;

  logic   clk    = 1'b0;
  logic   rst_n  = 1'b0;
  logic   enable = 1'b0;
  logic   report = 1'b0;
  integer cycle  = 0;
  integer cycles = 2000;
  integer seed   = 1;

  integer output_bits   = 0;
  integer register_bits = 0;
  integer mismatches    = 0;
  integer failures      = 0;

  always #(HALF_PERIOD) clk = ~clk;

  `define COMPARE(port, width) \
    rtl_vs_netlist_item #(.NAME(`"port`"), .WIDTH(width)) u_``port ( \
      .clk (clk), .enable (enable), .report (report), .rtl (rtl_``port), .netlist (netlist_``port));

`ifdef LANE

  // ============================================================================
  // Lane
  // ============================================================================

  // Operations are random in every field but two.  The operand-A lane names
  // one of the two lanes, and the A conjugate is low, as proc_core ties it.
  logic        op_valid;
  logic [1:0]  op_acc;
  logic        op_conj_b;
  logic        op_a_bypass;
  logic [1:0]  op_a_lane;
  logic [1:0]  op_b_source;
  logic [1:0]  op_b_select;
  logic        op_write_back;
  logic [4:0]  op_shift;
  logic        op_wide;
  logic        op_rf_write;
  logic [3:0]  op_rf_entry;
  logic [31:0] rf_a;
  logic [31:0] rf_b;
  logic [63:0] bypass;
  logic [15:0] cos_q;
  logic [15:0] sin_q;

  `define LANE_SIDE(side) \
    wire [63:0] side``_wb_q; \
    wire        side``_wb_write_q; \
    wire [3:0]  side``_wb_entry_q; \
    wire [15:0] side``_wb_pick_q; \
    wire        side``_overflow_q; \
    side``_lane u_``side``_lane ( \
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), \
      .op_valid (op_valid), .op_acc (op_acc), .op_conj_a (1'b0), .op_conj_b (op_conj_b), \
      .op_a_bypass (op_a_bypass), .op_a_lane (op_a_lane), .op_b_source (op_b_source), \
      .op_b_select (op_b_select), .op_write_back (op_write_back), .op_shift (op_shift), \
      .op_wide (op_wide), .op_rf_write (op_rf_write), .op_rf_entry (op_rf_entry), \
      .rf_a (rf_a), .rf_b (rf_b), .bypass (bypass), .cos_q (cos_q), .sin_q (sin_q), \
      .wb_q (side``_wb_q), .wb_write_q (side``_wb_write_q), .wb_entry_q (side``_wb_entry_q), \
      .wb_pick_q (side``_wb_pick_q), .overflow_q (side``_overflow_q));

  `LANE_SIDE(rtl)
  `LANE_SIDE(netlist)

  `COMPARE(wb_q, 64)
  `COMPARE(wb_write_q, 1)
  `COMPARE(wb_entry_q, 4)
  `COMPARE(wb_pick_q, 16)
  `COMPARE(overflow_q, 1)

  task automatic operation(input bit idle);
    op_valid      = !idle && ($random(seed) % 4 != 0);
    op_acc        = $random(seed);
    op_conj_b     = $random(seed);
    op_a_bypass   = $random(seed);
    op_a_lane     = $random(seed) & 1;
    op_b_source   = $random(seed);
    op_b_select   = $random(seed);
    op_write_back = $random(seed);
    op_shift      = $random(seed);
    op_wide       = $random(seed);
    op_rf_write   = $random(seed);
    op_rf_entry   = $random(seed);
    rf_a          = $random(seed);
    rf_b          = $random(seed);
    bypass        = {$random(seed), $random(seed)};
    cos_q         = $random(seed);
    sin_q         = $random(seed);
  endtask

  task automatic idle();
    operation(1'b1);
  endtask

  task automatic step();
    operation(1'b0);
  endtask

`else

  // ============================================================================
  // Tone unit
  // ============================================================================

  // config_t and iq_sample_t bit positions
  localparam int CFG_WIDTH     = 211;
  localparam int CFG_TONE_LOG2 = 206;
  localparam int CFG_STEP_B    = 190;
  localparam int SAMPLE_WIDTH  = 43;
  localparam int SAMPLE_VALID  = 42;
  localparam int SAMPLE_TONE   = 40;
  localparam int SAMPLE_ANT    = 38;
  localparam int SAMPLE_STEP   = 31;
  localparam int SAMPLE_CHAN   = 24;
  localparam int WRITE_VALID   = 33;

  logic [CFG_WIDTH-1:0]    cfg;
  logic [SAMPLE_WIDTH-1:0] sample;
  logic                    tone_write_done;
  logic                    start;
  logic                    busy;

  `define TONE_SIDE(side) \
    wire [33:0] side``_tone_write; \
    wire [33:0] side``_tone_event; \
    wire        side``_stored_valid; \
    wire [1:0]  side``_stored_path; \
    wire [6:0]  side``_stored_step; \
    wire        side``_chan_we; \
    wire [6:0]  side``_chan_step; \
    wire [6:0]  side``_chan_value; \
    wire        side``_short_tone; \
    wire        side``_tone_drop; \
    side``_tone_unit u_``side``_tone_unit ( \
      .clk (clk), .rst_n (rst_n), .cfg (cfg), .sample (sample), \
      .tone_write (side``_tone_write), .tone_write_done (tone_write_done), \
      .tone_event (side``_tone_event), .stored_valid (side``_stored_valid), \
      .stored_path (side``_stored_path), .stored_step (side``_stored_step), \
      .chan_we (side``_chan_we), .chan_step (side``_chan_step), .chan_value (side``_chan_value), \
      .short_tone (side``_short_tone), .start (start), .busy (busy), .tone_drop (side``_tone_drop));

  `TONE_SIDE(rtl)
  `TONE_SIDE(netlist)

  `COMPARE(tone_write, 34)
  `COMPARE(tone_event, 34)
  `COMPARE(stored_valid, 1)
  `COMPARE(stored_path, 2)
  `COMPARE(stored_step, 7)
  `COMPARE(chan_we, 1)
  `COMPARE(chan_step, 7)
  `COMPARE(chan_value, 7)
  `COMPARE(short_tone, 1)
  `COMPARE(tone_drop, 1)

  // ---- procedure ----
  // Firmware writes the configuration before START, and BUSY follows START
  // until the procedure ends.
  integer procedure_left = 0;
  integer start_in       = 0;
  integer busy_left      = 0;

  task automatic procedure();
    start = 1'b0;
    if (procedure_left == 0) begin
      cfg                     = {$random(seed), $random(seed), $random(seed), $random(seed),
                                 $random(seed), $random(seed), $random(seed)};
      cfg[CFG_TONE_LOG2 +: 3] = ($unsigned($random(seed)) % 8 < 6) ? $unsigned($random(seed)) % 5
                                                                   : $unsigned($random(seed)) % 8;
      cfg[CFG_STEP_B +: 7]    = $unsigned($random(seed)) % 72;
      procedure_left          = 800 + $unsigned($random(seed)) % 800;
      start_in                = 3;
      busy_left               = 0;
    end
    procedure_left = procedure_left - 1;
    if (start_in > 0) begin
      start_in = start_in - 1;
      if (start_in == 0) begin
        start     = 1'b1;
        busy_left = 300 + $unsigned($random(seed)) % 400;
      end
    end else if (busy_left > 0) begin
      busy_left = busy_left - 1;
    end
    busy = (busy_left > 0) && !start;
  endtask

  // ---- samples ----
  // A tone is a run of 2^k samples of one antenna and step, now and then
  // shorter or longer, with idle cycles inside it.  Tones are judged at
  // least 40 cycles apart, longer than the DRIFT_B hold of the write buffer,
  // so that an averaged tone never finds the one before it still waiting,
  // which the tone unit asserts.
  integer   tone_left = 0;
  integer   gap_left  = 0;
  bit [1:0] tone_ant;
  bit [6:0] tone_step;
  bit [6:0] tone_chan;

  task automatic samples();
    integer length;
    integer pick;
    sample = '0;
    if (tone_left > 0) begin
      if ($random(seed) % 4 != 0) begin
        sample                        = {$random(seed), $random(seed)};
        sample[SAMPLE_VALID]          = 1'b1;
        sample[SAMPLE_TONE]           = 1'b1;
        sample[SAMPLE_ANT +: 2]       = tone_ant;
        sample[SAMPLE_STEP +: 7]      = tone_step;
        sample[SAMPLE_CHAN +: 7]      = tone_chan;
        tone_left                     = tone_left - 1;
      end
    end else if (gap_left > 0) begin
      if ($unsigned($random(seed)) % 8 == 0) begin
        sample               = {$random(seed), $random(seed)};
        sample[SAMPLE_VALID] = 1'b1;
        sample[SAMPLE_TONE]  = 1'b0;
      end
      gap_left = gap_left - 1;
    end else begin
      length = 1 << cfg[CFG_TONE_LOG2 +: 3];
      pick   = $unsigned($random(seed)) % 16;
      if ((pick == 0) && (length > 1)) begin
        length = 1 + $unsigned($random(seed)) % (length - 1);
      end else if (pick == 1) begin
        length = length + 1 + $unsigned($random(seed)) % 4;
      end
      pick = $unsigned($random(seed)) % 16;
      if (pick < 3) begin
        tone_step = 71;
      end else if (pick < 6) begin
        tone_step = cfg[CFG_STEP_B +: 7];
      end else if (pick == 6) begin
        tone_step = 72 + $unsigned($random(seed)) % 56;
      end else begin
        tone_step = $unsigned($random(seed)) % 72;
      end
      tone_ant  = $random(seed);
      tone_chan = $random(seed);
      tone_left = length;
      gap_left  = 40 + $unsigned($random(seed)) % 40;
    end
  endtask

  // ---- write grant ----
  // Load/store grants a waiting write and reports it done a cycle later.
  always @(posedge clk) begin
    tone_write_done <= rst_n && rtl_tone_write[WRITE_VALID] && !tone_write_done
                       && ($unsigned($random(seed)) % 4 != 0);
  end

  task automatic idle();
    cfg             = '0;
    sample          = '0;
    start           = 1'b0;
    busy            = 1'b0;
    tone_write_done = 1'b0;
  endtask

  task automatic step();
    procedure();
    samples();
  endtask

`endif

  // ============================================================================
  // Registers
  // ============================================================================

  `include "rtl_vs_netlist_registers.svh"

  // ============================================================================
  // Run
  // ============================================================================

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // ---- reset ----
    idle();
    enable = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // ---- random operations ----
    for (cycle = 0; cycle < cycles; cycle++) begin
      step();
      @(negedge clk);
    end

    // ---- verdict ----
    enable = 1'b0;
    report = 1'b1;
    #1;
    $display("RESULT %0d cycles, %0d output bits, %0d register bits, %0d mismatches",
             cycles, output_bits, register_bits, mismatches);
    if (failures == 0) begin
      $display("RTL_VS_NETLIST PASS %0d cycles", cycles);
    end else begin
      $display("RTL_VS_NETLIST FAIL %0d cycles, %0d signals failed", cycles, failures);
    end
    $finish;
  end

endmodule
