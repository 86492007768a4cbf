.. ============================================================================
.. signoff_39.rst : run 39, make signoff stopped by the second ECO round
.. ============================================================================

=====================================================
Run 39: Sign-off with the Revised Schedule, Stopped
=====================================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` from an empty build
folder on commit 76c1962: the rtl check's naming fix, the revised path
schedule, the bus pins in bit order, the fabric clock's constraint note and
decap cells in the fill. The bench files of e7502ae were checked out before
the sign-off command began. Times of day (UTC, 2026-12-23):

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start, empty build folder                06:47       0
Synthesis and floorplan                  06:48       1
Placement                                07:01       13
Clock tree                               07:03       2
Global route                             07:11       8
Detailed route, antenna repair, fill     07:49       38
ECO, first round                         08:12       23
ECO, second round, stopped               08:14       2
Finishing                                08:19       5
=======================================  ==========  =========

Synthesis gave 65,133 cells (1,382,580 um2). The clock-tree repair left
setup at +0.044 ns and global route +0.045 ns on the fitted RC, against
+0.106 and +0.110 ns in run 37, with no overflow. The fill placed 98,192
cells, decap cells among them.

Second ECO round
================

The routed database read setup -0.236 ns and hold -0.053 ns on sign-off's
extraction (run 37: -0.239 ns). The first round left +0.073 ns and
+0.050 ns, so the second round took the path for a round with nothing to
mend, whose fan-out check calls a procedure that the script defined
further down::

  worst slack max 0.073
  worst slack min 0.050
  Error: eco.tcl, 98 invalid command name "wide_nets"

Finishing went on from the first round's database, as the flow intends
when a round fails. That database still held two nets of 15 loads in the
shift mode, which the second round splits. ``flow/eco.tcl`` now defines the
procedure ahead of the check.

Sign-off on the first round's database
======================================

The sign-off command ran on that database until it was stopped during the
DRC, for run 40. Every check that ended passed except two:

==========  ======  ===================================================
Check       Result  Items
==========  ======  ===================================================
electrical  fail    fan-out 15 on ``u_rst_core/_23_/Y`` in the shift mode
                    at every corner; one output buffer at 300.1 fF
                    against 300 at slow in both modes
clocks      fail    clock-pin slew 468.7 ps against 150 at typical on
                    ``u_drift_unit/imag_acc_q[16]``, 1 of 8,374 pins
==========  ======  ===================================================

The flop sits on a trunk net of the tree, 400 um from its driver, beside
four leaf buffers. ``flow/eco.tcl`` now gives a register on a trunk net
whose clock slew exceeds 0.15 ns at a loaded corner a buffer of its own.
On this database that found the one flop (0.523 ns at slow, where the next
of 36 such registers read 0.130 ns), and the buffer brought its pin to
0.034 ns on the placement estimate.

Passed, with their times: lock, design, size, placement, bench (16 of 16),
structure, antenna, crossings, parasitics, corners, slack (39 of 39),
grid, equiv, coverage, constrained, exceptions, macros, sdc, power,
gatesim (24 of 24), rtl (6 of 6, 667 s), mutants, lvs (755 s), ir and
routing. The rtl check thus passed on the final netlist as well as on the
synthesized one (run 38). The DRC, goals and record did not end, and no
view was written.
