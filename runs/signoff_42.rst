.. ============================================================================
.. signoff_42.rst : runs 41 and 42, sign-off of release 1.2
.. ============================================================================

================================================
Runs 41 and 42: Sign-off of Release 1.2
================================================

Cause
=====

Run 40 failed sign-off's capacitance limit on the buffer that drives
``res_data[19]`` (300.1 fF against 300). Its 64 ``res_data`` registers
stood at x = 958 to 1,764 um, up to 1,077 um from their pins at x = 2,035
um, and the floorplan check written for this run found the same on run
40's final database (``res_data[0]`` 1,037.7 um from its register). The
three timestamp registers stood together near x = 700 um, so the last
stage ran 1,452 um to the ``ts_strobe`` pin, against the plan's half of the
block width (1,018 um).

Fix
===

``flow/port_registers.tcl`` binds the ``res_data``, ``res_valid``,
``res_last`` and ``ts_strobe`` registers, with the result-stream cell that
drives each one's D input, to a box on the east edge above ``u_mag``'s
channel, and the middle timestamp register to a box west of the register
file (specification section 8). The register-file region stops at the east
box. Three attempts led there:

==========  =============================================  ==============================================
Attempt     Boxes                                          Result
==========  =============================================  ==============================================
run 41      east and middle strips 40, then 80 um wide,    placement met setup, global route overflowed
            as tall as the east pin region (922 um)        (14, GRT-0116) with 6.41e6 um of wire against
                                                           run 40's 5.71e6: no other cell may enter a
                                                           region, so the middle strip stood empty across
                                                           the core (``runs/units_41.png``)
run 42, 1   east box 33 rows, middle box 10 rows           the placer counts 9,696 um2 of dummy cells
                                                           into every region and stopped (GPL-0301)
run 42      east box 80 x 302 um, middle box 80 x 159 um   global placement wire 2.77e6 um (run 40:
                                                           2.81e6), global route 5.70e6 um with no
                                                           overflow
==========  =============================================  ==============================================

The floorplan check now holds each east output's register within 300 um of
its pin and each timestamp stage within half the die's width, and fails on
run 40's final database and on a copy with one register moved.

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` from an empty build
folder. The stages up to detailed route ran on commit 3a662ab, the ECO on
the script of 01093d2 (router markers, below), and everything from the
third ECO round on, on cd9bdea, whose design, flow and sign-off files equal
3a662ab's but for the ECO's. Times of day (UTC, 2026-12-23):

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start                                    11:28       0
Synthesis and floorplan                  11:30       1
Placement with its repair                11:38       8
Clock tree and its repair                11:40       2
Global route                             11:45       5
Detailed route with antenna repair       13:12       87
ECO, first round                         13:38       26
ECO, second round                        14:04       26
Finishing, sign-off command stopped      14:33       29
ECO, third round                         14:55       12
Finishing and the final timing           15:01       6
Sign-off command                         15:44       43
Views, register-file ports, views check  15:53       9
=======================================  ==========  =========

Detailed route held two Metal2 spacing markers, between
``u_proc/u_regfile/net7363`` and a register-file clock net, from its 16th
iteration to its last, and cleared them only in the reroute after the
antenna repair, which is why it took 87 minutes (run 40: 38). The ECO now
routes again every net under a marker that the router left in its input,
and a round with such markers does not end early. The routed database had
none, so the rule did not act in this run.

ECO
===

=====  ======================  =====================================  ==================
Round  Input on sign-off's     Repair                                 Nets routed again
       extraction
=====  ======================  =====================================  ==================
1      setup -0.315 ns,        1 clock buffer twin, 1 driver sized    207 of 375
       hold -0.031 ns          up, setup and hold repair
2      setup -0.364 ns,        4 buffers on 2 nets over fan-out 8,    35 of 55
       hold +0.026 ns          8 cells sized up, 13 hold buffers
3      setup -0.008 ns,        2 cells sized up, 1 pin swap           6
       hold +0.027 ns
=====  ======================  =====================================  ==================

After the second round the sign-off command read -0.0082 ns on the enable
of the clock gate of register-file entry 3 at the slow corner. That run was
stopped, and ``make eco`` now runs three rounds, each on the sign-off
command's extraction of the last round's result, with wide nets split from
the second round on, as run 42's second round had split them. The third
round was run by the same commands as the Makefile's, and its stamp was
written as the Makefile computes it, so ``make signoff`` went on from the
third round's database. A ``make signoff`` from an empty folder on cd9bdea
runs the same three rounds.

Result
======

The command ended::

    SIGNOFF PASS weevil_csre: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

``signoff/pending`` was empty. The table compares run 40, the layout of
release 1.1.

==============================  ==========  ==========
Item                            Run 40      Run 42
==============================  ==========  ==========
setup, func, slow               +0.043 ns   +0.108 ns
hold, fast                      +0.015 ns   +0.020 ns
hold, typ                       +0.087 ns   +0.080 ns
recovery, slow                  +0.476 ns   +0.516 ns
removal, fast                   +0.358 ns   +0.309 ns
capacitance, pins over          1           0
DRC, 862 rules                  0           0
LVS instances                   166,256     165,809
IR drop VDD / VSS               0.102% /    0.094% /
                                0.101%      0.072%
power, four-path workload       57.91 mW    58.28 mW
clock power                     30.25 mW    30.60 mW
placed cells                    68,113      68,220
wire length                     4.43e6 um   4.40e6 um
==============================  ==========  ==========

The worst setup path runs from ``u_proc/g_lane[1].u_lane/wb_pick_q[4]`` to
the clock gate of register-file entry 4. The DRC took 2,594 s and did not
check density. The clock slew is at most 87.9 ps at the typical corner
(limit 150), and the port-register skew at most 0.132 ns.

The project's checks on the final netlist and database:

=============  ======  ====================================================
Check          Result  Note
=============  ======  ====================================================
scan shift     pass    8 chains, 1,130 or 1,131 flops on ``clk_core`` and
                       459 on ``clk_fabric``, a 1,259-bit pattern each
four-state     pass    no unknown control output after reset
floorplan      pass    68 items, east port registers within 201.4 um of
                       their pins, timestamp spans 52, 21, 821 and 121 um
copies         pass    every register copy and reset branch within its
                       loads
views check    pass    12 figures equal sign-off's at its reference pins;
                       as delivered, hold within 2.2 ps
=============  ======  ====================================================

The views as delivered read hold 2.1 ps below sign-off at the typical
corner and 2.2 ps above it at the fast corner, because the hand-off SDC
counts the port budgets from one register chosen over every corner. The
register-file port report (``make rf-ports``, sign-off's slow-corner
parasitics) gives the load port +1.002 ns, read ports 0 to 3 +0.164,
+0.420, +1.270 and +0.723 ns, the store port +0.313 ns and the bypass
+4.103 ns. Utilization of the final database (``make utilization``):
57.6% of the core less the SRAMs and 65.6% with them. The floorplan check
lists the farthest register of each other output bus: ``axi_rdata`` 438.2
um, ``bist_dout`` 997.9 um and ``scan_out`` 1,274.5 um from their pins.
``make clock-offset`` gives a window of 0.071 ns early to 0.828 ns late for
``clk_fabric`` against ``clk_core``, both limits hold paths of the bridge
at the fast corner; at the typical corner the window is 0.190 ns early to
1.246 ns late.

Release run
===========

``signoff run signoff/weevil_csre.toml --release -j 10`` on run 42's final
database and commit cd9bdea, with its own output folder, 15:44 to 16:04
(19.5 minutes)::

    SIGNOFF PASS weevil_csre: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The record check passed 21 of 21 figures against ``runs/signoff.csv`` as
run 42 wrote it. The DRC ran 590 rules in 1,028 s with the notes "the
kit's extra rules were not run: this is a release of over 10,000 cells"
and "density was not checked". A first release run, started at 15:01
before run 42's sign-off command had written its figures, compared them
with run 40's record and failed on one of them alone
(``excepted_endpoints`` 7,196 against 7,192); its other 29 checks passed.
