.. ============================================================================
.. place_1.rst : first placement of the full RTL
.. ============================================================================

=====================================
Run 1: First Placement
=====================================

Run
===

The RTL was taken at commit 2c4ff52 while six of its files were still being
written. ``make place`` ran synthesis, the floorplan and placement with 8
threads. Timing is read at the slow corner after detailed placement, with
ideal clocks, placement parasitics, scan flops, clock gates, 5% derates and
the setup uncertainty. The flow repairs no setup before the clock tree.

Results
=======

======================================  ==================
Synthesized cells, with buffers         62,606
ABC buffers                             7,059
Placed cells                            68,674
Tie cells after placement               4,811
Standard-cell area after placement      988,659 um2
Core                                    1,964.6 x 1,228.5 um
Utilization after placement             60.5%
Setup WNS, slow corner                  -6.70 ns
Setup TNS, slow corner                  -4,940 ns
Hold WNS, fast corner, ideal clocks     -0.47 ns
Placement congestion (RUDY)             1.17
``make check-floorplan``                65 passed, 0 failed
======================================  ==================

Findings
========

The synthesized netlist holds 55,547 cells without buffers, against the 32,000
that were planned, and the placed block already exceeds the specification's
ceiling of 64,000 cells. Every flop in the kit has a reset pin, so each flop
without a reset gets its own tie cell, 4,811 in all.

The worst paths lay inside the sequencer (-6.70 ns), from the register file's
store request into the load/store unit (-6.31 ns), from the BIST enable
register into the load/store request mux (-5.42 ns) and inside lane 0
(-5.27 ns). ``scan_en`` missed by 1.56 ns at 6,900 scan flops, since the
flow's mode timed it in one core cycle. The next runs give it four.
