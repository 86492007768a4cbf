.. ============================================================================
.. eco_34.rst : the fan-out split in the ECO, runs 34 and 35
.. ============================================================================

============================================
Runs 34 and 35: Fan-out Split in the ECO
============================================

Reason
======

Run 33 ended with one electrical miss: in the shift mode ``u_rst_core/_23_``
drives 15 loads against the limit of 8 (``runs/signoff_33.rst``). The flow
times its own mode with ``test_mode`` low, where this net is constant, so
no repair before sign-off sees it. ``flow/eco.tcl`` now splits every signal
net inside the block with more loads than the limit, whatever the mode, with
one ``sg13g2_buf_2`` for each group of loads, grouped by position. On run
33's routed database this touches two nets of ``u_rst_core``: ``_03_``, the
one above, and ``_00_``, the inverted ``test_mode`` that feeds the other half
of each branch's selection (15 loads, constant in both timed modes).

Run 34: the split in the first round
====================================

``make eco`` and ``make finish`` at 12 threads in a build folder of its own,
from run 33's detailed route. The split ran in the first round, before the
design repair.

==========================================  ============  ============
Figure                                      Run 33        Run 34
==========================================  ============  ============
First round: setup before, sign-off RC      -0.239 ns     -0.239 ns
First round: split buffers                  none          4 on 2 nets
First round: nets routed again              88 of 158     90 of 164
Second round: setup before, sign-off RC     -0.067 ns     -0.078 ns
Second round: fan-out violators before      0             1 (9 loads)
Second round: repair                        1 resized,    3 buffers,
                                            1 pin swap,   1 resized,
                                            2 hold        1 pin swap,
                                            buffers       2 hold buffers
Second round: setup after repair            +0.112 ns     +0.014 ns
Final setup, flow's slow-corner extraction  +0.118 ns     -0.242 ns
Final hold, flow's fast-corner extraction   +0.050 ns     +0.050 ns
==========================================  ============  ============

The worst path of run 34 ends at the clock gate of register-file entry 8,
from ``g_lane[1].u_lane/wb_pick_q[8]``; its last gate, a ``sg13g2_nand3_1``,
drives 110 fF at a slew of 1.50 ns into the gate's ``GATE`` pin (flow's
``6_timing.log``). The second round changed that net's driver and timed it
on placement estimates, and its route after the reroute was longer than the
estimate. The first round's split had changed the first round's repair and
reroute, and the second round then started from a different layout.

Run 35: the split in the last round
===================================

The split moved to the last ECO round (``ECO_WIDE_NETS``), where the layout
is settled and the two nets are routed again beside the round's own
changes. The first round is then the same as run 33's. ``make eco`` and
``make finish`` at 12 threads in a build folder of its own, from run 33's
detailed route, on the branch that holds the change.

==========================================  ============  ============
Figure                                      Run 33        Run 35
==========================================  ============  ============
First round                                 as run 33     the same log
                                                          figures
Second round: setup before, sign-off RC     -0.067 ns     -0.067 ns
Second round: split buffers                 none          4 on 2 nets
Second round: repair                        1 resized,    the same,
                                            1 pin swap,   with 2
                                            2 hold        design-repair
                                            buffers       buffers
Second round: nets routed again             9 of 14       11 of 20
Final setup, flow's slow-corner extraction  +0.118 ns     +0.118 ns
Final hold, flow's fast-corner extraction   +0.050 ns     +0.050 ns
==========================================  ============  ============

``signoff run --only electrical,slack,routing,antenna,placement`` on run
35's final database (5 minutes 52 seconds at 12 jobs) passed slack (39 of
39: setup +0.118 ns, hold +0.047 ns), routing, antenna and placement, and
every one of the 19 slew, capacitance and fan-out items of the electrical
check in both modes at the three corners. The electrical check still failed
on its 20th item, because ``signoff/pending`` held the fan-out row of run
33 and nothing failed under it; the row was then removed.

Findings
========

- In the shift mode, a net that the flow's own mode holds constant can
  exceed a limit that no repair before sign-off sees. The ECO now counts
  loads without reference to any mode.
- A change to the ECO's first round moves everything after it. Made in the
  last round, the split leaves the rest of the layout as it was, and the
  final slack is run 33's to the ps.
- ``make signoff`` of run 35's database ended SIGNOFF OPEN, with only the
  rtl check open (``runs/signoff_35.rst``).
