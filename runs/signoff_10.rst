.. ============================================================================
.. signoff_10.rst : first full sign-off run, on run 10's layout
.. ============================================================================

=====================================
Run 10: First Full Sign-off
=====================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=10`` ran on run 10's layout (RTL
7dd877c, routed without the ECO, ``runs/route_10.rst``). Every stage was
current, so it built the views and then ran ``signoff run`` in full in both
modes, followed by the project's own checks. The command took 2 hours 29
minutes, most of it in DRC (8,914 s), and ended SIGNOFF FAIL with rtl,
drc, slack and electrical failing, since ``signoff/pending`` did not exist
when it started. ``runs/signoff.csv`` holds its recorded figures. The
pending rows were written from this run's misses, and a run with ``--only
electrical,slack`` on the same layout then reported both checks as open
against them.

Checks
======

The table gives each check's result in this run.

=============  ======  ==================================================
Check          Result  Note
=============  ======  ==================================================
lock           pass
design         pass
size           pass    64,463 synthesized cells against 96,000
bench          pass    13 of 13
coverage       pass
mutants        pass    4 survivors, listed in the README
gatesim        pass    18 of 18 on the synthesized and final netlists
equiv          pass    functional mode (scan_en and test_mode at 0)
rtl            fail    248 RTL registers without a partner, see below
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass
antenna        pass
power          pass
ir             pass    VDD 0.62%, VSS 0.18% at 702 and 660 feed points
drc            fail    197 NW.b1, see below
lvs            pass    SRAMs are the kit's black boxes
corners        pass
parasitics     pass
slack          fail    setup, recovery and hold, below
clocks         pass
electrical     fail    slew, capacitance and fan-out, below
sdc            pass
constrained    pass
exceptions     pass
goals          pass    path cycles, timestamp latency and its spread
=============  ======  ==================================================

Timing
======

The misses are those of ``runs/route_10.rst``, now with sign-off's own
extraction at its slow and fast corners (capacitance 1.12 and 0.88 times
nominal).

================================  ==========  =====================
Item                              Worst       Endpoints failing
================================  ==========  =====================
setup, func, slow                 -2.593 ns   295 of 17,648
recovery, func, slow              -1.086 ns   759 of 3,445
hold, func and shift, fast        -0.029 ns   5 of 17,640
slew, slow                        4.51 ns     80 pins over 2.507 ns
capacitance, slow                 383 fF      62 pins over 300 fF
fan-out, every corner             16          4 clock buffers over 8
================================  ==========  =====================

The worst setup path runs from ``u_sequencer/store_pick[9]`` into
``u_regfile/store_q[34]``, and the worst recovery path from
``u_rst_core/release_q[2]`` into ``u_bist/settled_q``. The fan-out misses
are gated-clock buffers of the correlator bank (``clkbuf_1_0_0`` of
``gen_bank[1]`` and ``gen_bank[7]``), each driving 16 sinks.

Register-file ports
===================

``make rf-ports`` with sign-off's slow-corner parasitics gave the following
worst setup slacks.

===============================  ====  ==========
Port                             Bits  Slack
===============================  ====  ==========
read port 0, lane 0 ``rd_a_q``   32    -2.187 ns
read port 1, lane 0 ``rd_b_q``   32    -1.829 ns
read port 2, lane 1 ``rd_a_q``   32    -2.569 ns
read port 3, lane 1 ``rd_b_q``   32    -2.186 ns
store port ``store_q``           64    -2.593 ns
load port ``load_q``             32    +0.040 ns
bypass, ``wb_q`` to ``rd_*_q``   128   -0.430 ns
===============================  ====  ==========

rtl
===

The check matched 8,375 registers and found no partner for 248 RTL
registers and 141 netlist registers. Synthesis merges registers with equal
inputs, for example ``axi_awready`` into ``axi_wready`` and upper bits of the
lane accumulators into product registers, and the check then reports 487
next states and the port ``axi_awready`` as different. The final netlist is
proved equal to the synthesized one (``equiv``), and every bench run passes
on both netlists (``gatesim``), so no functional difference is known. The
check took 33 minutes.

DRC
===

The kit's deck found 197 violations of NW.b1 (p-well between n-wells of
different nets narrower than 1.8 um), all at the tone SRAMs: along the top
edge of ``u_tone_a`` (y = 887 um) and one at the top edge of ``u_tone_b``
(y = 365 um). The rows next to those edges put their n-well within 1.8 um of
the macro's. The IFFT, covariance and magnitude SRAMs, whose edges lie on
the core boundary or face rows the other way, show none. Every other rule
passed.

Project checks
==============

These were run with the commands of ``make signoff`` on the same layout
while the sign-off command was in its DRC. The scan shift simulation
traced eight chains in ``6_final.v`` (seven on
``clk_core`` of 1,116 or 1,117 flops, one on ``clk_fabric`` of 458), found
them equal to the flow's record, and shifted a 1,245-bit pattern through
each without an error. The floorplan check passed 65 of 65 on the final
database, and the four-state reset simulation of the RTL passed in make
test.
