.. ============================================================================
.. signoff_40.rst : run 40, sign-off of release 1.1
.. ============================================================================

=================================================
Run 40: Sign-off of Release 1.1
=================================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` on commit dd4075b,
in run 39's build folder with run 39's results up to detailed route
(``runs/signoff_39.rst``). Commit dd4075b differs from run 39's 76c1962 in
its design, flow and sign-off files only by ``flow/eco.tcl``: the fan-out
procedure stands ahead of the check of a round with nothing to mend, and a
register on a clock trunk net whose clock slew exceeds 0.15 ns gets a
buffer of its own. The content stamps of synthesis, floorplan, placement,
clock tree, global route and detailed route held, so those stages were kept
and the ECO, finishing, the sign-off command and the views ran. Times of
day (UTC, 2026-12-23):

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start, stages up to detailed route kept  08:45       0
ECO, first round                         09:10       25
ECO, second round                        09:41       31
Finishing and the final timing           09:47       6
Sign-off command                         10:27     40
Views, register-file ports, views check  10:31      4
=======================================  ==========  =========

Run 40 took 1 hour 44 minutes. With run 39's 62 minutes from the empty
folder to the routed database, the flow and the sign-off command take
about 2 hours 46 minutes from the sources to the verdict at 12 threads. The
ECO and the sign-off command shared the machine with the release run below
and with reports for the integration notes.

ECO
===

The routed database read setup -0.236 ns and hold -0.053 ns on sign-off's
extraction. The first round buffered the one register on a trunk net
(``u_drift_unit/imag_acc_q[16]``), made 3 clock buffer twins and rerouted
67 nets; its result read +0.046 ns setup and -0.076 ns hold on sign-off's
extraction. The second round split the two nets of 15 loads in the shift
mode (4 buffers), repaired hold and rerouted 14 nets.

Result
======

The command ended SIGNOFF FAIL: 29 checks passed and electrical failed on
one capacitance item, and frozen, rebuilt, levels and faults had nothing to
judge. The pending list the command read at its start was empty; with the
row since added to ``signoff/pending``, ``signoff run --only electrical`` on
the same database ends OPEN. The rtl check passed on the final netlist (6 of
6 items), and the goals passed: the slowest of four paths at 8,541 cycles
(at most 9,000), four paths in the workload, the timestamp at 8 cycles and
the die at 2,632,266 um2. The scan shift (eight chains of 1,130 or 1,131
flops on ``clk_core`` and 459 on ``clk_fabric``), the four-state reset, the
floorplan check (66 passed, the 21 buses in bit order among them) and the
copies check passed on the final netlist and database.

The views check failed. It compares the slack of the views alone with
sign-off's, within 2%, and found six differences, among them::

  FAIL func typ: setup slack 1.9843 ns against sign-off's 1.6761 ns
  FAIL func fast: setup slack 2.4147 ns against sign-off's 2.3575 ns
  FAIL func fast: hold slack 0.0165 ns against sign-off's 0.0145 ns

Sign-off's setup figures at typical and fast are those of recovery on the
core reset synchronizer (1.676 and 2.358 ns), which now lie below setup
there, and the check compares them with the views' setup alone, so those
four findings compare different checks. The hold figures differ by 2 ps
at typical and fast in both modes, with the views optimistic, which 2% of
a 15 ps slack does not cover. Neither was resolved in this run.

Checks
======

=============  ======  ==================================================
Check          Result  Note
=============  ======  ==================================================
lock           pass
design         pass
size           pass    56,160 cells, buffers and ties aside (at most 96,000)
bench          pass    16 items, 12 runs, ``reverse`` among them
coverage       pass    lines 99.5%, branches 99.0%
mutants        pass    96.7% and 95.0%, the same 2 survivors
gatesim        pass    24 of 24 on the synthesized and final netlists
equiv          pass
rtl            pass    6 of 6 items
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass
antenna        pass
power          pass    57.91 mW on the four-path workload at slow
ir             pass    VDD 0.102%, VSS 0.101% (1.097 mV)
drc            pass    862 rules, no violation, 2,215 s; density not run
lvs            pass    166,256 instances, 68,328 nets, 398 ports
corners        pass
parasitics     pass
slack          pass    39 of 39
clocks         pass    16 of 16
electrical     fail    300.1 fF against 300 on ``output5636/X``
sdc            pass
constrained    pass
exceptions     pass
goals          pass    path cycles 8,541 (at most 9,000), 4 paths
record         pass    figures written to ``runs/signoff.csv``
=============  ======  ==================================================

Timing and figures
==================

Sign-off's extraction at its slow and fast corners (capacitance 1.12 and
0.88 times nominal). The table compares run 37, the layout of release 1.0.

==============================  ==========  ==========
Item                            Run 37      Run 40
==============================  ==========  ==========
setup, func, slow               +0.118 ns   +0.043 ns
hold, fast                      +0.047 ns   +0.015 ns
hold, typ                       +0.104 ns   +0.087 ns
recovery, slow                  +1.052 ns   +0.476 ns
removal, fast                   +0.209 ns   +0.358 ns
capacitance, pins over          0           1
DRC, 862 rules                  0           0
LVS instances                   308,411     166,256
IR drop VDD / VSS               0.089% /    0.102% /
                                0.107%      0.101%
power, bench workload           53.38 mW    57.91 mW
                                (1 path)    (4 paths)
placed cells                    67,945      68,113
synthesized cells               64,880      65,127
registers                       8,415       8,424
==============================  ==========  ==========

The worst setup path runs from ``u_proc/g_lane[1].u_lane/wb_pick_q[13]`` to
the register-file clock gate of entry 13. Of the 57.91 mW, the clock network
takes 30.25, sequential cells 24.07, combinational cells 2.89 and the SRAMs
0.71 mW. The LVS instance count fell because decap cells of 4 and 8 sites
took the place of many filler cells.

The register-file port report (``make rf-ports``, sign-off's slow-corner
parasitics) gives the load port +1.019 ns, read ports 0 to 3 +0.146,
+0.099, +0.308 and +0.243 ns, the store port +0.204 ns and the bypass
+3.765 ns. Read port 0 lost 1.4 ns against run 37 to the multiplexer of
the doubled operand A. Utilization of the final database (``make
utilization``): 57.4% of the core less the SRAMs, 65.5% with them, 68,113
standard cells, fillers aside.

Open
====

One port buffer is 0.1 fF over its limit::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output5636/X
  300.1 fF (at most 300)

``output5636`` is the ``sg13g2_buf_1`` that drives ``res_data[19]``. The 64
``res_data`` port registers and their buffers stand between x = 958 and
1,764 um, up to 1,077 um from their pins on the east edge at x = 2,035 um,
so each buffer drives the whole wire (run 37: 975 to 1,331 um). The ECO's
own check read no driver over its limit, so it did not size the buffer up.
The item stands in ``signoff/pending``. Placing the ``res_data`` port
registers beside their pins, as the specification's timing plan asks, is
the fix; it was not made in this run.

Release run
===========

``signoff run signoff/weevil_csre.toml --release -j 4``, with an output
folder of its own, on run 40's final database and commit dd4075b,
09:48 to 10:26 (38 minutes, beside the sign-off command)::

    SIGNOFF FAIL weevil_csre (not signed off): 29 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults

The one failure is the same capacitance item. The rtl check passed, record
passed 21 of 21 items, and the DRC ran 590 rules in 1,653 s with the note
"the kit's extra rules were not run: this is a release of over 10,000
cells". Density was not checked by either run.
