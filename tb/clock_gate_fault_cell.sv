// ============================================================================
// clock_gate_fault_cell.sv : sg13g2_slgcp_1 model with a held-open or closed fault
// ============================================================================

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_q;
  logic held_open;
  logic held_closed;

  // ---- fault selection ----
  // +gate_open=PATTERN and +gate_closed=PATTERN each take a comma-separated
  // list of substrings of the cell's hierarchical name.
  function automatic bit selected(input string patterns, input string path);
    int start;
    string pattern;
    start = 0;
    for (int position = 0; position <= patterns.len(); position++) begin
      if (position == patterns.len() || patterns[position] == ",") begin
        pattern = patterns.substr(start, position - 1);
        start   = position + 1;
        if (pattern.len() > 0)
          for (int offset = 0; offset + pattern.len() <= path.len(); offset++)
            if (path.substr(offset, offset + pattern.len() - 1) == pattern) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin : select_fault
    string patterns;
    string path;
    path        = $sformatf("%m");
    held_open   = 1'b0;
    held_closed = 1'b0;
    if ($value$plusargs("gate_open=%s", patterns)) held_open = selected(patterns, path);
    if ($value$plusargs("gate_closed=%s", patterns)) held_closed = selected(patterns, path);
    if ($test$plusargs("gate_list")) $display("GATE CELL %s", path);
    if (held_open) $display("GATE FAULT open %s", path);
    if (held_closed) $display("GATE FAULT closed %s", path);
  end

  // ---- cell ----
  always_latch begin
    if (!CLK) enable_q = GATE | SCE;
  end

  assign GCLK = held_closed ? 1'b0 : CLK & (enable_q | held_open);

endmodule
