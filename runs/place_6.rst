.. ============================================================================
.. place_6.rst : placement ending in timing repair, by make ci-flow
.. ============================================================================

=====================================
Run 6: Placement and Timing Repair
=====================================

Run
===

``make ci-flow`` synthesized the working tree at commit 95aed20, placed it
with 8 threads, repaired its timing, held the placed database to the
floorplan check and ran the check's self-test. The ``place`` target now ends
with ORFS's ``place_repair_timing`` step, whose database becomes
``3_place.odb``. Timing is read at the slow corner in the flow's mode, with
ideal clocks, placement parasitics, scan flops, clock gates, 5% derates and
the setup uncertainty. Hold is read at the fast corner.

Results
=======

======================================  ==================
Synthesized cells, with buffers         63,326
ABC buffers                             9,091
Synthesized area without buffers        809,355 um2
Core                                    1,984.8 x 1,243.6 um
Utilization at the floorplan            52.8%
Placed cells                            61,654
Tie cells merged, split, left           3,769, 4, 1,508
Standard-cell area after placement      986,146 um2
Utilization after placement             59.0%
Setup WNS before the repair             -1.59 ns at 112 endpoints
Setup WNS, TNS after the repair         0.00 ns, 0.00 ns
Hold WNS after the repair               0.01 ns, with 113 hold buffers
Placement congestion (RUDY)             1.15
Scan chains                             7 x 1,082 or 1,083 on clk_core, 460 on clk_fabric
``make check-floorplan``                65 passed, 0 failed
``make check-floorplan-selftest``       2 passed, 0 failed
Synthesis, floorplan, placement         2, 1 and 27 minutes
======================================  ==================

The repair removed 4 buffers and resized 13 cells for setup. Run 5's
remaining misses in the sequencer went with the registered slot decode.

The early sign-off run on this database, ``signoff run signoff/weevil_csre.toml
--early build/flow/results/ihp-sg13g2/weevil_csre/base/3_place.odb --out
build/signoff_early``, passed lock, sdc (21 items), constrained (19) and
exceptions (3), for its best verdict, SIGNOFF PARTIAL.

Closest paths
=============

Each row is the closest path between two units after the repair.

=========  =========  ======================================  ==============================================
Slack      Endpoints  Units                                   Start and end
=========  =========  ======================================  ==============================================
0.003 ns   8          IFFT ping SRAM read                     ``A_DOUT[3]`` to ``dout_q[3]``
0.017 ns   23         ``res_ready`` to result stream          port to ``count_q[1]``
0.020 ns   32         core reset release                      ``release_q[0]`` to sequencer and load/store
0.023 ns   17         sequencer                               ``slot_q[1]`` to ``store_line_q[217]``
0.041 ns   3          tone A SRAM read                        ``A_DOUT[2]`` to ``dout_q[2]``
0.072 ns   1          lane 0                                  ``ac_clear_q[0]`` to ``overflow_q``
0.074 ns   8          BIST block select to load/store         ``mem_block`` to ``tone_din_q[12]``
0.145 ns   5          IFFT pong SRAM read                     ``A_DOUT[32]`` to ``dout_q[32]``
=========  =========  ======================================  ==============================================

The SRAM read paths bind, as expected, while the SRAM clocks still arrive with
the registers' clocks. The clock-tree step taps them 0.5 to 0.8 ns earlier.

Register-file ports
===================

``scripts/report_rf_ports.tcl`` in the functional mode:

=================================  ====  ==========
Port                               Bits  Slack
=================================  ====  ==========
read port 0, lane 0 ``rd_a_q``     32    0.31 ns
read port 1, lane 0 ``rd_b_q``     32    0.43 ns
read port 2, lane 1 ``rd_a_q``     32    0.92 ns
read port 3, lane 1 ``rd_b_q``     32    1.05 ns
store port ``store_q``             64    1.43 ns
load port ``load_q``               32    0.30 ns
bypass ``wb_q`` to ``rd_*_q``      128   3.25 ns
=================================  ====  ==========

Clock-tree trial
================

ORFS's ``cts`` step, run on this placement with ``flow/post_cts.tcl``, built
the trees, read the SDC again on them and moved each SRAM clock pin up its
tree to the first tap that leads the registers' mean arrival (2.58 ns at the
slow corner) by 0.5 to 0.8 ns. All six now lead by 0.51 to 0.56 ns. The
repair that followed resized 8 cells and added 1,292 hold buffers, for a
setup WNS of 0.02 ns and a hold WNS of 0.03 ns with propagated clocks. The
block then holds 65,708 cells, 10,144 of them buffers, above the
specification's ceiling of 64,000.

Layout
======

``runs/placed.png`` shows the placed block. The IFFT buffers hold the north
corners with the AXI, clock and reset pins between them. The tone buffers face
each other on the west edge around the IQ pins, and the covariance and
magnitude buffers stand on the south edge with a soft blockage in the 80 um
gap between them.
