// ============================================================================
// weevil_pkg.sv : shared parameters and internal bus types
// ============================================================================

package weevil_pkg;

  // ---- sizes ----------------------------------------------------------------
  parameter int LANES      = 2;
  parameter int STEPS      = 72;
  parameter int PATHS      = 4;
  parameter int RF_ENTRIES = 16;
  parameter int OFFSETS    = 8;
  parameter int SEQ_BITS   = 128;
  parameter int TS_LATENCY = 8;

  // ---- core reset branches ----------------------------------------------------
  // The processing core takes branches 0 to PROC_BRANCHES - 1, one per lane
  // from BRANCH_LANE on.
  parameter int BRANCH_SCHEDULE    = 0;
  parameter int BRANCH_LANE_LINE   = 1;
  parameter int BRANCH_STORE_LINE  = 2;
  parameter int BRANCH_REGISTERS   = 3;
  parameter int BRANCH_REGFILE     = 4;
  parameter int BRANCH_LOAD_STORE  = 5;
  parameter int BRANCH_RESULT      = 6;
  parameter int BRANCH_LANE        = 7;
  parameter int PROC_BRANCHES      = BRANCH_LANE + LANES;
  parameter int BRANCH_BIST        = PROC_BRANCHES;
  parameter int BRANCH_CORR        = PROC_BRANCHES + 1;
  parameter int BRANCH_ATTACK      = PROC_BRANCHES + 2;
  parameter int BRANCH_TONE        = PROC_BRANCHES + 3;
  parameter int BRANCH_CHAN        = PROC_BRANCHES + 4;
  parameter int BRANCH_DRIFT       = PROC_BRANCHES + 5;
  parameter int BRANCHES           = PROC_BRANCHES + 6;

  // ---- SRAM select codes ------------------------------------------------------
  parameter logic [2:0] MEM_TONE_A = 3'd0;
  parameter logic [2:0] MEM_TONE_B = 3'd1;
  parameter logic [2:0] MEM_PING   = 3'd2;
  parameter logic [2:0] MEM_PONG   = 3'd3;
  parameter logic [2:0] MEM_COV    = 3'd4;
  parameter logic [2:0] MEM_MAG    = 3'd5;

  // ---- AXI responses ----------------------------------------------------------
  parameter logic [1:0] RESP_OKAY   = 2'b00;
  parameter logic [1:0] RESP_SLVERR = 2'b10;
  parameter logic [1:0] RESP_DECERR = 2'b11;

  // ---- registered IQ sample ---------------------------------------------------
  typedef struct packed {
    logic              valid;
    logic              sync;
    logic              tone;
    logic [1:0]        ant;
    logic [6:0]        step;
    logic [6:0]        chan;
    logic signed [11:0] i;
    logic signed [11:0] q;
  } iq_sample_t;

  // ---- configuration shadow, copied at START ------------------------------------
  typedef struct packed {
    logic [1:0]   npaths_m1;
    logic [2:0]   tone_log2;
    logic         stream_en;
    logic         fw_hold_en;
    logic [6:0]   drift_step_a;
    logic [6:0]   drift_step_b;
    logic [15:0]  drift_recip;
    logic [4:0]   combine_shift;
    logic [4:0]   cov_shift;
    logic [4:0]   mag_shift;
    logic [6:0]   seq_len_m1;
    logic [7:0]   threshold;
    logic [15:0]  fdev;
    logic [127:0] ref_bits;
  } config_t;

  // ---- one SRAM port, widest word; wrappers take the low bits ----------------------
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } sram_req_t;

  // ---- tone unit to load/store: local half of a tone word ------------------------
  typedef struct packed {
    logic        valid;
    logic        sram_b;
    logic [7:0]  addr;
    logic [23:0] data;
  } tone_write_t;

  // ---- tone unit to drift unit and sequencer: one averaged tone --------------------
  typedef struct packed {
    logic               valid;
    logic [1:0]         path;
    logic [6:0]         step;
    logic signed [11:0] i;
    logic signed [11:0] q;
  } tone_event_t;

  // ---- bridge core half: one AXI access waiting in the core -------------------------
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
  } bus_request_t;

  typedef struct packed {
    logic [1:0]  resp;
    logic [63:0] rdata;
  } bus_response_t;

  // ---- core register write, one cycle ------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [6:0]  addr;
    logic [31:0] data;
  } core_write_t;

  // ---- correlator results --------------------------------------------------------------
  typedef struct packed {
    logic                   armed;
    logic                   crossed;
    logic                   no_cross;
    logic [2:0]             cross_offset;
    logic [OFFSETS*8-1:0]   scores;
    logic [OFFSETS*24-1:0]  attack;
  } corr_status_t;

  // ---- sequencer status -------------------------------------------------------------------
  typedef struct packed {
    logic        busy;
    logic        wait_held;
    logic [1:0]  path;
    logic        overflow;
    logic        rf_conflict;
    logic [1:0]  held_stream;
    logic [1:0]  held_fw;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
  } seq_status_t;

endpackage
