.. ============================================================================
.. eco_17.rst : a second ECO round on fresh extraction
.. ============================================================================

=====================================================
Run 17: Second ECO Round
=====================================================

Run
===

A probe on run 16's first-round database (``5_4_eco.odb``, equal to run
15's). The sign-off command extracted it at each corner (``signoff run
--only parasitics``), and ``flow/eco.tcl`` ran on it again as a second
round (``ECO_INPUT=5_4_eco.odb ECO_OUTPUT=5_4_eco2.odb ECO_ROUND=2``) at 3
threads, side by side with run 16's sign-off. It took 2 hours 25 minutes.
The script differs from run 16's in two ways that a second round needs:
the placement estimate follows ``global_route -start_incremental`` (ahead of
it, on a database that an ECO round has written, repair_design stops with
EST-0104), and the names of new cells carry the round, so that they do not
collide with the first round's. No finishing stage or GDS followed; the
sign-off checks below read the database.

Repair
======

Before the repair the flow read sign-off's own figures: setup -0.967 ns,
hold -0.109 ns.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Rows cut beside SRAM n-wells                none left to cut
Design repair                               11 buffers in 19 nets
SRAM outputs over their load limit          3 buffered
Drivers still over a limit                  3 sized up
Setup repair                                51 cells sized, 4 buffers
Hold repair (margin 0.05 ns)                45 buffers
Nets routed again                           1,890 of 1,963 chosen
Detailed route                              0 violations
Antenna rounds                              14 diodes, then none
Antenna nets left                           0
==========================================  ====================================

The flow's own extraction after the round: setup +0.016 ns, hold
+0.017 ns, TNS 0.

Results
=======

Sign-off checks run alone on the database (``signoff run --only
parasitics,slack,electrical,antenna``, a partial run, at 12 jobs), against
run 16's figures:

==========================  =======================  =======================
Item                        Run 16 (one round)       Run 17 (two rounds)
==========================  =======================  =======================
setup, slow                 -0.967 ns, 126, -45.7    -0.450 ns, 39, -6.46
recovery, slow              -0.197 ns, 22            met
hold, fast and typ          -0.109 ns, 37            met (+0.046 ns)
slew, slow                  11 pins, 3.60 ns         14 pins, 3.61 ns
capacitance                 6 pins at slow, 618 fF   3 pins at slow, 436 fF;
                                                     1 at typ and fast
antenna                     pass                     pass
==========================  =======================  =======================

The command ended SIGNOFF FAIL, because the pending rows for recovery and
hold no longer match a miss; a run on this flow needs those rows removed.

Findings
========

- A second round on fresh extraction halves the setup miss and clears
  recovery and hold. The worst path is still the lane select register
  ``read_pick[4]`` into ``rd_a_q[22]`` of lane 0.
- The flow's extraction still reads better than sign-off's (+0.016 against
  -0.450 ns): each round stops short by about half its gain.
- The round routes 1,890 nets again, most of them only because they touch
  an SRAM or a port, and those reroutes add the load that leaves the slew
  and capacitance misses.
- ``make eco`` now runs two rounds (``ECO_ROUNDS``, 2 by default). A first
  round with the new placement-estimate order has not been run; the full
  flow with two rounds has not been run to GDS or judged in full.
