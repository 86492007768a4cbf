.. ============================================================================
.. signoff_37.rst : run 37, make signoff from an empty build folder, and the
..                  release run of release 1.0
.. ============================================================================

=====================================================
Run 37: Sign-off from an Empty Build Folder, Release
=====================================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` with an empty build
folder on a new machine. The flow stages ran on commit 31d1d03; commit
9dabe42, which changed only ``.ci/run``, was checked out before the
sign-off command began, so the command, the project's own checks and the
views ran on 9dabe42. The design, flow and sign-off files of the two
commits are equal, and the content stamps of every stage held. Times of
day (UTC, 2026-12-22 and 23):

==========================================  ==========  =========
Stage                                       Ended       Minutes
==========================================  ==========  =========
Start, empty build folder                   22:23       0
Synthesis                                   22:24       1
Floorplan                                   22:25       1
Placement                                   22:36       11
Clock tree                                  22:39       3
Global route                                22:48       9
Detailed route, antenna repair, fill        23:18       30
ECO, first round                            23:41       23
ECO, second round                           00:02       21
Finishing and the final timing              00:08       6
Sign-off command (DRC 4,029 s)              01:15       67
Views, register-file ports, views check     01:20       5
==========================================  ==========  =========

From the empty folder the run took 2 hours 52 minutes to the verdict and
2 hours 57 minutes in all, at 12 threads (run 16: 5 hours 4 minutes to
the verdict, with one ECO round). A clean-clone run of ``.ci/run`` ran beside
the placement and global route (8 minutes), and the release run below
beside the sign-off command; both took cores from this run.

Run 36, the same command on commit 2567972 on an earlier machine, built
the same layout; that machine was replaced before its records were
committed, and its figures are not given here.

The ECO read setup -0.239 ns on the routed database with sign-off's
slow-corner extraction; its first round left -0.067 ns after the reroute
and the second +0.118 ns, as in runs 33 and 35. The flow repeated run 35
to the cell: global route, the two ECO rounds,
67,945 placed cells, and the final timing log ``6_timing.log`` with setup
+0.118 ns at slow and hold +0.050 ns at fast on the flow's own extraction
at each corner's RC.

Result
======

The command ended SIGNOFF OPEN: 28 checks passed, rtl is open against its
'tool:' row in ``signoff/pending`` with the same 632 of 8,700 next states
as runs 32, 33 and 35, and frozen, rebuilt, levels, faults and record had
nothing to judge (record: the figures were written to
``runs/signoff.csv``, which they left unchanged). The project's scan shift, four-state reset,
floorplan and copies checks passed on the final netlist and database
(eight chains of 1,129 or 1,130 flops on ``clk_core`` and 459 on
``clk_fabric`` shifted a 1,258-bit pattern in 2,388 cycles; 65 floorplan
items; every register copy its own flip-flop), and the views check passed (six sessions, every slack within 2% of sign-off).

Checks
======

=============  ======  ==================================================
Check          Result  Note
=============  ======  ==================================================
lock           pass
design         pass
size           pass    55,953 cells, buffers and ties aside (at most 96,000)
bench          pass    11 runs
coverage       pass    lines 99.5%, branches 99.1%
mutants        pass    29 of 30 and 19 of 20, 2 survivors (README)
gatesim        pass    22 of 22 on the synthesized and final netlists
equiv          pass
rtl            open    632 of 8,700 next states, the 'tool:' row
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass    0 violations, 0 opens, 0 shorts
antenna        pass
power          pass    53.38 mW on the bench workload at slow, clock 29.05
ir             pass    VDD 0.089%, VSS 0.107%
drc            pass    862 rules, no violation, 4,029 s; density not run
lvs            pass    308,411 instances, 68,124 nets, 398 ports
corners        pass
parasitics     pass
slack          pass    39 of 39
clocks         pass
electrical     pass    no pin over slew, capacitance or fan-out
sdc            pass
constrained    pass
exceptions     pass
goals          pass    die area 2,632,266 um2 (at most 2,632,300)
levels         n/a     no hardened block below this level
faults         n/a     no fault list is configured
frozen         n/a     the configuration freezes nothing
rebuilt        n/a     no rebuilt view is listed
record         n/a     18 figures written to runs/signoff.csv, unchanged
=============  ======  ==================================================

Timing and figures
==================

Sign-off's extraction at its slow and fast corners (capacitance 1.12 and
0.88 times nominal).

==============================  ==========  ==========
Item                            Run 35      Run 37
==============================  ==========  ==========
setup, func, slow               +0.118 ns   +0.118 ns
hold, fast                      +0.047 ns   +0.047 ns
hold, typ                       +0.104 ns   +0.104 ns
recovery, slow                  +1.052 ns   +1.052 ns
removal, fast                   +0.209 ns   +0.209 ns
slew, capacitance, fan-out      0 over      0 over
DRC, 862 rules                  0           0
LVS instances                   308,411     308,411
IR drop VDD / VSS               0.089% /    0.089% /
                                0.107%      0.107%
power, bench workload           53.38 mW    53.38 mW
placed cells                    67,945      67,945
==============================  ==========  ==========

The register-file port report (``make rf-ports``, sign-off's slow-corner
parasitics) equals run 35's port by port: load port +1.726 ns, read ports
0 to 3 +1.562, +0.435, +0.730 and +0.648 ns, store port +0.118 ns, bypass
+3.493 ns. ``make clock-report`` on the final database with the views'
SPEF read ``clk_core`` at 2.243 to 2.957 ns (skew 0.714 ns) and
``clk_fabric`` at 0.808 to 0.973 ns (skew 0.165 ns) at the slow corner.
``make power-sources`` on the final database wrote the feed points
unchanged, so the IR analysis ran on points of this layout's own grid.

Utilization of the final database (``make utilization``): 57.3% of the core
less the SRAMs, 65.4% with them, 67,945 standard cells, fillers aside.

Release run
===========

``signoff run signoff/weevil_csre.toml --release -j 4``, with an output
folder of its own, on run 37's final database and the checkout of
commit 9dabe42, 00:18 to 00:45 (27 minutes, beside the sign-off command):

    SIGNOFF FAIL weevil_csre (not signed off): 29 passed; failed: rtl;
    not applicable: frozen, rebuilt, levels, faults

A release does not honour a pending row, so the rtl item that stands open
against its 'tool:' row in ``signoff/pending`` fails there, with the same
632 of 8,700 next states. Every other check passed, and record passed 20
of 20 items. At a release the DRC ran 590 rules in 1,257 s, with the note
"the kit's extra rules were not run: this is a release of over 10,000
cells"; the full sign-off run above ran the extra rules as well. Density
was not checked by either.

Figures of the release run: setup +0.118 ns (func, slow), hold +0.047 ns
(fast) and +0.104 ns (typical), power 53.38 mW with 29.05 mW in the clock
network, IR drop 0.107% (1.155 mV, VSS), die 2,036.16 x 1,292.76 um
(2,632,266 um2), 67,945 placed cells, 64,880 synthesized cells, 55,953
logic cells, 8,415 registers, 4,443,746 um of wire and 496,191 vias,
clock latency 2.357 ns and skew 0.680 ns at slow, port skew 0.160 ns,
lines 99.5% and branches 99.1% covered, mutants 96.7% over all modules and
95.0% in control logic (survivors: the channel-table clock gate's clock
inverted, and the load/store accept flag stuck at 1 in the AXI offset-4
path).

CI
==

CI failed once on commit 2567972: in the mutants check, the run with no
mutant on, ``+test=workload`` on the RTL as Yosys reads it, printed
"BENCH FAIL axi: write 0x0004 answered 10, expected 00 (cycle 44)". The
design and bench files of 2567972 equal those of a2fa12b, whose CI had
passed. On this machine the same run passed in every repeat: the mutants
check in full from a checkout at CI's own path, 300 repeats of that run,
60 repeats with environments of different sizes, 119 random initial
states, and a memory check of it under Valgrind with no error. The cause
is not known. ``.ci/run`` now prints the compiler and any compiler flags
in its environment, builds with the tools' own flags, and repeats a
failing run of that kind once from its own command, leaving the verdict
as it was. On a clean clone of 9dabe42 with an empty HOME, ``.ci/run``
passed in 8 minutes 17 seconds beside run 37's placement.
