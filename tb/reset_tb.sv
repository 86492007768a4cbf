// ============================================================================
// reset_tb.sv : reset pulse, reset crossing and WAIT_HELD bench
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real    CORE_PERIOD     = 6.944;
  localparam real    FABRIC_PERIOD   = 13.888;
  localparam real    HALF_PERIOD     = 3.472;
  localparam real    SAMPLE_GUARD    = 0.05;
  localparam real    DRIVE_DELAY     = 1.0;
  localparam real    SETUP_LEAD      = 0.1;
  localparam real    SETUP_PROBE     = 0.01;
  localparam real    EDGE_CLEARANCE  = 0.1;
  localparam real    TIME_SLACK      = 0.0005;
  localparam real    PULSE_GAP       = 0.2;

  localparam int     AXI_TIMEOUT     = 400;
  localparam int     SLOT_CYCLES     = 18;
  localparam int     STEPS           = 72;
  localparam int     RESET_CYCLES    = 12;
  localparam int     SETTLE_CYCLES   = 40;
  localparam int     CUT_LOW_CYCLES  = 6;
  localparam int     CUT_WAIT_CYCLES = 30;
  localparam int     READY_FALLS     = 32;
  localparam int     PULSE_BEFORE    = 2;
  localparam int     PULSE_AFTER     = 6;
  localparam int     BUSY_LIMIT      = 6000;
  localparam int     HELD_FIRST      = 1130;
  localparam int     HELD_LAST       = 1235;
  localparam real    RUN_LIMIT       = 8.0e6;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CFG_PROC    = 16'h0004;
  localparam logic [15:0] ADDR_CFG_SHIFT   = 16'h000C;
  localparam logic [15:0] ADDR_CMD         = 16'h0080;
  localparam logic [15:0] ADDR_STATUS      = 16'h0084;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0088;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h008C;
  localparam logic [15:0] ADDR_READ_LATCH  = 16'h0040;
  localparam logic [15:0] ADDR_TONE_A      = 16'h1000;
  localparam logic [15:0] ADDR_COV         = 16'h2000;
  localparam logic [15:0] ADDR_MAG         = 16'h2800;

  localparam logic [31:0] CMD_START        = 32'h0000_0001;
  localparam logic [31:0] IRQ_ENABLE_KEPT  = 32'h0000_0005;
  localparam logic [31:0] IRQ_ENABLE_CUT   = 32'h0000_000A;
  localparam logic [31:0] CFG_PROC_RESET   = 32'h0000_0108;
  localparam logic [31:0] CFG_PROC_WRITTEN = 32'h0000_0203;
  localparam logic [31:0] CFG_SHIFT_RESET  = 32'h0000_000B;
  localparam logic [31:0] CFG_SHIFT_WRITE  = 32'h0003_0A0C;
  localparam logic [23:0] ID_UPPER         = 24'h5743_01;

  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_WAIT_HELD = 1;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int WATCHED = 6;

  localparam logic [2:0] SRAM_TONE_A = 3'd0;
  localparam logic [2:0] SRAM_COV    = 3'd4;
  localparam logic [2:0] SRAM_MAG    = 3'd5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic        iq_valid;
  logic [11:0] iq_i;
  logic [11:0] iq_q;
  logic [1:0]  iq_ant;
  logic [6:0]  iq_step;
  logic [6:0]  iq_chan;
  logic        iq_tone;
  logic        iq_sync;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_ready;
  logic        ts_strobe;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_irq;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        scan_en;
  logic        test_mode;
  logic        bist_en;
  logic [2:0]  bist_sel;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic        bist_wen;
  logic        bist_ren;
  logic [63:0] bist_dout;

  weevil_csre dut (.*);

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string test_name;
  bit    trace;
  int    print_limit;
  int    failures;
  string first_failure;

  function automatic void fail(input string message);
    if (failures == 0) first_failure = message;
    failures++;
    if (failures <= print_limit)
      $display("CHECK FAIL %s", message);
    else if (failures == print_limit + 1)
      $display("CHECK FAIL further failures not printed");
  endfunction

  task automatic finish_case();
    if (failures == 0)
      $display("RESET CASE %s PASS", test_name);
    else
      $display("RESET CASE %s FAIL %s (%0d failed checks)", test_name, first_failure, failures);
    $finish;
  endtask

  // ==========================================================================
  // Clocks and edge times
  // ==========================================================================

  // Core edge n rises at HALF_PERIOD + n x CORE_PERIOD, and every even core
  // edge is also a fabric edge. The bench places pulses and samples against
  // these times rather than against clock events.
  initial begin : clocks
    clk_core   = 1'b0;
    clk_fabric = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk_core   = 1'b1;
      clk_fabric = 1'b1;
      #(HALF_PERIOD);
      clk_core   = 1'b0;
      #(HALF_PERIOD);
      clk_core   = 1'b1;
      clk_fabric = 1'b0;
      #(HALF_PERIOD);
      clk_core   = 1'b0;
    end
  end

  function automatic real edge_time(input longint index);
    return HALF_PERIOD + real'(index) * CORE_PERIOD;
  endfunction

  function automatic longint core_edge_after(input real moment);
    return longint'($floor((moment - HALF_PERIOD) / CORE_PERIOD + 1.0e-4)) + 1;
  endfunction

  function automatic longint fabric_edge_after(input real moment);
    longint index;
    index = core_edge_after(moment);
    if (index % 2 != 0) index++;
    return index;
  endfunction

  function automatic real edge_distance(input real moment);
    real nearest;
    nearest = edge_time(core_edge_after(moment) - 1);
    if (moment - nearest > edge_time(core_edge_after(moment)) - moment)
      nearest = edge_time(core_edge_after(moment));
    return (moment > nearest) ? moment - nearest : nearest - moment;
  endfunction

  task automatic wait_until(input real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic fabric_cycles(input int count);
    wait_until($realtime + real'(count) * FABRIC_PERIOD);
  endtask

  task automatic falling_edges(input int count);
    wait_until(edge_time(core_edge_after($realtime - HALF_PERIOD) + count - 1) + HALF_PERIOD);
  endtask

  // Outputs are sampled just before a fabric edge, which is what the edge
  // sees, and inputs change just after it.
  task automatic to_sample_point(output longint index);
    index = fabric_edge_after($realtime + SAMPLE_GUARD - TIME_SLACK);
    wait_until(edge_time(index) - SAMPLE_GUARD);
  endtask

  task automatic to_drive_point(output longint index);
    index = fabric_edge_after($realtime - DRIVE_DELAY - TIME_SLACK);
    wait_until(edge_time(index) + DRIVE_DELAY);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all();
    longint index;
    to_drive_point(index);
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    iq_valid     = 1'b0;
    wait_until($realtime + RESET_CYCLES * CORE_PERIOD);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    fabric_cycles(8);
  endtask

  task automatic pulse(input bit core, input real start, input real width, input string label);
    if (trace) $display("TRACE %s low from %.3f ns for %.3f ns (core edge %0d at %.3f ns)", port_name(core), start, width,
                        core_edge_after(start) - 1, edge_time(core_edge_after(start) - 1));
    if (edge_distance(start) < EDGE_CLEARANCE || edge_distance(start + width) < EDGE_CLEARANCE)
      fail($sformatf("bench: %s pulse at %.3f ns, %.3f ns wide, has an end within %.2f ns of a core edge",
                     label, start, width, EDGE_CLEARANCE));
    wait_until(start);
    if (core) rst_core_n = 1'b0;
    else      rst_fabric_n = 1'b0;
    wait_until(start + width);
    if (core) rst_core_n = 1'b1;
    else      rst_fabric_n = 1'b1;
  endtask

  // String literals in a conditional operator become padded vectors, so
  // choices between names go through string arguments.
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic string port_name(input bit core);
    return pick(core, "rst_core_n", "rst_fabric_n");
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  typedef struct packed {
    bit          done;
    bit          aborted;
    logic [1:0]  response;
    logic [31:0] data;
    longint      start_edge;
    longint      accept_edge;
    longint      answer_edge;
  } access_t;

  bit     write_pending;
  bit     read_pending;
  int     starts;
  longint start_edge;
  int     fabric_falls;

  // The master is reset with the slave. Each fall of rst_fabric_n drops its
  // valids and readies at once and forgets the access in flight; the access
  // task sees the count change at its next step and returns.
  always @(negedge rst_fabric_n) begin
    fabric_falls++;
    axi_awvalid   = 1'b0;
    axi_wvalid    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_bready    = 1'b0;
    axi_rready    = 1'b0;
    write_pending = 1'b0;
    read_pending  = 1'b0;
  end

  // An access whose response was sampled before the fall stays answered.
  function automatic bit cut_off(input int falls, inout access_t access);
    if (fabric_falls == falls) return 1'b0;
    if (!access.done) begin
      access.aborted = 1'b1;
      if (trace) $display("TRACE access abandoned at a fall of rst_fabric_n, seen at %.3f ns", $realtime);
    end
    return 1'b1;
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output access_t access);
    int     waited;
    int     falls;
    bit     address_done;
    bit     data_done;
    longint index;

    access = '0;
    to_drive_point(index);
    falls             = fabric_falls;
    access.start_edge = index;
    start_edge        = index;
    starts++;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b0;

    // address and data
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      to_sample_point(index);
      if (cut_off(falls, access)) return;
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      if (address_done && data_done) begin
        access.accept_edge = index;
      end
      to_drive_point(index);
      if (cut_off(falls, access)) return;
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT && !(address_done && data_done)) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
    end
    write_pending = 1'b1;
    axi_bready    = 1'b1;

    // response
    waited = 0;
    forever begin
      to_sample_point(index);
      if (cut_off(falls, access)) return;
      if (axi_bvalid) begin
        access.done        = 1'b1;
        access.response    = axi_bresp;
        access.answer_edge = index;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) break;
    end
    to_drive_point(index);
    if (cut_off(falls, access)) return;
    axi_bready    = 1'b0;
    write_pending = 1'b0;
    if (trace) $display("TRACE write 0x%04h 0x%08h from edge %0d: %s", address, data, access.start_edge, describe(access));
  endtask

  task automatic axi_read(input logic [15:0] address, output access_t access);
    int     waited;
    int     falls;
    longint index;

    access = '0;
    to_drive_point(index);
    falls             = fabric_falls;
    access.start_edge = index;
    start_edge        = index;
    starts++;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b0;

    // address
    waited = 0;
    forever begin
      to_sample_point(index);
      if (cut_off(falls, access)) return;
      if (axi_arready) begin
        access.accept_edge = index;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        to_drive_point(index);
        axi_arvalid = 1'b0;
        return;
      end
    end
    to_drive_point(index);
    if (cut_off(falls, access)) return;
    axi_arvalid  = 1'b0;
    axi_rready   = 1'b1;
    read_pending = 1'b1;

    // data
    waited = 0;
    forever begin
      to_sample_point(index);
      if (cut_off(falls, access)) return;
      if (axi_rvalid) begin
        access.done        = 1'b1;
        access.response    = axi_rresp;
        access.data        = axi_rdata;
        access.answer_edge = index;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) break;
    end
    to_drive_point(index);
    if (cut_off(falls, access)) return;
    axi_rready   = 1'b0;
    read_pending = 1'b0;
    if (trace) $display("TRACE read 0x%04h from edge %0d: %s", address, access.start_edge, describe(access));
  endtask

  function automatic string describe(input access_t access);
    if (access.aborted) return "abandoned at a fabric reset";
    if (!access.done) return $sformatf("no response within %0d fabric cycles", AXI_TIMEOUT);
    return $sformatf("response %02b data 0x%08h, accepted at edge %0d, answered %0d core cycles later",
                     access.response, access.data, access.accept_edge, access.answer_edge - access.accept_edge);
  endfunction

  // Checked access whose response and data must be exact.
  task automatic write_checked(input logic [15:0] address, input logic [31:0] data, input string label,
                               output access_t access);
    axi_write(address, data, access);
    if (!access.done || access.response !== RESP_OKAY)
      fail($sformatf("%s: write 0x%08h to 0x%04h: %s, expected OKAY", label, data, address, describe(access)));
  endtask

  task automatic read_checked(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string label, output access_t access);
    axi_read(address, access);
    if (!access.done || access.response !== RESP_OKAY || (access.data & mask) !== (expected & mask))
      fail($sformatf("%s: read 0x%04h: %s, expected OKAY and 0x%08h (mask 0x%08h)",
                     label, address, describe(access), expected, mask));
  endtask

  // A core reset ends the access it cuts with OKAY or SLVERR, a read with
  // SLVERR returning 0. A fabric reset drops it, and an access answered
  // before the fall must have ended normally.
  function automatic void check_cut(input access_t access, input bit read, input bit fabric_reset,
                                    input string label);
    if (access.aborted) begin
      if (!fabric_reset) fail($sformatf("%s: access abandoned without a fabric reset", label));
    end else if (!access.done) begin
      fail($sformatf("%s: the access cut by the reset never ended (%s)", label, describe(access)));
    end else if (fabric_reset && access.response !== RESP_OKAY) begin
      fail($sformatf("%s: the access answered before the fall of rst_fabric_n ended with %s", label, describe(access)));
    end else if (access.response !== RESP_OKAY && access.response !== RESP_SLVERR) begin
      fail($sformatf("%s: the access cut by the reset ended with %s", label, describe(access)));
    end else if (read && access.response === RESP_SLVERR && access.data !== 32'h0) begin
      fail($sformatf("%s: SLVERR read returned data 0x%08h", label, access.data));
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // responses with no access waiting for them
  initial begin : response_monitor
    longint index;
    forever begin
      to_sample_point(index);
      if (axi_bvalid && !write_pending)
        fail($sformatf("axi: BVALID at fabric edge %0d with no write waiting for a response", index));
      if (axi_rvalid && !read_pending)
        fail($sformatf("axi: RVALID at fabric edge %0d with no read waiting for data", index));
      wait_until(edge_time(index) + SAMPLE_GUARD);
    end
  end

  // ready rises against the latest reset fall
  real ready_rise [3];
  real reset_fall;
  real reset_rise;
  bit  reset_core;
  bit  ready_watch;

  always @(posedge axi_awready) ready_rise[0] = $realtime;
  always @(posedge axi_wready) ready_rise[1] = $realtime;
  always @(posedge axi_arready) ready_rise[2] = $realtime;

  function automatic void check_ready(input logic ready, input int which, input string name,
                                      input longint index, input string when);
    if (!ready || ready_rise[which] <= reset_fall) return;
    if (ready_rise[which] < reset_rise)
      fail($sformatf("%s: %s raised at %.3f ns, seen %s fabric edge %0d, while %s is low since %.3f ns",
                     test_name, name, ready_rise[which], when, index, port_name(reset_core), reset_fall));
    else if (ready_rise[which] < reset_rise + 4 * FABRIC_PERIOD)
      fail($sformatf("%s: %s raised at %.3f ns, within four fabric cycles of the release of %s at %.3f ns (fall at %.3f ns)",
                     test_name, name, ready_rise[which], port_name(reset_core), reset_rise, reset_fall));
  endfunction

  initial begin : ready_monitor
    longint index;
    reset_fall = -1.0;
    reset_rise = -1.0;
    forever begin
      to_sample_point(index);
      if (ready_watch && edge_time(index) > reset_fall && edge_time(index) < reset_rise + 4 * FABRIC_PERIOD) begin
        check_ready(axi_awready, 0, "AWREADY", index, "before");
        check_ready(axi_wready, 1, "WREADY", index, "before");
        check_ready(axi_arready, 2, "ARREADY", index, "before");
      end
      wait_until(edge_time(index) + SAMPLE_GUARD);
      if (ready_watch && edge_time(index) > reset_fall && edge_time(index) < reset_rise + 4 * FABRIC_PERIOD) begin
        check_ready(axi_awready, 0, "AWREADY", index, "after");
        check_ready(axi_wready, 1, "WREADY", index, "after");
        check_ready(axi_arready, 2, "ARREADY", index, "after");
      end
    end
  end

  // ---- signals read by the other domain -------------------------------------

  string watched_name [WATCHED] = '{"dut.u_bridge.bus_resp_valid", "dut.u_bridge.bus_resp",
                                    "dut.u_bridge.req_valid", "dut.u_bridge.req",
                                    "dut.u_csr_bank.wr_valid", "dut.u_csr_bank.wr_data"};

  function automatic logic [127:0] watched_value(input int which);
    case (which)
      0:       return 128'(dut.u_bridge.bus_resp_valid);
      1:       return 128'(dut.u_bridge.bus_resp);
      2:       return 128'(dut.u_bridge.req_valid);
      3:       return 128'(dut.u_bridge.req);
      4:       return 128'(dut.u_csr_bank.wr_valid);
      default: return 128'(dut.u_csr_bank.wr_data);
    endcase
  endfunction

  // The port falls SETUP_LEAD before the edge, as a fall inside the setup
  // window of a real flop would, and every watched signal must hold from the
  // fall until just before the edge.
  task automatic fall_before_edge(input bit core, input longint index, input string placement);
    logic [127:0] at_fall [WATCHED];
    real          fall;
    fall = edge_time(index) - SETUP_LEAD;
    wait_until(fall - 2 * TIME_SLACK);
    for (int which = 0; which < WATCHED; which++) at_fall[which] = watched_value(which);
    wait_until(fall);
    if (core) rst_core_n = 1'b0;
    else      rst_fabric_n = 1'b0;
    wait_until(edge_time(index) - SETUP_PROBE);
    $display("INFO %s: %s falls at %.3f ns, %.2f ns before core edge %0d (%s), compared at %.3f ns",
             test_name, port_name(core), fall, SETUP_LEAD, index, placement, $realtime);
    for (int which = 0; which < WATCHED; which++)
      if (watched_value(which) !== at_fall[which])
        fail($sformatf("%s: %s changed from 0x%0h to 0x%0h between the fall of %s at %.3f ns and core edge %0d (%s)",
                       test_name, watched_name[which], at_fall[which], watched_value(which),
                       port_name(core), fall, index, placement));
  endtask

  // ==========================================================================
  // Tone samples
  // ==========================================================================

  function automatic logic [6:0] step_channel(input int step);
    return 7'((step < 21) ? step + 2 : step + 5);
  endfunction

  task automatic drive_tone(input int path, input int step, input longint index);
    wait_until(edge_time(index) - HALF_PERIOD);
    iq_valid = 1'b1;
    iq_tone  = 1'b1;
    iq_sync  = 1'b0;
    iq_ant   = 2'(path);
    iq_step  = 7'(step);
    iq_chan  = step_channel(step);
    iq_i     = 12'(400 + 9 * step - 100 * path);
    iq_q     = 12'(-300 + 5 * step + 60 * path);
    wait_until(edge_time(index) + HALF_PERIOD);
    iq_valid = 1'b0;
    iq_tone  = 1'b0;
  endtask

  // ==========================================================================
  // Case pulse_config
  // ==========================================================================

  task automatic case_pulse_config();
    real     offsets [$];
    real     widths  [$];
    real     start;
    longint  edge_index;
    access_t access;
    string   label;

    // pulse list
    offsets.push_back(0.5);
    widths.push_back(1.0);
    offsets.push_back(5.5);
    widths.push_back(1.0);
    offsets.push_back(6.4);
    widths.push_back(1.0);
    offsets.push_back(7.3);
    widths.push_back(1.0);
    for (int width = 1; width <= 13; width++) begin
      offsets.push_back(0.3);
      widths.push_back(real'(width));
      offsets.push_back((FABRIC_PERIOD - real'(width)) / 2.0);
      widths.push_back(real'(width));
      offsets.push_back(FABRIC_PERIOD - real'(width) - 0.3);
      widths.push_back(real'(width));
    end

    reset_all();
    foreach (offsets[number]) begin
      label = $sformatf("pulse_config pulse %0d (%.1f ns low, %.3f ns after a fabric edge)",
                        number, widths[number], offsets[number]);
      write_checked(ADDR_CFG_PROC, CFG_PROC_WRITTEN, label, access);
      read_checked(ADDR_CFG_PROC, CFG_PROC_WRITTEN, '1, {label, " before the pulse"}, access);

      // idle bus, one pulse between two fabric edges
      fabric_cycles(2);
      edge_index = fabric_edge_after($realtime + 1.0);
      start      = edge_time(edge_index) + offsets[number];
      pulse(1'b0, start, widths[number], label);
      wait_until(start + widths[number] + SETTLE_CYCLES * CORE_PERIOD);

      read_checked(ADDR_CFG_PROC, CFG_PROC_RESET, '1, {label, " after the pulse"}, access);
    end
    $display("INFO pulse_config: %0d fabric reset pulses", offsets.size());
  endtask

  // ==========================================================================
  // Case pulse_bridge
  // ==========================================================================

  longint write_latency;
  longint read_latency;

  task automatic calibrate_latency();
    access_t access;
    reset_all();
    write_checked(ADDR_CMD, CMD_START, "calibration START", access);
    write_checked(ADDR_IRQ_ENABLE, 32'h2, "calibration", access);
    write_latency = access.answer_edge - access.accept_edge;
    read_checked(ADDR_IRQ_ENABLE, 32'h2, '1, "calibration", access);
    read_latency = access.answer_edge - access.accept_edge;
    read_checked(ADDR_STATUS, 32'h1, 32'h1, "calibration", access);
    if (access.answer_edge - access.accept_edge < read_latency)
      read_latency = access.answer_edge - access.accept_edge;
    $display("INFO %s: core register write answered %0d and read %0d core cycles after acceptance",
             test_name, write_latency, read_latency);
  endtask

  // Pulses of variants 0 and 1 sit inside one core cycle, so no core edge
  // sees them, which bounds them at 6.6 ns. Variant 2, for rst_fabric_n only,
  // is 7 to 12 ns long inside one fabric cycle: no fabric edge sees it.
  task automatic place_bridge_pulse(input bit core, input int delay, input int variant, input string label);
    longint base;
    real    width;
    real    offset;
    base = start_edge + delay;
    case (variant)
      0: begin
        width  = 3.0 + 0.5 * real'(delay % 7);
        offset = (CORE_PERIOD - width) / 2.0;
      end
      1: begin
        width  = 3.0 + 0.3 * real'((delay * 5) % 13);
        offset = (delay % 2 == 0) ? 0.2 : CORE_PERIOD - width - 0.2;
      end
      default: begin
        if (base % 2 != 0) base++;
        width  = 7.0 + real'(delay % 6);
        offset = (delay % 2 == 0) ? 0.3 : FABRIC_PERIOD - width - 0.3;
      end
    endcase
    reset_core = core;
    reset_fall = edge_time(base) + offset;
    reset_rise = reset_fall + width;
    pulse(core, reset_fall, width, label);
  endtask

  task automatic case_pulse_bridge();
    access_t cut;
    access_t access;
    string   label;
    int      abandoned;
    int      answered;
    int      unanswered;
    int      started;
    bit      core;
    bit      read_first;

    calibrate_latency();
    abandoned   = 0;
    answered    = 0;
    unanswered  = 0;
    ready_watch = 1'b1;
    for (int kind = 0; kind < 2; kind++)
      for (int first = 0; first < 2; first++)
        for (int delay = 0; delay <= 18; delay++)
          for (int variant = 0; variant < (kind == 1 ? 2 : 3); variant++) begin
            core       = (kind == 1);
            read_first = (first == 1);
            label = $sformatf("pulse_bridge %s pulse, variant %0d, %0d core cycles after the valid of %s",
                              port_name(core), variant, delay,
                              pick(read_first, "a STATUS read", "an IRQ_ENABLE write"));
            reset_all();
            write_checked(ADDR_CMD, CMD_START, {label, ": START"}, access);

            // access cut by the pulse
            started = starts;
            fork
              if (read_first) axi_read(ADDR_STATUS, cut);
              else axi_write(ADDR_IRQ_ENABLE, 32'h2, cut);
              begin
                wait (starts != started);
                place_bridge_pulse(core, delay, variant, label);
              end
            join
            check_cut(cut, read_first, !core, label);
            if (cut.aborted) abandoned++;
            else if (cut.done) answered++;
            else unanswered++;

            // accesses after the pulse
            write_checked(ADDR_IRQ_ENABLE, 32'd12, {label, ": next write"}, access);
            if (access.done && access.answer_edge - access.accept_edge < write_latency)
              fail($sformatf("%s: next write answered %0d core cycles after acceptance, a core write takes %0d",
                             label, access.answer_edge - access.accept_edge, write_latency));
            read_checked(ADDR_IRQ_ENABLE, 32'd12, '1, {label, ": read back"}, access);
            if (access.done && access.answer_edge - access.accept_edge < read_latency)
              fail($sformatf("%s: read back answered %0d core cycles after acceptance, a core read takes %0d",
                             label, access.answer_edge - access.accept_edge, read_latency));
            read_checked(ADDR_STATUS, core ? 32'h0 : 32'h1, 32'h1, {label, ": STATUS.BUSY"}, access);
          end
    $display("INFO pulse_bridge: %0d pulses, %0d cut accesses answered, %0d unanswered, %0d abandoned at a fabric reset",
             abandoned + answered + unanswered, answered, unanswered, abandoned);
  endtask

  // ==========================================================================
  // Case core_reset_ready
  // ==========================================================================

  bit reads_stop;
  bit read_open;
  int open_falls;

  task automatic back_to_back_reads();
    access_t      access;
    logic [15:0]  address;
    int           reads;
    real          accepted_at;
    string        label;

    reads = 0;
    while (!reads_stop) begin
      address = (reads % 2 == 0) ? ADDR_STATUS : ADDR_IRQ_ENABLE;
      axi_read(address, access);
      label = $sformatf("core_reset_ready: read %0d of 0x%04h", reads, address);
      if (!access.done) begin
        fail($sformatf("%s: %s", label, describe(access)));
        break;
      end
      accepted_at = edge_time(access.accept_edge);
      if (access.response !== RESP_OKAY && access.response !== RESP_SLVERR)
        fail($sformatf("%s: %s", label, describe(access)));
      else if (access.response === RESP_SLVERR && access.data !== 32'h0)
        fail($sformatf("%s: SLVERR with data 0x%08h", label, access.data));
      else if (address == ADDR_IRQ_ENABLE && access.response === RESP_OKAY &&
               access.data !== 32'h0 && access.data !== 32'hF)
        fail($sformatf("%s: IRQ_ENABLE reads 0x%08h, written 0xF and cleared by core resets", label, access.data));
      else if (address == ADDR_IRQ_ENABLE && access.response === RESP_OKAY && reset_fall > 0.0 &&
               accepted_at > reset_rise && access.data !== 32'h0)
        fail($sformatf("%s: IRQ_ENABLE reads 0x%08h after a core reset", label, access.data));
      reads++;
    end
    $display("INFO core_reset_ready: %0d back-to-back reads", reads);
  endtask

  task automatic case_core_reset_ready();
    access_t     access;
    int unsigned seed;
    longint      index;
    real         fall;

    reset_all();
    write_checked(ADDR_IRQ_ENABLE, 32'hF, "core_reset_ready: IRQ_ENABLE", access);
    reads_stop  = 1'b0;
    open_falls  = 0;
    reset_core  = 1'b1;
    ready_watch = 1'b1;
    seed        = 32'h1F2E_3D4C;
    fork
      back_to_back_reads();
      begin
        for (int number = 0; number < READY_FALLS; number++) begin
          seed = seed * 1103515245 + 12345;
          fabric_cycles(3 + int'((seed >> 8) % 19));
          seed  = seed * 1103515245 + 12345;
          index = core_edge_after($realtime) + int'((seed >> 4) % 2);
          seed  = seed * 1103515245 + 12345;
          fall  = edge_time(index) + 0.15 + (CORE_PERIOD - 0.3) * real'((seed >> 8) % 1000) / 1000.0;
          wait_until(fall);
          if (read_pending) open_falls++;
          reset_fall  = fall;
          reset_rise  = fall + RESET_CYCLES * CORE_PERIOD;
          rst_core_n  = 1'b0;
          $display("INFO core_reset_ready: fall %0d at %.3f ns, %.3f ns after core edge %0d (fabric edge %s), read %s",
                   number, fall, fall - edge_time(index), index, pick(index % 2 == 0, "yes", "no"),
                   pick(read_pending, "accepted and not answered", "not accepted"));
          wait_until(reset_rise);
          rst_core_n = 1'b1;
          fabric_cycles(12);
        end
        reads_stop = 1'b1;
      end
    join
    ready_watch = 1'b0;
    $display("INFO core_reset_ready: %0d falls, %0d with a read accepted and not answered", READY_FALLS, open_falls);
    if (open_falls == 0) fail("core_reset_ready: no fall came while a read waited for its data");
  endtask

  // ==========================================================================
  // Cases setup_window_resp and setup_window_req
  // ==========================================================================

  // Edge at which the bridge takes the watched valid, found at the falling
  // edge before it: core edges for the response, fabric edges for requests.
  task automatic find_taking_edge(input int signal, input longint from, output longint index);
    index = from + 1;
    forever begin
      wait_until(edge_time(index) - HALF_PERIOD);
      if (signal == 0 && dut.u_bridge.bus_resp_valid) return;
      if (signal == 2 && dut.u_bridge.req_valid && index % 2 == 0) return;
      if (signal == 4 && dut.u_csr_bank.wr_valid && index % 2 == 0) return;
      index++;
      if (index > from + 4 * AXI_TIMEOUT) begin
        fail($sformatf("%s: %s never high", test_name, watched_name[signal]));
        return;
      end
    end
  endtask

  task automatic start_access(input int kind, output access_t access);
    case (kind)
      0:       axi_read(ADDR_STATUS, access);
      1:       axi_write(ADDR_IRQ_ENABLE, 32'h3, access);
      2:       axi_write(ADDR_CMD, 32'h0, access);
      3:       axi_write(ADDR_IRQ_STATUS, 32'hF, access);
      4:       axi_write(ADDR_IRQ_ENABLE, 32'h3, access);
      default: axi_write(ADDR_CFG_SHIFT, CFG_SHIFT_WRITE, access);
    endcase
  endtask

  function automatic string access_name(input int kind);
    case (kind)
      0:       return "STATUS read";
      1:       return "IRQ_ENABLE write";
      2:       return "CMD write of 0";
      3:       return "IRQ_STATUS write";
      4:       return "IRQ_ENABLE write";
      default: return "CFG_SHIFT write";
    endcase
  endfunction

  task automatic check_after_reset(input bit core, input string label);
    access_t access;
    read_checked(ADDR_ID, {ID_UPPER, 8'h00}, 32'hFFFF_FF00, {label, ": ID after the reset"}, access);
    if (!core)
      read_checked(ADDR_CFG_SHIFT, CFG_SHIFT_RESET, '1, {label, ": CFG_SHIFT after the fabric reset"}, access);
    write_checked(ADDR_IRQ_ENABLE, 32'h9, {label, ": IRQ_ENABLE after the reset"}, access);
    if (access.done && access.answer_edge - access.accept_edge < write_latency)
      fail($sformatf("%s: write after the reset answered %0d core cycles after acceptance, a core write takes %0d",
                     label, access.answer_edge - access.accept_edge, write_latency));
    read_checked(ADDR_IRQ_ENABLE, 32'h9, '1, {label, ": IRQ_ENABLE read back"}, access);
  endtask

  // One run: the access starts, the port falls SETUP_LEAD before the taking
  // edge moved by shift edges, stays low six fabric cycles and rises again.
  task automatic setup_run(input bit core, input int kind, input int signal, input longint shift,
                           input longint expected_offset, output longint offset);
    access_t cut;
    longint  found;
    longint  target;
    int      started;
    string   label;
    string   placement;

    label = $sformatf("%s %s, fall %0d %s edges from the taking edge", test_name, access_name(kind),
                      int'(shift), pick(core, "core", "fabric"));
    reset_all();
    if (kind == 0) write_checked(ADDR_CMD, CMD_START, {label, ": START"}, cut);
    offset  = -1;
    started = starts;
    fork
      start_access(kind, cut);
      begin
        wait (starts != started);
        if (shift == 0) begin
          find_taking_edge(signal, start_edge, found);
          offset    = found - start_edge;
          target    = found;
          placement = $sformatf("%s high at the falling edge before it, %0d core cycles after the valid rose",
                                watched_name[signal], int'(offset));
        end else begin
          target    = start_edge + expected_offset + shift * (core ? 1 : 2);
          placement = $sformatf("%0d %s edges %s the edge that takes %s", int'(shift < 0 ? -shift : shift),
                                pick(core, "core", "fabric"), pick(shift < 0, "before", "after"), watched_name[signal]);
        end
        if (edge_time(target) - SETUP_LEAD - 2 * TIME_SLACK <= $realtime) begin
          fail($sformatf("bench: %s: core edge %0d is already past", label, target));
        end else begin
          fall_before_edge(core, target, placement);
          wait_until(edge_time(target) + 6 * FABRIC_PERIOD + 3.0);
          if (core) rst_core_n = 1'b1;
          else      rst_fabric_n = 1'b1;
        end
      end
    join
    check_cut(cut, kind == 0, !core, label);
    if (shift == 0 && expected_offset >= 0 && offset != expected_offset)
      fail($sformatf("bench: %s: taking edge %0d core cycles after the valid rose, %0d undisturbed",
                     label, offset, expected_offset));
    check_after_reset(core, label);
  endtask

  task automatic measure_offset(input int kind, input int signal, output longint offset);
    access_t access;
    longint  found;
    int      started;
    reset_all();
    if (kind == 0) write_checked(ADDR_CMD, CMD_START, "calibration START", access);
    started = starts;
    fork
      start_access(kind, access);
      begin
        wait (starts != started);
        find_taking_edge(signal, start_edge, found);
        offset = found - start_edge;
      end
    join
    if (!access.done || access.response !== RESP_OKAY)
      fail($sformatf("%s: undisturbed %s: %s", test_name, access_name(kind), describe(access)));
    $display("INFO %s: undisturbed %s: %s high before core edge %0d after the valid rose",
             test_name, access_name(kind), watched_name[signal], offset);
  endtask

  task automatic case_setup_window_resp();
    longint expected;
    longint offset;
    calibrate_latency();
    for (int kind = 0; kind < 2; kind++) begin
      measure_offset(kind, 0, expected);
      for (int shift = 0; shift >= -8; shift--)
        setup_run(1'b1, kind, 0, shift, expected, offset);
    end
  endtask

  task automatic case_setup_window_req();
    longint expected;
    longint offset;
    int     signal;
    calibrate_latency();
    for (int kind = 2; kind < 6; kind++) begin
      signal = (kind == 5) ? 4 : 2;
      measure_offset(kind, signal, expected);
      for (int shift = -3; shift <= 3; shift++)
        if (expected + 2 * shift > 1) setup_run(1'b0, kind, signal, shift, expected, offset);
    end
  endtask

  // ==========================================================================
  // Case wait_held
  // ==========================================================================

  longint read_lead;
  int     held_runs;

  task automatic wait_not_busy(input longint limit, input string label);
    access_t access;
    forever begin
      axi_read(ADDR_STATUS, access);
      if (!access.done || access.response !== RESP_OKAY) begin
        fail($sformatf("%s: STATUS read: %s", label, describe(access)));
        return;
      end
      if (access.data[STATUS_WAIT_HELD])
        fail($sformatf("%s: BUSY poll: STATUS 0x%08h has WAIT_HELD at core edge %0d with both holds clear",
                       label, access.data, access.accept_edge));
      if (!access.data[STATUS_BUSY]) return;
      if (access.accept_edge > limit) begin
        fail($sformatf("%s: BUSY still set at core edge %0d", label, access.accept_edge));
        return;
      end
      fabric_cycles(8);
    end
  endtask

  // One procedure of path 0 and one STATUS read accepted exactly after the
  // given count of core cycles from the step-71 tone at the pins. A read
  // accepted at another edge moves the lead and the procedure is repeated.
  task automatic held_procedure(input int after, output bit placed);
    access_t access;
    longint  first_tone;
    longint  last_tone;
    longint  read_edge;
    string   label;

    label = $sformatf("wait_held read %0d cycles after the step-71 tone", after);
    held_runs++;
    write_checked(ADDR_CMD, CMD_START, {label, ": START"}, access);
    first_tone = core_edge_after($realtime + 2 * CORE_PERIOD);
    if ((first_tone + after) % 2 != 0) first_tone++;
    for (int step = 0; step < STEPS; step++)
      drive_tone(0, step, first_tone + SLOT_CYCLES * step);
    last_tone = first_tone + SLOT_CYCLES * (STEPS - 1);

    read_edge = last_tone + after;
    wait_until(edge_time(read_edge - read_lead) + DRIVE_DELAY);
    axi_read(ADDR_STATUS, access);
    placed = (access.accept_edge == read_edge);
    if (trace) $display("TRACE wait_held read accepted %0d cycles after the tone: %s",
                        access.accept_edge - last_tone, describe(access));
    if (!access.done || access.response !== RESP_OKAY)
      fail($sformatf("%s: %s", label, describe(access)));
    else if (access.data[STATUS_WAIT_HELD])
      fail($sformatf("%s: STATUS 0x%08h has WAIT_HELD, accepted %0d cycles after the tone, with both holds clear",
                     label, access.data, access.accept_edge - last_tone));
    else if (placed && !access.data[STATUS_BUSY])
      fail($sformatf("%s: STATUS 0x%08h, BUSY clear while path 0 is processed", label, access.data));
    if (!placed) read_lead += access.accept_edge - read_edge;
    wait_not_busy(last_tone + BUSY_LIMIT, label);
  endtask

  bit feed_done;

  task automatic four_path_procedure();
    access_t access;
    longint  first_tone;
    longint  last_tone;
    int      reads;
    int      busy_reads;
    string   label;

    label = "wait_held four paths";
    write_checked(ADDR_CFG_PROC, 32'h0000_0003, {label, ": CFG_PROC"}, access);
    write_checked(ADDR_CMD, CMD_START, {label, ": START"}, access);
    first_tone = core_edge_after($realtime + 2 * CORE_PERIOD);
    last_tone  = first_tone + SLOT_CYCLES * (4 * STEPS - 1);
    feed_done  = 1'b0;
    reads      = 0;
    busy_reads = 0;
    fork
      begin
        for (int step = 0; step < STEPS; step++)
          for (int path = 0; path < 4; path++)
            drive_tone(path, step, first_tone + SLOT_CYCLES * (4 * step + path));
        feed_done = 1'b1;
      end
      forever begin
        axi_read(ADDR_STATUS, access);
        reads++;
        if (!access.done || access.response !== RESP_OKAY) begin
          fail($sformatf("%s: STATUS read: %s", label, describe(access)));
          break;
        end
        if (access.data[STATUS_WAIT_HELD])
          fail($sformatf("%s: STATUS 0x%08h has WAIT_HELD at core edge %0d (%0d after the last tone)",
                         label, access.data, access.accept_edge, access.accept_edge - last_tone));
        if (access.data[STATUS_BUSY]) busy_reads++;
        if (feed_done && !access.data[STATUS_BUSY]) break;
        if (access.accept_edge > last_tone + 4 * BUSY_LIMIT) begin
          fail($sformatf("%s: BUSY still set at core edge %0d", label, access.accept_edge));
          break;
        end
      end
    join
    $display("INFO %s: %0d STATUS reads, %0d with BUSY", label, reads, busy_reads);
    if (busy_reads == 0) fail($sformatf("%s: no STATUS read saw BUSY", label));
  endtask

  task automatic case_wait_held();
    access_t access;
    bit      placed;

    reset_all();
    write_checked(ADDR_CFG_PROC, 32'h0000_0000, "wait_held: CFG_PROC", access);
    read_checked(ADDR_CFG_PROC, 32'h0000_0000, '1, "wait_held: CFG_PROC", access);
    fabric_cycles(50);
    held_runs = 0;
    axi_read(ADDR_STATUS, access);
    read_lead = access.accept_edge - access.start_edge;
    $display("INFO wait_held: an idle read is accepted %0d core cycles after its valid rises; reads at %0d to %0d cycles after the step-71 tone",
             read_lead, HELD_FIRST, HELD_LAST);
    for (int after = HELD_FIRST; after <= HELD_LAST; after++) begin
      placed = 1'b0;
      for (int attempt = 0; attempt < 3 && !placed; attempt++)
        held_procedure(after, placed);
      if (!placed) fail($sformatf("bench: no STATUS read accepted %0d cycles after the step-71 tone", after));
    end
    $display("INFO wait_held: %0d single-path procedures, reads accepted %0d core cycles after their valid rose",
             held_runs, read_lead);
    four_path_procedure();
  endtask

  // ==========================================================================
  // Case read_latch
  // ==========================================================================

  task automatic bist_write(input logic [2:0] select, input int address, input logic [63:0] data);
    bist_sel  = select;
    bist_addr = 8'(address);
    bist_din  = data;
    bist_wen  = 1'b1;
    falling_edges(1);
    bist_wen  = 1'b0;
  endtask

  function automatic logic [63:0] latch_word(input int address);
    return {8'hC7, 8'(address), 16'h3E5A, 8'h1B, 8'(address), 16'h9461};
  endfunction

  // Each offset 4 read follows another bridged access, whose response must
  // not reach READ_LATCH.
  task automatic case_read_latch();
    int          cov_address [6] = '{0, 1, 77, 128, 201, 255};
    access_t     access;
    logic [63:0] word;
    logic [15:0] address;
    string       between;
    string       label;

    reset_all();
    read_checked(ADDR_READ_LATCH, 32'h0, '1, "read_latch: READ_LATCH after reset", access);

    // SRAM words through BIST
    falling_edges(1);
    bist_en = 1'b1;
    falling_edges(6);
    foreach (cov_address[number]) bist_write(SRAM_COV, cov_address[number], latch_word(cov_address[number]));
    for (int index = 0; index < 4; index++) begin
      bist_write(SRAM_MAG, index, {32'h0, 32'h6D00_0000 + 32'(index)});
      bist_write(SRAM_TONE_A, index, {16'h0, 24'h0A_0B0C + 24'(index), 24'h01_0203 + 24'(index)});
    end
    falling_edges(4);
    bist_en = 1'b0;
    falling_edges(8);

    // offset 0, a bridged access, offset 4
    for (int kind = 0; kind < 4; kind++)
      foreach (cov_address[number]) begin
        word    = latch_word(cov_address[number]);
        address = ADDR_COV + 16'(8 * cov_address[number]);
        label   = $sformatf("read_latch: u_cov word %0d", cov_address[number]);
        read_checked(address, word[31:0], '1, {label, " offset 0"}, access);

        case (kind)
          0: begin
            between = "a STATUS read";
            axi_read(ADDR_STATUS, access);
          end
          1: begin
            between = "a u_mag read";
            axi_read(ADDR_MAG + 16'(4 * (number % 4)), access);
          end
          2: begin
            between = "a u_tone_a read";
            axi_read(ADDR_TONE_A + 16'(8 * (number % 4)), access);
          end
          default: begin
            between = "an IRQ_ENABLE write";
            axi_write(ADDR_IRQ_ENABLE, 32'h5, access);
          end
        endcase
        if (!access.done || access.response !== RESP_OKAY)
          fail($sformatf("%s: %s between: %s, expected OKAY", label, between, describe(access)));

        read_checked(address + 16'h4, word[63:32], '1, {label, " offset 4 after ", between}, access);
        read_checked(ADDR_READ_LATCH, word[63:32], '1, {label, " READ_LATCH after ", between}, access);
      end
    $display("INFO read_latch: %0d u_cov words, each read with four kinds of bridged access between its offsets",
             $size(cov_address));
  endtask

  // ==========================================================================
  // Cases cut_write and cut_start
  // ==========================================================================

  // fall offsets into each core cycle of the ready cycle, ns
  real cut_offsets [8] = '{0.3, 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 6.6};

  function automatic string cut_place(input int cycle, input int point);
    return $sformatf("fall %.1f ns into the %s core cycle of the ready cycle", cut_offsets[point],
                     pick(cycle == 0, "first", "second"));
  endfunction

  // The slave raises AWREADY and WREADY together for one fabric cycle.
  task automatic find_ready_edge(input longint from, output longint index);
    index = from + 2;
    forever begin
      wait_until(edge_time(index) + SAMPLE_GUARD);
      if (axi_awready && axi_wready) return;
      index += 2;
      if (index > from + 2 * AXI_TIMEOUT) begin
        index = -1;
        return;
      end
    end
  endtask

  task automatic settle_after_fabric_reset(input string label);
    settle_bridge_clear($realtime + CUT_WAIT_CYCLES * CORE_PERIOD, label);
  endtask

  // wait until a moment, then until the bridge clear ends
  task automatic settle_bridge_clear(input real moment, input string label);
    int waited;
    wait_until(moment);
    waited = 0;
    while (dut.u_bridge.clear_active) begin
      fabric_cycles(1);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: bridge clear still active %0d fabric cycles after the reset", label, waited));
        return;
      end
    end
  endtask

  task automatic fabric_reset_after_idle(input string label);
    fabric_cycles(2);
    pulse(1'b0, edge_time(fabric_edge_after($realtime)) + 2.0, CUT_LOW_CYCLES * CORE_PERIOD, label);
    settle_after_fabric_reset(label);
  endtask

  // A write goes out with AW and W together, and rst_fabric_n falls offset ns
  // after the fabric edge that raised the readies, before the edge that would
  // take the handshake. The master drops its valids at the fall, so no
  // transfer takes place and the write must change nothing.
  task automatic cut_run(input logic [15:0] address, input logic [31:0] data, input real offset,
                         input string label, output real fall);
    access_t cut;
    longint  ready_edge;
    int      started;

    fall    = -1.0;
    started = starts;
    fork
      axi_write(address, data, cut);
      begin
        wait (starts != started);
        find_ready_edge(start_edge, ready_edge);
        if (ready_edge < 0) begin
          fail($sformatf("bench: %s: AWREADY and WREADY never high together", label));
        end else begin
          fall = edge_time(ready_edge) + offset;
          wait_until(fall - 2 * TIME_SLACK);
          if (!(axi_awvalid && axi_wvalid && axi_awready && axi_wready))
            fail($sformatf("bench: %s: valids and readies not all high just before the fall at %.3f ns",
                           label, fall));
          pulse(1'b0, fall, CUT_LOW_CYCLES * CORE_PERIOD, label);
        end
      end
    join
    if (!cut.aborted)
      fail($sformatf("%s: the write cut before its handshake ended: %s", label, describe(cut)));
    settle_after_fabric_reset(label);
  endtask

  // The control write completes before the same fabric reset, which keeps
  // core registers, so the sweep's reads tell a cut write from a lost one.
  task automatic case_cut_write();
    access_t access;
    real     fall;
    int      kept;
    string   label;

    // control
    label = "cut_write control, write answered before the fall";
    reset_all();
    write_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_KEPT, {label, ": first write"}, access);
    write_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_CUT, {label, ": second write"}, access);
    fabric_reset_after_idle(label);
    read_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_CUT, '1, {label, ": IRQ_ENABLE after the reset"}, access);

    // sweep
    kept = 0;
    for (int cycle = 0; cycle < 2; cycle++)
      foreach (cut_offsets[point]) begin
        label = $sformatf("cut_write %s", cut_place(cycle, point));
        reset_all();
        write_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_KEPT, {label, ": first write"}, access);
        read_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_KEPT, '1, {label, ": first value"}, access);

        cut_run(ADDR_IRQ_ENABLE, IRQ_ENABLE_CUT, real'(cycle) * CORE_PERIOD + cut_offsets[point], label, fall);
        label = $sformatf("%s, at %.3f ns", label, fall);
        read_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_KEPT, '1, {label, ": IRQ_ENABLE after the reset"}, access);
        if (access.done && access.response === RESP_OKAY && access.data === IRQ_ENABLE_KEPT) kept++;
        $display("INFO %s: IRQ_ENABLE read: %s", label, describe(access));
      end
    $display("INFO cut_write: %0d falls, IRQ_ENABLE read 0x%08h after %0d", 2 * $size(cut_offsets),
             IRQ_ENABLE_KEPT, kept);
  endtask

  // START on the reset configuration sets BUSY, and with no tones BUSY stays
  // set until a core reset, which also ends each sweep point.
  task automatic case_cut_start();
    access_t access;
    real     fall;
    int      idle;
    string   label;

    // control
    label = "cut_start control, START answered before the fall";
    reset_all();
    write_checked(ADDR_CMD, CMD_START, {label, ": START"}, access);
    fabric_reset_after_idle(label);
    read_checked(ADDR_STATUS, 32'h1, 32'h1, {label, ": STATUS.BUSY after the reset"}, access);

    // sweep
    idle = 0;
    for (int cycle = 0; cycle < 2; cycle++)
      foreach (cut_offsets[point]) begin
        label = $sformatf("cut_start %s", cut_place(cycle, point));
        reset_all();
        read_checked(ADDR_STATUS, 32'h0, 32'h1, {label, ": STATUS.BUSY before START"}, access);

        cut_run(ADDR_CMD, CMD_START, real'(cycle) * CORE_PERIOD + cut_offsets[point], label, fall);
        label = $sformatf("%s, at %.3f ns", label, fall);
        read_checked(ADDR_STATUS, 32'h0, 32'h1, {label, ": STATUS.BUSY after the reset"}, access);
        if (access.done && access.response === RESP_OKAY && !access.data[STATUS_BUSY]) idle++;
        $display("INFO %s: STATUS read: %s", label, describe(access));
      end
    $display("INFO cut_start: %0d falls, BUSY clear after %0d", 2 * $size(cut_offsets), idle);
  endtask

  // ==========================================================================
  // Cases core_pulse_write and core_pulse_start
  // ==========================================================================

  // fall offsets into each swept core cycle, ns
  real pulse_phases [9] = '{0.2, 0.7, 1.3, 2.0, 2.7, 3.4, 4.1, 4.8, 5.5};

  // core edges with rst_core_n low
  longint reset_edges;

  always @(posedge clk_core) if (!rst_core_n) reset_edges++;

  typedef struct {
    int runs;
    int okay;
    int slverr;
    int cleared;
  } pulse_tally_t;

  function automatic string pulse_place(input int cycle, input real phase, input real width);
    return $sformatf("%.1f ns into the core cycle after core edge H%s%0d, %.3f ns wide", phase,
                     pick(cycle < 0, "-", "+"), (cycle < 0) ? -cycle : cycle, width);
  endfunction

  function automatic string tally_text(input pulse_tally_t tally);
    return $sformatf("%0d OKAY, %0d SLVERR, %0d cleared", tally.okay, tally.slverr, tally.cleared);
  endfunction

  // The pulse is placed against this run's handshake edge H, taken from the
  // readies, so it keeps its place if acceptance moves. A pulse that falls in
  // the ready cycle must not stop the handshake at H.
  task automatic core_pulse_run(input bit start, input int cycle, input real phase, input real width, input bit seen,
                                input string label, inout pulse_tally_t tally);
    access_t access;
    access_t cut;
    longint  ready_edge;
    longint  handshake;
    longint  edges_before;
    longint  edges_seen;
    real     fall;
    int      started;
    bit      cleared;

    // A reset that did not act leaves the first value, 0x5, which tells it
    // apart from a cut write that acted after the reset, 0xA.
    reset_all();
    if (!start) write_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_KEPT, {label, ": first write"}, access);

    // write cut by the pulse
    edges_before = reset_edges;
    handshake    = -1;
    fall         = -1.0;
    started      = starts;
    fork
      if (start) axi_write(ADDR_CMD, CMD_START, cut);
      else axi_write(ADDR_IRQ_ENABLE, IRQ_ENABLE_CUT, cut);
      begin
        wait (starts != started);
        find_ready_edge(start_edge, ready_edge);
        if (ready_edge < 0) begin
          fail($sformatf("bench: %s: AWREADY and WREADY never high together", label));
        end else begin
          handshake = ready_edge + 2;
          fall      = edge_time(handshake + cycle) + phase;
          if (fall <= $realtime)
            fail($sformatf("bench: %s: the fall at %.3f ns is already past", label, fall));
          else
            pulse(1'b1, fall, width, label);
        end
      end
    join
    if (fall < 0.0) return;

    // pulse and response
    label      = $sformatf("%s, fall at %.3f ns", label, fall);
    edges_seen = reset_edges - edges_before;
    if (!seen && edges_seen != 0)
      fail($sformatf("bench: %s: %0d core edges saw rst_core_n low", label, edges_seen));
    if (seen && edges_seen == 0)
      fail($sformatf("bench: %s: no core edge saw rst_core_n low", label));
    check_cut(cut, 1'b0, 1'b0, label);
    if (cut.done && cut.accept_edge != handshake)
      fail($sformatf("%s: handshake at core edge %0d, readies raised at core edge %0d", label, cut.accept_edge,
                     ready_edge));
    tally.runs++;
    if (cut.done && cut.response === RESP_OKAY) tally.okay++;
    if (cut.done && cut.response === RESP_SLVERR) tally.slverr++;

    // state after the reset
    settle_bridge_clear(fall + width + SETTLE_CYCLES * CORE_PERIOD, label);
    if (start) begin
      read_checked(ADDR_STATUS, 32'h0, 32'h1 << STATUS_BUSY, {label, ": STATUS.BUSY after the reset"}, access);
      cleared = access.done && access.response === RESP_OKAY && !access.data[STATUS_BUSY];
      read_checked(ADDR_IRQ_STATUS, 32'h0, '1, {label, ": IRQ_STATUS after the reset"}, access);
      cleared &= access.done && access.response === RESP_OKAY && access.data === 32'h0;
      wait_until($realtime + SETTLE_CYCLES * CORE_PERIOD);
      read_checked(ADDR_STATUS, 32'h0, 32'h1 << STATUS_BUSY, {label, ": STATUS.BUSY later"}, access);
      cleared &= access.done && access.response === RESP_OKAY && !access.data[STATUS_BUSY];
    end else begin
      read_checked(ADDR_IRQ_ENABLE, 32'h0, '1, {label, ": IRQ_ENABLE after the reset"}, access);
      cleared = access.done && access.response === RESP_OKAY && access.data === 32'h0;
    end
    if (cleared) tally.cleared++;
    if (trace) $display("TRACE %s: write %s, %s", label, describe(cut), pick(cleared, "cleared", "not cleared"));
  endtask

  // Pulses no core edge sees cover each core cycle from the ready cycle to a
  // few cycles past the undisturbed response. Each swept cycle also gets two
  // control pulses, which one and six core edges see.
  task automatic case_core_pulse(input bit start);
    access_t      access;
    pulse_tally_t cycle_tally;
    pulse_tally_t control_tally;
    pulse_tally_t total;
    pulse_tally_t control_total;
    longint       latency;
    int           last;
    real          limit;
    real          control_widths [2];
    string        register_name;
    string        label;

    register_name     = pick(start, "STATUS.BUSY", "IRQ_ENABLE");
    control_widths[0] = CORE_PERIOD;
    control_widths[1] = CUT_LOW_CYCLES * CORE_PERIOD;

    // undisturbed write
    reset_all();
    if (start) write_checked(ADDR_CMD, CMD_START, {test_name, ": undisturbed START"}, access);
    else write_checked(ADDR_IRQ_ENABLE, IRQ_ENABLE_CUT, {test_name, ": undisturbed write"}, access);
    latency = access.answer_edge - access.accept_edge;
    last    = int'(latency) + PULSE_AFTER;
    $display("INFO %s: undisturbed write answered %0d core cycles after the handshake, pulses from H-%0d to H+%0d",
             test_name, latency, PULSE_BEFORE, last + 1);

    // sweep
    total         = '{default: 0};
    control_total = '{default: 0};
    for (int cycle = -PULSE_BEFORE; cycle <= last; cycle++) begin
      cycle_tally   = '{default: 0};
      control_tally = '{default: 0};

      // pulses no core edge sees
      foreach (pulse_phases[point]) begin
        limit = CORE_PERIOD - pulse_phases[point] - PULSE_GAP;
        for (int width = 1; real'(width) <= limit - PULSE_GAP; width++) begin
          label = $sformatf("%s pulse %s", test_name, pulse_place(cycle, pulse_phases[point], real'(width)));
          core_pulse_run(start, cycle, pulse_phases[point], real'(width), 1'b0, label, cycle_tally);
        end
        label = $sformatf("%s pulse %s", test_name, pulse_place(cycle, pulse_phases[point], limit));
        core_pulse_run(start, cycle, pulse_phases[point], limit, 1'b0, label, cycle_tally);
      end

      // control pulses
      foreach (control_widths[number]) begin
        label = $sformatf("%s control pulse %s", test_name,
                          pulse_place(cycle, pulse_phases[2], control_widths[number]));
        core_pulse_run(start, cycle, pulse_phases[2], control_widths[number], 1'b1, label, control_tally);
      end

      $display("INFO %s: core cycle after H%s%0d, %0d pulses no core edge saw, %s, %0d control pulses, %s",
               test_name, pick(cycle < 0, "-", "+"), (cycle < 0) ? -cycle : cycle, cycle_tally.runs,
               tally_text(cycle_tally), control_tally.runs, tally_text(control_tally));
      total.runs            += cycle_tally.runs;
      total.okay            += cycle_tally.okay;
      total.slverr          += cycle_tally.slverr;
      total.cleared         += cycle_tally.cleared;
      control_total.runs    += control_tally.runs;
      control_total.okay    += control_tally.okay;
      control_total.slverr  += control_tally.slverr;
      control_total.cleared += control_tally.cleared;
    end
    $display("INFO %s: %0d pulses no core edge saw, writes %0d OKAY and %0d SLVERR, %s 0 after %0d",
             test_name, total.runs, total.okay, total.slverr, register_name, total.cleared);
    $display("INFO %s: %0d control pulses, writes %0d OKAY and %0d SLVERR, %s 0 after %0d",
             test_name, control_total.runs, control_total.okay, control_total.slverr, register_name,
             control_total.cleared);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    rst_core_n    = 1'b0;
    rst_fabric_n  = 1'b0;
    iq_valid      = 1'b0;
    iq_i          = '0;
    iq_q          = '0;
    iq_ant        = '0;
    iq_step       = '0;
    iq_chan       = '0;
    iq_tone       = 1'b0;
    iq_sync       = 1'b0;
    res_ready     = 1'b1;
    axi_awvalid   = 1'b0;
    axi_awaddr    = '0;
    axi_awprot    = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_bready    = 1'b0;
    axi_arvalid   = 1'b0;
    axi_araddr    = '0;
    axi_arprot    = '0;
    axi_rready    = 1'b0;
    scan_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    bist_en       = 1'b0;
    bist_sel      = '0;
    bist_addr     = '0;
    bist_din      = '0;
    bist_wen      = 1'b0;
    bist_ren      = 1'b0;
    failures      = 0;
    write_pending = 1'b0;
    read_pending  = 1'b0;
    starts        = 0;
    ready_watch   = 1'b0;
    write_latency = 0;
    read_latency  = 0;
    reset_edges   = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("print_limit=%d", print_limit)) print_limit = 40;
    trace = $test$plusargs("trace");

    fork
      begin
        wait_until(RUN_LIMIT);
        fail($sformatf("watchdog: case not finished after %.0f ns", RUN_LIMIT));
        finish_case();
      end
    join_none

    case (test_name)
      "pulse_config":      case_pulse_config();
      "pulse_bridge":      case_pulse_bridge();
      "core_reset_ready":  case_core_reset_ready();
      "setup_window_resp": case_setup_window_resp();
      "setup_window_req":  case_setup_window_req();
      "wait_held":         case_wait_held();
      "read_latch":        case_read_latch();
      "cut_write":         case_cut_write();
      "cut_start":         case_cut_start();
      "core_pulse_write":  case_core_pulse(1'b0);
      "core_pulse_start":  case_core_pulse(1'b1);
      default:             fail($sformatf("unknown case %s", test_name));
    endcase
    finish_case();
  end

endmodule
