.. ============================================================================
.. signoff_16.rst : full sign-off from the sources, run 16
.. ============================================================================

======================================
Run 16: Full Sign-off from the Sources
======================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` on a checkout of
commit dae8825 with an empty build folder (RTL 7dd877c). It built every
stage from synthesis to GDS and the hand-off views, ran ``signoff run`` in
full in both modes, and then the project's own checks. Times of day
(UTC, 2026-12-21):

==========================================  ==============  =========
Stage                                       Ended           Minutes
==========================================  ==============  =========
Synthesis to clock tree                     14:17           25
Global route                                14:39           22
Detailed route, antenna repair, fill        15:40           61
ECO (``flow/eco.tcl``), one round           16:30           50
Finishing and views                         16:37           7
Sign-off command                            18:48           131
Project's own checks                        18:56           8
==========================================  ==============  =========

The flow repeats at a fixed thread count: the detailed router's first pass
left 19,649 violations as in run 10, the ECO read the same slack before its
repair (setup -2.593 ns, hold -0.029 ns, TNS -488.2 ns on sign-off's
parasitics of the routed database) and gave run 15's counts at every step
(``runs/eco_15.rst``), and the flow's extraction after it read run 15's
figures (setup -0.455 ns, TNS -6.956 ns, hold -0.141 ns). The picture of
the final GDS (``runs/final.png``, ``make picture-final``) is byte for byte
the one drawn from run 15's.

The command ended SIGNOFF OPEN: 26 checks passed, rtl, slack and electrical are open
against ``signoff/pending``, and frozen, rebuilt, levels, faults and record
had nothing to judge. ``runs/signoff.csv`` holds its recorded
figures.

Checks
======

=============  ======  ==================================================
Check          Result  Note
=============  ======  ==================================================
lock           pass
design         pass
size           pass
bench          pass    13 of 13
coverage       pass
mutants        pass    4 survivors, listed in the README
gatesim        pass    18 of 18 on the synthesized and final netlists
equiv          pass    functional mode (scan_en and test_mode at 0)
rtl            open    ``axi_awready`` and 487 of 8,375 next states, below
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass
antenna        pass
power          pass    53.63 mW on the bench workload at slow, clock 29.8
ir             pass    VDD 0.11%, VSS 0.18% at 702 and 660 feed points
drc            pass    862 rules, no violation, 7,855 s; density not run
lvs            pass    SRAMs are the kit's black boxes
corners        pass
parasitics     pass
slack          open    setup, recovery and hold, below
clocks         pass
electrical     open    slew and capacitance, below
sdc            pass
constrained    pass
exceptions     pass
levels         n/a     no hardened block below this level
goals          pass    2,987 path cycles; latency 8 cycles, spread 0
faults         n/a     no fault list is configured
frozen         n/a     the configuration freezes nothing
rebuilt        n/a     no rebuilt view is listed
=============  ======  ==================================================

Timing
======

Sign-off's extraction at its slow and fast corners (capacitance 1.12 and
0.88 times nominal). Every miss is in ``signoff/pending``.

================================  ==========  =====================
Item                              Worst       Endpoints failing
================================  ==========  =====================
setup, func, slow                 -0.967 ns   126 of 17,648, -45.67 ns
recovery, func, slow              -0.197 ns   22 of 3,445, -3.41 ns
hold, func and shift, fast        -0.109 ns   37 of 17,640, -2.09 ns
hold, func and shift, typ         -0.041 ns   10 of 17,640, -0.34 ns
slew, func and shift, slow        3.598 ns    11 pins over 2.507 ns
capacitance, slow                 618 fF      6 pins over their limit
================================  ==========  =====================

The worst setup path, func mode, slow corner (sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``, excerpt; cap in fF, times in
ns)::

    Fanout   Cap    Slew   Delay   Time
                                   2.479 ^ u_sequencer/read_pick[4]/CLK (sdfrbpq_2)
       4   228.8   0.609   0.787   3.266 v u_sequencer/read_pick[4]/Q
       8   196.3   0.516   0.679   3.944 v fanout9424/X (buf_2)
       8   204.8   0.537   0.714   4.659 v u_regfile/fanout9423/X (buf_2)
       2   178.2   0.383   0.525   5.184 ^ u_regfile/_11580_/Y (inv_4)
       2   173.6   1.100   0.967   6.150 ^ u_regfile/fanout7821/X (buf_1)
       8   210.6   1.329   1.263   7.414 ^ u_regfile/fanout14727/X (buf_1)
       8   137.3   0.444   0.758   8.171 ^ u_regfile/fanout7820/X (buf_2)
           ...     four gates of the read mux
                                   9.502 v g_lane[0].u_lane/rd_a_q[22]/D
    required 8.536 (capture clock 2.294 ns, uncertainty 0.21, setup 0.49)
    slack   -0.967

The launching register's clock arrives 0.19 ns after the capturing
register's, and 3.7 ns of the path lie in the lane select's fan-out tree,
whose two sg13g2_buf_1 stages drive 174 and 211 fF. The worst recovery
path runs from ``u_rst_core/release_q[2]`` into ``u_bist/settled_q``, and
the worst hold paths end on the tone B SRAM's ``A_ADDR[7]`` (fast) and
``A_BM[45]`` (typ).

Register-file ports
===================

``make rf-ports``, run by ``make signoff`` with sign-off's slow-corner
parasitics, gave the following worst setup slacks.

===============================  ====  ==========
Port                             Bits  Slack
===============================  ====  ==========
read port 0, lane 0 ``rd_a_q``   32    -0.967 ns
read port 1, lane 0 ``rd_b_q``   32    -0.523 ns
read port 2, lane 1 ``rd_a_q``   32    -0.644 ns
read port 3, lane 1 ``rd_b_q``   32    -0.752 ns
store port ``store_q``           64    -0.535 ns
load port ``load_q``             32    +0.697 ns
bypass, ``wb_q`` to ``rd_*_q``   128   +1.865 ns
===============================  ====  ==========

rtl
===

As in run 10: the check matched 8,375 registers and found no partner for
the registers that synthesis merged with equal ones, and so reports
``axi_awready`` and 487 next states as different. ``equiv`` proves the
final netlist equal to the synthesized one, and ``gatesim`` passes every
bench run on both. The check took 29 minutes.

DRC
===

The kit's deck ran 862 rules on the GDS in 7,855 s and found no
violation; the NW.b1 gaps of run 10 are gone, since the ECO cuts the rows
beside the tone SRAMs' n-well edges. The GDS holds every shape and cell of
the database. The SRAMs are the kit's black boxes and were not checked
inside. The command did not run the density rules (its note: density was
not checked), so metal and active density are not judged for this layout.

Project checks
==============

``make signoff`` ran these after the command, on the final database and
netlist, and each passed:

- ``scripts/scan_shift.sh`` on ``6_final.v``: the eight chains traced in
  the netlist equal the flow's record (seven on ``clk_core`` of 1,116 or
  1,117 flops, one on ``clk_fabric`` of 458), and a 1,245-bit pattern
  shifted through each without an error (2,362 cycles).
- ``scripts/xcheck.sh``: no control output unknown after reset in the
  four-state simulation.
- ``make check-floorplan`` on ``6_final.odb``: 65 passed, 0 failed; all
  8,271 scan flops in chains.
- ``make rf-ports``: the table above.

The metal and active density rules were not run by any check.
