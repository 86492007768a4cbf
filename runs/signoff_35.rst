.. ============================================================================
.. signoff_35.rst : sign-off of run 35, the ECO with the fan-out split
.. ============================================================================

=============================================
Run 35: Sign-off with the ECO's Fan-out Split
=============================================

Run
===

Run 35 is run 33's build up to detailed route, then ``make eco`` and
``make finish`` at 12 threads with the ECO's last-round fan-out split
(``runs/eco_34.rst``); make found every earlier stage unchanged by content.
``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` then ran on commit
a2fa12b, which holds that flow and ``signoff/pending`` with the rtl row
alone. Times of day (UTC, 2026-12-22):

==========================================  ==========  =========
Stage                                       Ended       Minutes
==========================================  ==========  =========
ECO, two rounds, beside other runs          16:51       56
Finishing and the final timing              16:59       8
Sign-off command (DRC 4,642 s)              18:23       73
Views, register-file ports, views check     18:33       10
==========================================  ==========  =========

The stages up to detailed route took 50 minutes in run 33, so a whole
``make signoff`` of this flow from an empty folder is estimated at about
3 hours 10 minutes at 12 threads. That whole run was not made here.

Result
======

The command ended SIGNOFF OPEN: 28 checks passed, rtl is open against its
'tool:' row in ``signoff/pending``, and frozen, rebuilt, levels, faults and
record had nothing to judge (record: the figures were written to
``runs/signoff.csv``). The project's scan shift, four-state reset,
floorplan and copies checks passed on the final netlist and database. The
views check passed, within 2% of sign-off at every mode and corner.

==============================  ==========  ==========
Item                            Run 33      Run 35
==============================  ==========  ==========
setup, func, slow               +0.118 ns   +0.118 ns
hold, fast                      +0.047 ns   +0.047 ns
hold, typ                       +0.104 ns   +0.104 ns
recovery, slow                  +1.053 ns   +1.052 ns
removal, fast                   +0.209 ns   +0.209 ns
slew and capacitance            0 over      0 over
fan-out, shift                  15 of 8     0 over
DRC, 862 rules                  0           0
LVS instances                   308,417     308,411
IR drop VDD / VSS               0.089% /    0.089% /
                                0.108%      0.107%
power, bench workload           53.38 mW    53.38 mW
placed cells                    67,940      67,945
register-file ports, worst      +0.118 ns   +0.118 ns
==============================  ==========  ==========

Every register-file port's slack (``make rf-ports``) equals run 33's
(``runs/views_33.rst``).
