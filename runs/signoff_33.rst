.. ============================================================================
.. signoff_33.rst : sign-off from the sources, run 33
.. ============================================================================

=====================================
Run 33: Sign-off from the Sources
=====================================

Run
===

``make finish NUM_CORES=12`` on commit d505aae (RTL 44574dc) with an empty
build folder, and then ``make signoff RECORD=1 SIGNOFF_JOBS=12
NUM_CORES=12`` on commit 5668638, which changed only ``signoff/pending``
and a run record. The second command found every stage
unchanged and ran ``signoff run`` in full in both modes, with the project's
scan shift, four-state reset, floorplan and copies checks beside it. Times
of day (UTC, 2026-12-22):

==========================================  ==========  =========
Stage                                       Ended       Minutes
==========================================  ==========  =========
Synthesis                                   12:35       1
Floorplan                                   12:36       1
Placement                                   12:47       11
Clock tree                                  12:49       2
Global route                                12:57       7
Detailed route, antenna repair, fill        13:24       27
ECO, first round                            13:44       20
ECO, second round                           14:04       20
Finishing and the final timing              14:11       7
Sign-off command (DRC 4,226 s)              15:21       70
Project's own checks, beside the command    14:15       4
==========================================  ==========  =========

From the empty folder to the verdict the run took 2 hours 47 minutes at
12 threads, against 5 hours 4 minutes in run 16. The hand-off views, the
register-file table and the views check, which ``make signoff`` runs after
the command, were not run by it: while the command ran, ``flow/eco.tcl``
was changed in the checkout for run 34, so the views step found the ECO's
inputs changed and began the ECO again, and it was stopped. They were then
run on run 33's database with the committed flow, as separate make targets
(section "Hand-off views").

The flow repeated runs 30 and 32 at 12 threads: global route ended with
5,721,278 um of wire and one recovery endpoint at -0.062 ns, and the first
ECO round read the same slack as run 32 (``runs/route_32.rst``).

The command ended SIGNOFF FAIL: 27 checks passed, electrical failed on one
fan-out miss in the shift mode, rtl is open against its 'tool:' row in
``signoff/pending``, and frozen, rebuilt, levels, faults and record had
nothing to judge (record: the figures were written to ``runs/signoff.csv``).
The fan-out row was written into ``signoff/pending`` after the command had
read the file.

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
ir             pass    VDD 0.089%, VSS 0.108%
drc            pass    862 rules, no violation, 4,226 s; density not run
lvs            pass    308,417 instances, 68,120 nets, 398 ports
corners        pass
parasitics     pass
slack          pass    39 of 39
clocks         pass
electrical     fail    fan-out in shift mode, below
sdc            pass
constrained    pass
exceptions     pass
goals          pass    die area 2,632,266 um2 (at most 2,632,300)
levels         n/a     no hardened block below this level
faults         n/a     no fault list is configured
frozen         n/a     the configuration freezes nothing
rebuilt        n/a     no rebuilt view is listed
=============  ======  ==================================================

Timing
======

Sign-off's extraction at its slow and fast corners (capacitance 1.12 and
0.88 times nominal). Every timing check passed.

==============================  ==========  ==========  ====================
Item                            Run 16      Run 33      Worst endpoint
==============================  ==========  ==========  ====================
setup, func, slow               -0.967 ns   +0.118 ns   ``u_regfile/store_q[21]``
recovery, func, slow            -0.197 ns   +1.053 ns   ``u_rst_core/arm_q[13]``
hold, func and shift, fast      -0.109 ns   +0.047 ns   ``u_bist/din_q[26]``
hold, func and shift, typ       -0.041 ns   +0.104 ns   ``u_chan_table`` entry 6
removal, func, fast             n/a         +0.209 ns   ``u_tone_unit/tone_event[11]``
slew, slow                      3.598 ns    0 over      worst ``u_tone_b`` A_WEN
capacitance, slow               618 fF      0 over      worst ``u_ifft_pong`` A_DOUT[9]
fan-out, shift                  n/a         15 of 8     ``u_rst_core/_23_/Y``
==============================  ==========  ==========  ====================

The flow's own final timing (``flow/final_timing.tcl``, log
``6_timing.log``) read setup +0.118 ns at slow and hold +0.050 ns at fast,
against sign-off's +0.118 ns and +0.047 ns: the flow's extraction at each
corner's RC and sign-off's agree on setup WNS to the ps. In runs 15 and 16
they stood 0.5 ns apart, because the flow read its nominal extraction at
every corner.

The fan-out miss
================

``u_rst_core/_23_`` is a ``sg13g2_nand2_2`` computing
nand(``rst_core_n``, ``test_mode``), the port half of the test-mode reset
selection (specification section 7.3). The RTL gives each of the 15 core
reset branches its own selection, ``test_mode ? rst_in_n : release_q``;
synthesis shares the port half among all of them, so one gate drives 15
inputs against the limit of 8. In the flow's own mode and in ``func``,
``test_mode`` is held low, the net is constant and neither the flow's design
repair nor sign-off's functional check counts it; sign-off's shift mode, with
``test_mode`` high, does. The net carries the reset port in scan shift at
25 MHz, so its timing has margin; the miss is the limit alone. Run 34 is the
first attempt on it (``runs/eco_34.rst``).

Second wire RC fit
==================

``make rc-fit`` on run 33's routed database and sign-off's extraction of it
(``runs/rc_fit_33.txt``) agrees with the fit of run 16 that the flow uses
within 5% on every layer: Metal2 +2.0%, Metal3 -1.0%, Metal4 +0.8%, Metal5
-4.3%, signal wire -2.0%, clock wire -1.0%. The flow keeps run 16's values.

Project checks
==============

Beside the command, on run 33's final database and netlist, each passed:

- ``scripts/scan_shift.sh`` on ``6_final.v``: eight chains, seven on
  ``clk_core`` (up to 1,130 flops) and one on ``clk_fabric`` (459), equal to
  the flow's record, each shifted a 1,258-bit pattern without an error
  (2,388 cycles).
- ``scripts/xcheck.sh``: no control output unknown after reset.
- ``make check-floorplan`` on ``6_final.odb``: 65 passed, 0 failed; all
  8,365 scan flops in chains.
- ``make copies``: every register copied for fan-out and every core reset
  branch is its own flip-flop in the synthesized netlist.

The metal and active density rules were not run by any check.
