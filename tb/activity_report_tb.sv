// ============================================================================
// activity_report_tb.sv : workload bench with a trace of the design
// ============================================================================

`timescale 1ns/1ps

module activity_report_tb;

  weevil_tb u_bench ();

  string trace_file;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) trace_file = "activity.vcd";
    $dumpfile(trace_file);
    $dumpvars(0, u_bench.dut);
  end

  // The report checks the trace against the bench's own cycle count
  final $display("ACTIVITY core_cycles %0d", u_bench.core_cycle);

endmodule
