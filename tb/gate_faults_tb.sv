// ============================================================================
// gate_faults_tb.sv : bench top for clock-gate fault runs
// ============================================================================

`timescale 1ns/1ps

module gate_faults_tb;

  weevil_tb u_bench ();

  string trace_file;

  // A list run stops once every fault cell has named itself
  initial begin
    if ($test$plusargs("gate_list")) #1 $finish;
  end

  initial begin
    if ($value$plusargs("trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, u_bench.dut);
    end
  end

  final $display("ACTIVITY core_cycles %0d", u_bench.core_cycle);

endmodule
