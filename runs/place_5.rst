.. ============================================================================
.. place_5.rst : placement with shared tie cells, and make ci-flow
.. ============================================================================

=====================================
Run 5: Placement with Shared Ties
=====================================

Run
===

``make ci-flow`` synthesized the RTL of commit 13a0aa3, with the edits then in
progress in four RTL files, placed it with 8 threads, held the placed
database to the floorplan check and ran the check's self-test. Timing is read
at the slow corner after detailed placement, in the flow's mode, with ideal
clocks, placement parasitics, scan flops, clock gates, 5% derates and the
setup uncertainty. The flow repairs no setup before the clock tree, and the
placement repair buffers high-fanout nets with ``sg13g2_buf_1``, so these
slacks are those of the sized netlist. After detailed placement, tie cells
within a 30 um square now share one cell up to a fanout of 8.

Results
=======

======================================  ==================
Synthesized cells, with buffers         65,150
ABC buffers                             9,186
Synthesized area without buffers        805,940 um2
Core                                    1,982.4 x 1,239.8 um
Utilization at the floorplan            52.9%
Placed cells                            63,679
Tie cells merged, left                  3,667, 1,543
Standard-cell area after placement      979,140 um2
Utilization after placement             59.0%
Setup WNS, slow corner                  -6.13 ns
Setup TNS, slow corner                  -818 ns
Violating endpoints                     468
Hold WNS, fast corner, ideal clocks     -0.45 ns
Placement congestion (RUDY)             1.14
Scan chains                             7 x 1,030 or 1,031 on clk_core, 460 on clk_fabric
``make check-floorplan``                65 passed, 0 failed
``make check-floorplan-selftest``       2 passed, 0 failed
Synthesis, floorplan, placement         2, 1 and 21 minutes
======================================  ==================

Worst paths
===========

Each row is the worst path between two units, with the number of endpoints
that miss between them.

=========  =========  ======================================  ==============================================
Slack      Endpoints  Units                                   Start and end
=========  =========  ======================================  ==============================================
-6.13 ns   101        sequencer, through the channel table    ``slot_q[1]`` to ``written_q[53]``
-2.92 ns   96         register file to load/store             ``store_valid_q`` to ``tone_din_q[4]``
-2.53 ns   13         register file to result stream          ``store_valid_q`` to ``read_index_q[7]``
-1.65 ns   30         sequencer to phasor table               ``phase[1]`` to ``cos_q[7]``
-1.44 ns   15         top-level clear to sequencer            ``proc_clear_q`` to ``state_q[6]``
-1.41 ns   25         lane 0                                  ``ac_clear_q[0]`` to ``overflow_q``
-1.27 ns   54         sequencer to lane 0 operands            ``op_a_index[1]`` to ``rd_a_q[6]``
-1.03 ns   22         sequencer to register file              ``store_select[0]`` to ``store_q[48]``
-0.95 ns   28         sequencer to lane 1 operands            ``op_b_index[4]`` to ``rd_b_q[29]``
-0.92 ns   60         lane 1                                  ``ac_clear_q[0]`` to ``acc_q[0][5]``
-0.30 ns   8          BIST block select to load/store         ``u_bist/mem_block`` to ``bus_resp[27]``
-0.28 ns   10         ``res_ready`` to result stream          port to ``res_data[22]``
=========  =========  ======================================  ==============================================

The worst path arrives after 12.5 ns. ``slot_q[1]`` reaches the channel
table's read select after 3.7 ns of fan-out buffers, the table's read mux
takes 4.4 ns more, and the sequencer's compare and increment logic after it
another 4.4 ns. A register on the table's read data would split the path
near its middle.

Timing repair
=============

ORFS's ``place_repair_timing`` step, run on this placement, resized 280 cells,
added 133 buffers and 119 hold buffers, and reached a setup WNS of -0.16 ns
and a TNS of -3.7 ns in 5.5 minutes. Most of the slack above had been the
fan-out repair's ``sg13g2_buf_1`` chains. The 60 endpoints still missing after
it lie on the sequencer's path through the channel table. From run 6 on, the
``place`` target ends with this repair.

Register-file ports
===================

``scripts/report_rf_ports.tcl`` in the functional mode, before the repair:

=================================  ====  ==========
Port                               Bits  Slack
=================================  ====  ==========
read port 0, lane 0 ``rd_a_q``     32    -1.27 ns
read port 1, lane 0 ``rd_b_q``     32    -0.15 ns
read port 2, lane 1 ``rd_a_q``     32    -0.16 ns
read port 3, lane 1 ``rd_b_q``     32    -0.95 ns
store port ``store_q``             64    -1.03 ns
load port ``load_q``               32    -0.24 ns
bypass ``wb_q`` to ``rd_*_q``      128   3.00 ns
=================================  ====  ==========
