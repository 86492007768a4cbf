.. ============================================================================
.. place_7.rst : placement after the RTL timing fixes
.. ============================================================================

=====================================
Run 7: Placement after RTL Fixes
=====================================

Run
===

``make picture`` rebuilt synthesis, the floorplan and placement, with 8
threads, from the RTL of commit 87bccd8, which holds the pipeline changes
made after runs 3 and 5: the channel-table read two slots ahead, registered
store targets and bridge inputs, the lane's carry-save split and kept prefix
adders, the three-stage phasor table, the registered bridge clear, and the
front units' CORDIC, attack and correlator stages. Timing was read on
``3_place.odb`` (after the placement's timing repair) at the slow corner in
the flow's mode, with ideal clocks, placement parasitics, scan flops, clock
gates, 5% derates and the setup uncertainty.

Results
=======

The figures follow.

======================================  ==================
Synthesized cells, with buffers         64,457
ABC buffers                             8,853
Synthesized area without buffers        823,130 um2
Core                                    1,995.4 x 1,247.4 um
Utilization at the floorplan            52.0%
Placed cells                            62,610
Utilization after placement             59%
Setup WNS, slow corner                  -0.10 ns
Setup TNS, slow corner                  -0.58 ns
Violating endpoints                     9
======================================  ==================

The nine endpoints lie in the sequencer's slot decode (``slot_q[0]`` to
``lane_line_q[277]``, -0.10 ns), its tone-load command into the load/store
data register (-0.07 ns) and the read select into lane 0's operand
(-0.06 ns). Before the RTL fixes, the same placement gave -5.44 ns at
placement (run 3).

Register-file ports
===================

``scripts/report_rf_ports.tcl`` on this database, functional mode, gave the
following worst setup slacks.

=================================  ====  ==========
Port                               Bits  Slack
=================================  ====  ==========
read port 0, lane 0 ``rd_a_q``     32    0.014 ns
read port 1, lane 0 ``rd_b_q``     32    0.622 ns
read port 2, lane 1 ``rd_a_q``     32    0.532 ns
read port 3, lane 1 ``rd_b_q``     32    0.127 ns
store port ``store_q``             64    0.111 ns
load port ``load_q``               32    0.491 ns
bypass ``wb_q`` to ``rd_*_q``      128   2.984 ns
=================================  ====  ==========

Open
====

Thirty-nine pins exceed the slew limit. Thirty-three of them are the loads of
one net in lane 0, a ``sg13g2_nor2b_1`` driving 32 gates over 300 um (4.42 ns
against 2.51 ns), which the placement's fan-out repair left alone. The rest
are SRAM input pins. Hold is not judged before the clock tree. The placed
count stays far above the 32,000 planned, and the clock-tree trial of run 6
added 1,292 hold buffers.
