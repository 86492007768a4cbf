.. ============================================================================
.. eco_15.rst : ECO that times new nets on placement estimates
.. ============================================================================

=====================================================
Run 15: ECO with Placement Estimates for New Nets
=====================================================

Run
===

``make views NUM_CORES=7`` at the content of commit 3ca8913, on run 10's
routed database (RTL 7dd877c), side by side with run 14. It differs from
run 14 in one step: before it reads the corner SPEFs of the sign-off
extraction, the ECO script estimates the parasitics of every net from
placement, so that a net that the repair makes or changes is timed with an
estimated wire instead of none (EST-0027). The ECO took 104 minutes at 7
threads, finishing and the views 14 more.

Repair
======

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Design repair                               35 buffers
Lane select net, buffered by position       4 buffers
Clock buffers over fan-out 8                4 twins
SRAM outputs over their load limit          31 buffered
Drivers still over a limit                  20 sized up
Setup repair                                136 cells sized, 22 buffers;
                                            prediction -0.058 ns
Hold repair (margin 0.05 ns)                60 buffers
Cells moved in legalisation                 408
Nets routed again                           2,296 of 2,484 chosen
Detailed route                              0 violations
Antenna rounds                              78, 9 and 4 diodes
Antenna nets left                           0
==========================================  ====================================

Results
=======

The flow's own extraction at nominal RC, after the ECO: setup -0.455 ns
(TNS -6.96 ns), hold -0.141 ns.

Sign-off checks run alone on the finished GDS (``signoff run --only
antenna,slack,electrical,routing``, a partial run, at 12 jobs; routing took
648 s):

================  ======  ====================================================
Check             Result  Figure
================  ======  ====================================================
slack             fail    setup -0.967 ns at slow, 126 of 17,648 endpoints,
                          -45.7 ns in all; recovery -0.197 ns, 22 of 3,445
                          endpoints; hold -0.109 ns at fast, 37 endpoints,
                          and -0.041 ns at typ, 10 endpoints, in func and
                          shift
electrical        fail    slew 11 pins, worst 3.60 ns; capacitance 6 pins
                          at slow, worst 618 fF against 600 fF
antenna           pass    no net over the ratio
routing           pass
================  ======  ====================================================

A full ``make signoff RECORD=1`` on this layout was stopped in its DRC step
by a machine restart, so it recorded nothing. The checks that had ended
before the stop passed, apart from electrical, slack and rtl (the rtl
figures of run 10, same synthesis): lock, design, size, bench (13 of 13),
structure, placement, crossings, antenna, grid, equiv, coverage,
parasitics, corners, macros, exceptions, constrained, clocks, sdc, gatesim
(18 of 18), power, mutants, routing, ir and lvs. drc, levels, goals,
faults and the project's own checks had not ended.

Worst setup path
================

From the sign-off run's slow-corner timing, func mode, run 15::

    startpoint  read_pick[4]            sdfrbpq_2, 229 fF
                fanout9424              buf_2
                fanout9423              buf_2
                                        inv_4
                fanout7821              buf_1, 174 fF, slew 1.10 ns
                fanout14727             buf_1, 211 fF, slew 1.33 ns
                fanout7820 ...
    endpoint    lane0 rd_a_q[22]        register-file read, lane 0
    slack       -0.967 ns               clock latency about 2.4 ns

Findings
========

- Timing new nets on placement estimates took the setup miss from run 13's
  -2.204 ns to -0.967 ns and the endpoint TNS from -94.1 to -45.7 ns, and
  left no antenna net (13 in run 13).
- The flow's extraction after the ECO reads 0.5 ns better than sign-off's
  on the same layout (-0.455 against -0.967 ns). The repair therefore
  stops short; a second round on sign-off's extraction of the repaired
  database is the next step.
- The worst path ends in two sg13g2_buf_1 fan-out buffers of the lane
  select tree, each driving about 200 fF: the tree's last stages are too
  weak for their load.
- A second round, tried as a probe on this database, needs two changes to
  the script: the placement estimate must follow
  ``global_route -start_incremental`` (before it, repair_design stops with
  EST-0104 on the repaired database), and the names of the buffers that a
  round adds must not collide with the first round's. With both, it
  predicted setup +0.101 ns after 51 cells sized and 4 buffers, and 45
  hold buffers; the probe was stopped before detailed routing.
