.. ============================================================================
.. grt_23.rst : global-route overflow in the west margin beside u_tone_a
.. ============================================================================

=====================================================
Run 23: Global Route Overflow Beside u_tone_a
=====================================================

Run
===

``make grt`` at 4 threads from the sources of commit 1e19717: the tone hold,
lane 0 without the operand-A bypass, the committed wire RC fit
(``flow/rc_fitted.tcl``), 20% slew and capacitance margins, and the west and
east ports a macro channel from the SRAM pin rows. Placement and the clock
tree closed in the flow's own timing:

==========================================  ==============
Figure                                      Run 23
==========================================  ==============
Buffers from the placement design repair    7,541
Setup WNS after the placement repair        +0.009 ns
Setup WNS after the clock-tree repair       +0.116 ns
Hold buffers after the clock tree           1,592
==========================================  ==============

Global route did not converge. After 30 extra iterations, and 15 more with
the clock nets' non-default rule dropped, overflow stood in the same
gcells, and the run was stopped. From its congestion report::

    Vertical congestion  capacity:15 usage:18 overflow:3
    bbox = (0.0000, 763.2000) - (7.2000, 770.4000)
    Vertical congestion  capacity:7 usage:10 overflow:3
    bbox = (14.4000, 763.2000) - (21.6000, 770.4000)

Diagnosis
=========

The gcells lie in the 20 um margin west of u_tone_a, level with its pin row.
u_tone_a spans the core from its west edge to x = 616.6 um and blocks Metal2
to Metal4, so nets between the logic below it and u_ifft_ping or the
sequencer above pass it either east of x = 617 um or through that margin.
The margin's vertical capacity is small: the ring stands there and the row
rails' via stacks onto it (reasoned from ``flow/pdn.tcl``, not measured), and
the flow derated Metal2 to 35% of its tracks. The ports are no longer near
(they start 40 um lower since ``flow/pins.tcl`` keeps a macro channel), so
the overflow of runs 19 and 20 at this place did not come from them.

Trials
======

Two global routes on run 23's clock-tree database, at 3 threads:

- Region adjustments of 0.15 on Metal2 and Metal3 in the margin and along
  u_tone_a's east edge: the router logged ``GRT-0113 Underflow in reduce``
  and reported derated resources above the original, so the trial was
  dropped.
- Metal2 derated to 50% instead of 35%: no overflow, 5.71e6 um of wire
  against 5.86e6 um in run 20. ``flow/fastroute.tcl`` now sets 0.50.

Not run
=======

No timing after global route and no detailed route on run 23. Whether the
wider Metal2 derate slows detailed routing is judged on the next routed run.
