.. ============================================================================
.. eco_12.rst : ECO on sign-off's parasitics, on run 10's routed database
.. ============================================================================

=====================================================
Run 12: ECO on Sign-off's Parasitics
=====================================================

Run
===

``make eco NUM_CORES=12`` at commit 74de117, on run 10's routed database
(RTL 7dd877c). The stage first ran ``signoff run --only parasitics`` on the
routed database, then ``flow/eco.tcl`` with those corner SPEFs. It took 83
minutes: 5 for the extraction, about 10 for loading and repair, and the rest
in detailed routing and three antenna rounds. ``make views`` then finished
the database to GDS in 11 minutes.

Before the repair, the flow's timer with sign-off's parasitics read the
same figures as sign-off's slack check on run 10: setup -2.593 ns, hold
-0.029 ns.

Repair
======

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Row segments cut beside SRAM n-wells        ROW_229 and ROW_91; 76 cells moved
Design repair                               33 buffers on 93 nets, 3 resized
Lane select net (RSZ-0075)                  4 buffers on its 33 loads
Gated-clock buffers over fan-out 8          4 twins
SRAM outputs over 64 fF                     37 buffered
Drivers over a limit, sized up              27 of 33
Setup repair (prediction +0.101 ns)         297 resized, 26 pin swaps
Hold repair (margin 0.05 ns)                82 buffers
Cells locked through legalisation           66,929; 513 moved
Nets routed again                           2,463 of 2,634 chosen
Detailed route                              0 violations
Antenna rounds                              42, 7, 7 nets; 81, 16, 9 diodes
Antenna nets left                           3
==========================================  ====================================

The setup repair predicted +0.101 ns because nets whose cells it changed
lost their extracted parasitics and were timed without wire (EST-0027).

Results
=======

The flow's own extraction at nominal RC, after the ECO: setup -1.040 ns
(TNS -2.57 ns), hold -0.118 ns.

Sign-off checks run alone on the finished GDS
(``signoff run --only antenna,slack,electrical,clocks,placement,macros,routing,grid``,
a partial run):

================  ======  ====================================================
Check             Result  Figure
================  ======  ====================================================
slack             fail    setup -1.616 ns, 55 of 17,648 endpoints, -16.7 ns
                          in all; hold -0.081 ns at fast, 31 endpoints, and
                          -0.025 ns at typ, 8; recovery met
electrical        fail    slew 41 pins, worst 3.87 ns; capacitance 15 pins
                          at slow, worst 552 fF; fan-out met
antenna           fail    3 nets, worst ratio 710 on Metal3
routing           fail    minimum area: 15,892 on Metal2, 2,511 on Metal3,
                          977 on Metal4; 8 Metal2 spacing
clocks            pass
placement         pass
macros            pass
grid              pass
================  ======  ====================================================

The kit's DRC deck with its n-well tables (``tables=nwell nbulay``), run
with KLayout on the GDS as a probe, reported no violations, where run 10's
sign-off DRC had 197 NW.b1 at the same two SRAM edges.

Findings
========

- The minimum-area violations stand where the router had placed patches.
  ``flow/eco.tcl`` wrote the database after its own report extraction, and
  extraction drops patches. The script now writes the database first.
- The hold misses end on tone SRAM inputs (address and bit mask). Those
  nets were routed again after the hold repair and came out up to 0.13 ns
  faster than the parasitics the repair saw. The ECO's hold repair now
  keeps 0.15 ns in hand.
- The slew and capacitance misses sit on nets that received antenna diodes
  after the design repair, and on the register-file store path.
- Setup improved from -2.593 to -1.616 ns and its total from -488 to
  -16.7 ns. Recovery and fan-out now pass.

This database was not signed off in full: run 13 repeats the ECO with the
two fixes.
