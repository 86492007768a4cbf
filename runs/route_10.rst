.. ============================================================================
.. route_10.rst : detailed route, ECO attempt and GDS of run 10
.. ============================================================================

=====================================
Run 10: Routing and GDS
=====================================

Run
===

Run 10 went on from its global route (``runs/grt_9.rst``) with ``make
finish`` at 12 threads: detailed routing with antenna repair and fill, the
ECO stage (``flow/eco.tcl``), and finishing to GDS. The ECO stopped, so the
GDS was written from the routed database without it.

Detailed routing
================

The router's violations fell from 19,649 after the first pass to none at
the twentieth. Antenna repair then took three rounds (18, 1 and 1 diodes),
each with another routing pass, and left no violation. The step took 74
minutes with a peak of 6.1 GB.

======================================  ==================
Figure                                  Value
======================================  ==================
Wire length, signal nets                4,558,778 um
Vias                                    498,750
Router violations                       0
Antenna violations (check_antennas)     0
Standard cells, fill aside              67,282
Fill cells                              245,299
Utilization, cells and macros           65%
======================================  ==================

Extracted timing
================

The ECO extracts the routed layout with the flow's RC rules and times it at
both corners. Setup was far worse than the flow's global-route estimate had
shown (+0.10 ns).

======================================  ==================
Figure (flow's extraction)              Value
======================================  ==================
Setup WNS                               -1.85 ns
Setup TNS                               -155.7 ns
Setup endpoints failing                 484
Hold WNS                                -0.05 ns
======================================  ==================

The worst paths run through chains of fan-out buffers of the smallest size
that the placement's design repair inserted. With extracted wires they
drive 0.15 to 0.30 pF at slews of 0.9 to 2.3 ns, for example::

    6    0.219    1.121    0.924    3.690 v u_proc/fanout9476/X (sg13g2_buf_1)
    8    0.151    0.778    0.943    4.633 v u_proc/u_regfile/fanout9474/X (sg13g2_buf_1)
    4    0.202    1.307    1.394    6.027 ^ u_proc/u_regfile/_10865_/Y (sg13g2_inv_1)
    2    0.245    2.346    1.753    9.864 v u_proc/g_lane[1].u_lane/_11150_/Y (sg13g2_o21ai_1)
                                     -1.846   slack (VIOLATED)

The core reset's branches show the same cause on recovery: a release
register's test-mode gate drives 0.145 pF, and six buffers of the smallest
size carry it on at slews above 1 ns (-0.57 ns).

The routed wires are shorter than the global route's estimate (4.56 against
5.86 m), so the gap lies in capacitance per length. The platform's layer RC
values were correlated on small designs, and this block's long, crowded
wires carry more coupling. The flow's repairs before routing therefore
judged these nets too light.

ECO
===

On the extracted parasitics the ECO's repair brought setup to -0.002 ns
(168 cells sized up, 20 buffers from the design repair, 86 hold buffers) and
took 1,178 nets out for routing again. Its detailed route then stopped with
DRT-1010 (a non-orthogonal wire) on 31 nets, every one of them ending on an
SRAM pin or a block port, so no repaired database was written. The GDS and
sign-off run are from the routed database without the ECO.

Next
====

Calibrate the flow's layer RC against this extraction so that the repairs
before routing see the real loads, and route the ECO's nets that meet macro
and port pins in a way the router accepts.
