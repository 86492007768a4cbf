.. ============================================================================
.. gating_44.rst : runs 44 and 45, clock gating by register group
.. ============================================================================

==============================================
Runs 44 and 45: Clock Gating by Register Group
==============================================

Cause
=====

On release 1.2's workload 94% of the 58.3 mW went into the clock tree and
the flops' clock pins (run 43's power table, ``runs/power_43.rst``). The
activity report of release 1.2's RTL (``make activity-report``) found 4,943
of 8,815 flops on the free clock, taking a new value in 5.7% of their cycles
on average.

Fix
===

Specification section 7.4 gates every register group that holds its value
in most cycles, 68 new gates in all, and its review (findings 19 to 27 of
``doc/design_review.rst``) was worked into the text before the RTL changed.
The activity report of the gated RTL, on the same workload run:

===============================  ===========  ===========
Figure                           Release 1.2  Gated RTL
===============================  ===========  ===========
clock gates                      110          178
flops behind a gate              3,872        7,728
flops on the free clock          4,943        1,121
workload cycles                  37,220       37,220
===============================  ===========  ===========

Function
========

Every run below is on the gated RTL with the finer gates on the free clock
(commit 768039e and the checks' later fixes), given in the following table.

===================================  ==================================================
Check                                Result
===================================  ==================================================
the testbench's 12 runs (Verilator)  all pass
sign-off's design, bench, coverage   pass; mutants with two survivors: a lane gate's
and mutants (``--only``)             clock inverted where it meets a channel-table
                                     gate, and ``collecting_q`` stuck at 1 in the
                                     correlator's unit enable, which only opens the
                                     gate more often
``scripts/xcheck.sh``                pass
``make activity-report``             178 gates within their duty bounds
``make gate-faults``                 110 of 110 faults of 55 groups caught: every group
                                     held closed fails a run, every load group held
                                     open fails a run, every idle group held open
                                     exceeds its duty bound
``make gate-check``                  pass in all 12 runs: 557 of release 1.2's 563
                                     register groups common and equal after every edge,
                                     all 15 outputs equal at every step; the other six
                                     were renamed and are compared through the outputs
                                     only
===================================  ==================================================

In the first fault run (on run 44's RTL), held open, the correlator's
previous-sample gate, the tone unit's event gate and the configuration
bank's read latch gate changed only registers whose value no run reads,
like nine existing gates of release 1.2, so they are idle gates with duty
bounds. Lane 1's RD, M1 and M2 gates held open survived too: below the
lane's own gate their duty could never exceed the lane gate's 20.7%, under
their 22% bound. On the free clock they fail it.

Layout
======

Run 44 took the gated RTL with the clock tree plan (``runs/tree_43.rst``)
from an empty build folder to global route at ``NUM_CORES=6`` in 32 minutes,
with the unit gates of the lanes, the drift unit and the correlator ahead
of their finer gates. Run 45 repeated it with the finer gates on the free
clock (commit 768039e), and with a buffer beside each SRAM clock pin.
Tree figures are from ``make tree-report`` on the global-route database,
on the placement's Steiner wires; they are estimates, not sign-off figures.

====================================  =============  =============  =============
Figure                                Run 43         Run 44         Run 45
====================================  =============  =============  =============
RTL                                   release 1.2    gated, nested  gated
design area at global route (um2)     1,629,656      1,566,401      1,558,096
utilization                           65%            63%            63%
hold buffers after the tree           1,148          1,731          1,319
setup after global-route repair (ns)  n/a            +0.100         +0.059
global-route wire (um)                5.70e6         5.72e6         5.71e6
global-route overflow                 0              0              0
tree cells buf_16/8/4                 2,444/51/0     7/2,144/466    2/2,180/483
clk_core delay, slow (ns)             2.48 to 2.93   3.09 to 4.00   2.90 to 3.59
clk_core skew, slow / fast (ns)       0.456 / 0.197  0.910 / 0.406  0.687 / 0.299
worst flop clock slew, typical (ps)   n/a            n/a            182
====================================  =============  =============  =============

The worst setup endpoint after run 44's global-route repair is the drift
unit's gate enable, as finding 27 foresaw; run 45's is a drift product
register. With the finer gates beside their unit gates the skew fell by a
quarter and the hold buffers by a quarter. The SRAM clock pins, each behind
its own buffer, lead the registers by 0.50 to 0.63 ns in run 45.

By the activity report, 1,645 of the 8,407 clock sinks see an edge in an
average cycle, against all 8,380 in release 1.2 but for the 3,680 behind
its 110 gates. Sign-off's power of the gated design was not measured, since
no run has routed it.

Open
====

- No `make signoff` has run on the gated RTL: power, timing at every corner
  and mode, and every layout check are still to be judged.
- The tree's insertion delay and skew miss the plan's aims (2.0 ns and
  0.35 ns at the slow corner).
- Two flops on a trunk net of the tree (``read_pointer_q`` of the result
  streamer and ``dout_load`` of ``u_mag``) read 182 ps of clock slew at the
  typical corner on this estimate, over sign-off's 150 ps. The ECO moves
  such flops to a leaf (``flow/eco.tcl``, run 39); that is judged in the
  next full run.
- The mutants check does not run the gate duty check, so a mutant that only
  opens a gate more often survives it.
