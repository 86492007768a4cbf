.. ============================================================================
.. place_4.rst : placement of commit 9b7a956
.. ============================================================================

=====================================
Run 4: Placement of 9b7a956
=====================================

Run
===

``make place`` synthesized the RTL of commit 9b7a956, sized the core from the
netlist, placed the six SRAMs and the pins, swapped and stitched the scan
chains and placed the cells with 8 threads. Timing is read at the slow corner
after detailed placement, in the flow's mode, with ideal clocks, placement
parasitics, scan flops, clock gates, 5% derates and the setup uncertainty. The
flow repairs no setup before the clock tree, so these slacks are those of the
sized netlist. Run 3 placed the same netlist identically. Its hold figure came
from a ``scan_en`` multicycle that counted core cycles at the fabric flops,
which this run corrects.

Results
=======

======================================  ==================
Synthesized cells, with buffers         56,675
ABC buffers                             6,584
Synthesized area without buffers        724,365 um2
Core                                    1,918.1 x 1,202.0 um
Utilization at the floorplan            53.2%
Placed cells                            62,499
Tie cells after placement               4,526
Standard-cell area after placement      919,939 um2
Utilization after placement             60.3%
Setup WNS, slow corner                  -5.44 ns
Setup TNS, slow corner                  -1,919 ns
Violating endpoints                     1,283
Hold WNS, fast corner, ideal clocks     -0.60 ns
Placement congestion (RUDY)             1.16
Scan chains                             7 x 912 or 913 on clk_core, 461 on clk_fabric
``make check-floorplan``                65 passed, 0 failed
Synthesis, floorplan, placement         2, 1 and 20 minutes
======================================  ==================

Worst paths
===========

Each row is the worst path between two units, with the number of endpoints
that miss between them.

=========  =========  ======================================  ==============================================
Slack      Endpoints  Units                                   Start and end
=========  =========  ======================================  ==============================================
-5.44 ns   118        sequencer, through the channel table    ``slot_q[2]`` to ``written_q[69]``
-5.27 ns   115        register file to load/store             ``store_valid_q`` to ``mem_req[825]``
-4.69 ns   13         register file to result stream          ``store_valid_q`` to ``read_index_q[5]``
-2.87 ns   50         drift unit                              ``round_q[1]`` to ``theta_q[14]``
-2.47 ns   64         fabric clear to sequencer, via bridge   ``u_rst_fabric_in_core/sample_q[1]`` to ``chain_slot_q[0]``
-2.26 ns   107        fabric clear to load/store, via bridge  ``u_rst_fabric_in_core/sample_q[1]`` to ``bus_resp[60]``
-2.21 ns   201        lane 0                                  ``ac_clear_q`` to ``acc_im_q[13]``
-2.02 ns   224        lane 1                                  ``rd_b_q[17]`` to ``m2_re_rows_q[13]``
-1.35 ns   192        attack detector                         ``step_offset_q[0]`` to ``attack[138]``
-1.32 ns   30         sequencer to phasor table               ``phase[1]`` to ``sin_q[5]``
-1.04 ns   29         sequencer to tone unit                  ``cfg[206]`` to ``sum_i_q[17]``
-0.89 ns   16         sequencer to register file              ``store_select[0]`` to ``store_q[31]``
=========  =========  ======================================  ==============================================

The worst hold paths end on the tone SRAMs' data and mask inputs, whose fast
view asks for up to 1.04 ns of hold against an ideal clock. The clock tree's
repair and the SRAM clock taps decide them.

Register-file ports
===================

``scripts/report_rf_ports.tcl`` in the functional mode:

=================================  ====  ==========
Port                               Bits  Slack
=================================  ====  ==========
read port 0, lane 0 ``rd_a_q``     32    0.06 ns
read port 1, lane 0 ``rd_b_q``     32    -0.02 ns
read port 2, lane 1 ``rd_a_q``     32    -0.32 ns
read port 3, lane 1 ``rd_b_q``     32    -0.27 ns
store port ``store_q``             64    -0.89 ns
load port ``load_q``               32    -0.15 ns
bypass ``wb_q`` to ``rd_*_q``      128   3.71 ns
=================================  ====  ==========
