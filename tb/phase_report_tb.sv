// ============================================================================
// phase_report_tb.sv : workload bench with the phase monitor bound
// ============================================================================

`timescale 1ns/1ps

module phase_report_tb;

  weevil_tb u_bench ();

  bind proc_core phase_monitor u_phase_monitor (
    .clk         (clk),
    .busy        (busy),
    .state       (u_sequencer.state_q),
    .path        (u_sequencer.path),
    .tone_done   (u_sequencer.tone_done_q),
    .lane_issue  (op_valid),
    .load_write  (rf_load_write),
    .store_issue (store_valid)
  );

endmodule
