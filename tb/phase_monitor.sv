// ============================================================================
// phase_monitor.sv : cycles and port use per path and phase
// ============================================================================

`timescale 1ns/1ps

module phase_monitor
  import weevil_pkg::*;
(
  input  logic             clk,
  input  logic             busy,
  input  logic [2:0]       state,
  input  logic [1:0]       path,
  input  logic [3:0]       tone_done,
  input  logic [LANES-1:0] lane_issue,
  input  logic             load_write,
  input  logic             store_issue
);

  // ==========================================================================
  // Phases
  // ==========================================================================

  // Rows follow the sequencer's state codes, with idle split into the wait
  // for the path's tones and the idle cycles after them.
  localparam int PHASES    = 8;
  localparam int ROW_TONES = 7;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_COMBINE = 3'd1;
  localparam logic [2:0] STATE_DRAIN   = 3'd6;

  localparam string NAMES [PHASES] = '{"idle", "combine", "IFFT", "held", "magnitude", "covariance",
                                       "drain", "tone wait"};

  // Each strobe leaves the sequencer this many cycles after the cycle in
  // which its phase is in the state register, so its phase label is
  // delayed by as much: the load port writes the register file after the
  // load line and the capture, a lane issues at RD after the lane line, and
  // the store port loads after the store line.
  localparam int LOAD_DELAY  = 4;
  localparam int LANE_DELAY  = 6;
  localparam int STORE_DELAY = 11;
  localparam int LINE_DEPTH  = STORE_DELAY + 1;

  typedef struct packed {
    logic       busy;
    logic [1:0] path;
    logic [2:0] row;
  } label_t;

  // ==========================================================================
  // Counters
  // ==========================================================================

  label_t      label;
  label_t      line [LINE_DEPTH];
  longint      cycle;
  longint      cycles      [4][PHASES];
  longint      lane_ops    [4][PHASES][LANES];
  longint      load_words  [4][PHASES];
  longint      store_words [4][PHASES];
  longint      tones_cycle [4];
  longint      start_cycle [4];
  longint      done_cycle  [4];
  logic [2:0]  state_previous;
  logic [1:0]  path_previous;
  bit          busy_previous;

  always_comb begin
    label.busy = busy;
    label.path = path;
    label.row  = (state == STATE_IDLE && !tone_done[path]) ? 3'(ROW_TONES) : state;
  end

  initial begin
    cycle          = 0;
    state_previous = STATE_IDLE;
    path_previous  = 2'd0;
    busy_previous  = 1'b0;
    foreach (line[depth]) line[depth] = '0;
    for (int p = 0; p < 4; p++) begin
      tones_cycle[p] = -1;
      start_cycle[p] = -1;
      done_cycle[p]  = -1;
      for (int row = 0; row < PHASES; row++) begin
        cycles[p][row]      = 0;
        load_words[p][row]  = 0;
        store_words[p][row] = 0;
        for (int n = 0; n < LANES; n++) lane_ops[p][row][n] = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    for (int depth = LINE_DEPTH - 1; depth > 0; depth--) line[depth] = line[depth-1];
    line[0] = label;

    // phase of this cycle
    if (label.busy) cycles[label.path][label.row]++;

    // path milestones
    for (int p = 0; p < 4; p++)
      if (busy && tone_done[p] && tones_cycle[p] < 0) tones_cycle[p] = cycle;
    if (busy && state == STATE_COMBINE && state_previous != STATE_COMBINE) start_cycle[path] = cycle;
    if (busy_previous && state == STATE_IDLE && state_previous == STATE_DRAIN) done_cycle[path_previous] = cycle;

    // strobes, each under the phase that issued it
    for (int n = 0; n < LANES; n++)
      if (lane_issue[n] && line[LANE_DELAY].busy) lane_ops[line[LANE_DELAY].path][line[LANE_DELAY].row][n]++;
    if (load_write && line[LOAD_DELAY].busy) load_words[line[LOAD_DELAY].path][line[LOAD_DELAY].row]++;
    if (store_issue && line[STORE_DELAY].busy) store_words[line[STORE_DELAY].path][line[STORE_DELAY].row]++;

    state_previous = state;
    path_previous  = path;
    busy_previous  = busy;
  end

  // ==========================================================================
  // Table
  // ==========================================================================

  function automatic string right(input string text, input int width);
    while (text.len() < width) text = {" ", text};
    return text;
  endfunction

  function automatic string left(input string text, input int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string number(input longint value, input int width);
    return right($sformatf("%0d", value), width);
  endfunction

  function automatic string share(input longint count, input longint total);
    if (total == 0) return right("-", 7);
    return right($sformatf("%0.1f%%", 100.0 * real'(count) / real'(total)), 7);
  endfunction

  // The busiest column names every lane or port at the highest share
  function automatic string row_text(input string name, input longint row_cycles, input longint ops [LANES],
                                     input longint loads, input longint stores);
    string  text;
    string  limit;
    longint all_ops;
    longint counts [LANES+2];
    string  names  [LANES+2];
    longint busiest;

    all_ops = 0;
    for (int n = 0; n < LANES; n++) begin
      counts[n] = ops[n];
      names[n]  = $sformatf("lane %0d", n);
      all_ops  += ops[n];
    end
    counts[LANES]   = loads;
    names[LANES]    = "load";
    counts[LANES+1] = stores;
    names[LANES+1]  = "store";

    busiest = 0;
    foreach (counts[index]) if (counts[index] > busiest) busiest = counts[index];
    limit = "";
    foreach (counts[index])
      if (busiest > 0 && counts[index] == busiest) limit = (limit == "") ? names[index] : {limit, ", ", names[index]};
    if (limit == "") limit = "-";

    text = {"  ", left(name, 11), number(row_cycles, 7)};
    for (int n = 0; n < LANES; n++) text = {text, " ", share(ops[n], row_cycles)};
    text = {text, " ", share(loads, row_cycles), " ", share(stores, row_cycles), number(all_ops, 10),
            number(loads, 8), number(stores, 8), "  ", limit};
    return text;
  endfunction

  function automatic string heading();
    string text;
    text = {"  ", left("phase", 11), right("cycles", 7)};
    for (int n = 0; n < LANES; n++) text = {text, " ", right($sformatf("lane %0d", n), 7)};
    return {text, " ", right("load", 7), " ", right("store", 7), right("lane ops", 10), right("loads", 8),
            right("stores", 8), "  busiest"};
  endfunction

  task automatic print_block(input string title, input int first, input int last);
    longint row_cycles;
    longint ops [LANES];
    longint loads;
    longint stores;
    longint total_cycles;
    longint total_ops [LANES];
    longint total_loads;
    longint total_stores;

    $display("PHASES %s", title);
    $display("%s", heading());
    total_cycles = 0;
    total_loads  = 0;
    total_stores = 0;
    foreach (total_ops[n]) total_ops[n] = 0;
    for (int row = 0; row < PHASES; row++) begin
      row_cycles = 0;
      loads      = 0;
      stores     = 0;
      foreach (ops[n]) ops[n] = 0;
      for (int p = first; p <= last; p++) begin
        row_cycles += cycles[p][row];
        loads      += load_words[p][row];
        stores     += store_words[p][row];
        foreach (ops[n]) ops[n] += lane_ops[p][row][n];
      end
      if (row_cycles == 0 && loads == 0 && stores == 0) continue;
      $display("%s", row_text(NAMES[row], row_cycles, ops, loads, stores));
      if (row != ROW_TONES) begin
        total_cycles += row_cycles;
        total_loads  += loads;
        total_stores += stores;
        foreach (ops[n]) total_ops[n] += ops[n];
      end
    end
    $display("%s", row_text("processing", total_cycles, total_ops, total_loads, total_stores));
  endtask

  // A path waits behind the paths before it from its last tone stored to
  // its combine.
  final begin
    $display("PHASES lanes %0d, shares of the phase's cycles, strobes under the phase that issued them", LANES);
    for (int p = 0; p < 4; p++) begin
      if (start_cycle[p] < 0) continue;
      print_block($sformatf("path %0d", p), p, p);
      $display("  tones stored at cycle %0d, combine from cycle %0d, done at cycle %0d, waited %0d cycles",
               tones_cycle[p], start_cycle[p], done_cycle[p], start_cycle[p] - tones_cycle[p]);
    end
    print_block("all paths", 0, 3);
  end

endmodule
