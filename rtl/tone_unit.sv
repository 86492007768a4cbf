// ============================================================================
// tone_unit.sv : tone averaging, tone write buffer and channel records
// ============================================================================

module tone_unit
  import weevil_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     cfg,
  input  iq_sample_t  sample,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- load/store ----
  output tone_write_t tone_write,
  input  logic        tone_write_done,

  // ---- drift unit, sequencer and channel table ----
  output tone_event_t tone_event,
  output logic        stored_valid,
  output logic [1:0]  stored_path,
  output logic [6:0]  stored_step,
  output logic        chan_we,
  output logic [6:0]  chan_step,
  output logic [6:0]  chan_value,
  output logic        short_tone,

  // ---- procedure ----
  input  logic        start,
  input  logic        busy,
  output logic        tone_drop
);

  // The DRIFT_B tone is held back from the SRAM until the drift unit has its
  // increment, 31 cycles after tone_event, because the sequencer may start the
  // path on the store of that tone.
  localparam logic [4:0] DRIFT_HOLD = 5'd31;

  logic [2:0]         tone_log2_q;
  logic [7:0]         length_m1;
  logic [7:0]         rounding_half;
  logic               single;
  logic [6:0]         step_b_q;

  logic               seen;
  logic               tone_sample;
  logic               same_run;
  logic               new_run;
  logic               take;
  logic [7:0]         count_next;
  logic               complete;

  logic               run_end;
  logic               keep;
  logic [3:0]         path_mask;
  logic [3:0]         judged_q;
  logic               hold_q;

  logic               run_open_q;
  logic [1:0]         run_ant_q;
  logic [6:0]         run_step_q;
  logic [7:0]         run_count_q;
  logic               run_full_q;
  logic               take_q;
  logic               new_run_q;
  logic               complete_q;
  logic signed [11:0] part_i_q;
  logic signed [11:0] part_q_q;
  logic [1:0]         done_ant_q;
  logic [6:0]         done_step_q;
  logic [6:0]         done_chan_q;
  logic signed [18:0] sum_i_q;
  logic signed [18:0] sum_q_q;
  logic               average_go_q;
  logic               event_valid_q;
  logic [1:0]         event_path_q;
  logic [6:0]         event_step_q;
  logic signed [11:0] event_i_q;
  logic signed [11:0] event_q_q;

  logic signed [18:0] rounding;
  logic signed [11:0] average_i;
  logic signed [11:0] average_q;

  logic               staged_q;
  logic [4:0]         staged_hold_q;
  logic [4:0]         staged_hold_next;
  logic               move;
  logic               buffer_full_q;
  logic [4:0]         buffer_hold_q;
  logic               buffer_full_next;
  logic [4:0]         buffer_hold_next;
  logic               write_valid_q;
  logic               write_sram_b_q;
  logic [7:0]         write_addr_q;
  logic [23:0]        write_data_q;

  // ---- configuration ----------------------------------------------------------------
  // The runs use a copy that follows the configuration a cycle late. That is
  // safe because firmware writes START before the first tone. The run length
  // and rounding half are decoded from the copy, not kept in registers of
  // their own, since such registers equal bits of one another.
  logic config_clk;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_log2_q <= '0;
      step_b_q    <= '0;
    end else begin
      tone_log2_q <= cfg.tone_log2;
      step_b_q    <= cfg.drift_step_b;
    end
  end

  assign length_m1     = (8'd1 << tone_log2_q) - 8'd1;
  assign rounding_half = (8'd1 << tone_log2_q) >> 1;
  assign single        = (tone_log2_q == 3'd0);

  // ---- runs -------------------------------------------------------------------------
  // A tone sample with a step above 71 is not seen at all: it neither ends nor
  // starts a run. A full run has taken its 2^k samples.
  assign seen        = sample.valid && !(sample.tone && (sample.step >= 7'(STEPS)));
  assign tone_sample = seen && sample.tone;
  assign same_run    = run_open_q && tone_sample && (sample.ant == run_ant_q) && (sample.step == run_step_q);
  assign new_run     = tone_sample && !same_run;
  assign take        = new_run || (same_run && !run_full_q);
  assign count_next  = new_run ? 8'd1 : (run_count_q + 8'd1);
  assign complete    = take && (new_run ? single : (run_count_q == length_m1));

  logic run_clk;

  clock_gate u_gate_run (
    .clk         (clk),
    .enable      (seen),
    .test_enable (scan_en),
    .gclk        (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open_q  <= 1'b0;
      run_ant_q   <= '0;
      run_step_q  <= '0;
      run_count_q <= '0;
      run_full_q  <= 1'b0;
    end else begin
      run_open_q <= tone_sample;
      if (take) begin
        run_ant_q   <= sample.ant;
        run_step_q  <= sample.step;
        run_count_q <= count_next;
        run_full_q  <= complete;
      end
    end
  end

  // ---- tone hold ----------------------------------------------------------------------
  // Once every path of the armed procedure has had its step-71 tone judged,
  // later tones belong to the next procedure and would overwrite words,
  // channels and increments that a waiting path still needs.  They are
  // dropped until BUSY falls.
  assign path_mask = 4'b1111 >> (2'd3 - cfg.npaths_m1);
  assign run_end   = seen && run_open_q && !same_run && !run_full_q;
  assign keep      = complete && !hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged_q <= '0;
      hold_q   <= 1'b0;
    end else begin
      if (start) begin
        judged_q <= '0;
      end else if (keep && (sample.step == 7'(STEPS - 1))) begin
        judged_q[sample.ant] <= 1'b1;
      end
      hold_q <= busy && !start && ((judged_q & path_mask) == path_mask);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_drop <= 1'b0;
    end else begin
      tone_drop <= hold_q && ((complete && (sample.ant <= cfg.npaths_m1)) ||
                              (run_end && (run_ant_q <= cfg.npaths_m1)));
    end
  end

  // ---- short runs ---------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_tone <= 1'b0;
    end else begin
      short_tone <= run_end && !hold_q;
    end
  end

  // ---- sums -------------------------------------------------------------------------
  // The sums run a cycle behind the run decisions, which are registered with
  // the sample parts and the identity of a completing run. That keeps the
  // compares of the run apart from the select that reaches every sum bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q       <= 1'b0;
      new_run_q    <= 1'b0;
      complete_q   <= 1'b0;
      average_go_q <= 1'b0;
    end else begin
      take_q       <= take;
      new_run_q    <= new_run;
      complete_q   <= keep;
      average_go_q <= complete_q;
    end
  end

  always_ff @(posedge clk) begin
    part_i_q <= sample.i;
    part_q_q <= sample.q;
  end

  always_ff @(posedge run_clk) begin
    if (complete) begin
      done_ant_q  <= sample.ant;
      done_step_q <= sample.step;
      done_chan_q <= sample.chan;
    end
  end

  logic sum_clk;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (take_q),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i_q <= new_run_q ? 19'(part_i_q) : (sum_i_q + 19'(part_i_q));
    sum_q_q <= new_run_q ? 19'(part_q_q) : (sum_q_q + 19'(part_q_q));
  end

  // ---- average ------------------------------------------------------------------------
  // The sum of 2^k twelve-bit parts plus the rounding half fits 19 bits, and the
  // shifted result always fits 12.
  assign rounding  = 19'(rounding_half);
  assign average_i = 12'((sum_i_q + rounding) >>> tone_log2_q);
  assign average_q = 12'((sum_q_q + rounding) >>> tone_log2_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      chan_we       <= 1'b0;
    end else begin
      event_valid_q <= average_go_q;
      chan_we       <= average_go_q;
    end
  end

  logic event_clk;

  clock_gate u_gate_event (
    .clk         (clk),
    .enable      (average_go_q),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_path_q <= '0;
      event_step_q <= '0;
      event_i_q    <= '0;
      event_q_q    <= '0;
      chan_step    <= '0;
      chan_value   <= '0;
    end else begin
      event_path_q <= done_ant_q;
      event_step_q <= done_step_q;
      event_i_q    <= average_i;
      event_q_q    <= average_q;
      chan_step    <= done_step_q;
      chan_value   <= done_chan_q;
    end
  end

  assign tone_event.valid = event_valid_q;
  assign tone_event.path  = event_path_q;
  assign tone_event.step  = event_step_q;
  assign tone_event.i     = event_i_q;
  assign tone_event.q     = event_q_q;

  // ---- staging word ---------------------------------------------------------------------
  // The averaged tone waits in the tone_event fields until the write buffer is
  // free, so a second tone can wait behind a held one. It moves only into an
  // empty buffer, a cycle after the write, which keeps the write grant off the
  // enables of the buffer word.
  assign move             = staged_q && !buffer_full_q;
  assign staged_hold_next = (staged_hold_q == 5'd0) ? 5'd0 : (staged_hold_q - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_q      <= 1'b0;
      staged_hold_q <= '0;
    end else if (tone_event.valid) begin
      staged_q      <= 1'b1;
      staged_hold_q <= (tone_event.step == step_b_q) ? (DRIFT_HOLD - 5'd1) : 5'd0;
    end else begin
      staged_q      <= staged_q && !move;
      staged_hold_q <= staged_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (average_go_q) begin
      assert (!staged_q || move) else $error("tone_unit: tone averaged while the previous tone still waits for the write buffer");
    end
  end

  // ---- write buffer ---------------------------------------------------------------------
  always_comb begin
    buffer_full_next = buffer_full_q && !tone_write_done;
    buffer_hold_next = (buffer_hold_q == 5'd0) ? 5'd0 : (buffer_hold_q - 5'd1);
    if (move) begin
      buffer_full_next = 1'b1;
      buffer_hold_next = staged_hold_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full_q    <= 1'b0;
      buffer_hold_q    <= '0;
      write_valid_q    <= 1'b0;
    end else begin
      buffer_full_q    <= buffer_full_next;
      buffer_hold_q    <= buffer_hold_next;
      write_valid_q    <= buffer_full_next && (buffer_hold_next == 5'd0);
    end
  end

  logic write_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_sram_b_q <= tone_event.path[1];
    write_addr_q   <= {tone_event.path[0], tone_event.step};
    write_data_q   <= {tone_event.i, tone_event.q};
  end

  assign tone_write.valid  = write_valid_q;
  assign tone_write.sram_b = write_sram_b_q;
  assign tone_write.addr   = write_addr_q;
  assign tone_write.data   = write_data_q;

  // ---- stored --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      stored_path  <= '0;
      stored_step  <= '0;
    end else begin
      stored_valid <= tone_write.valid && tone_write_done;
      if (tone_write.valid && tone_write_done) begin
        stored_path <= {tone_write.sram_b, tone_write.addr[7]};
        stored_step <= tone_write.addr[6:0];
      end
    end
  end

endmodule
