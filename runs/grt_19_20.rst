.. ============================================================================
.. grt_19_20.rst : timing-driven placement and repair margins at global route
.. ============================================================================

=====================================================
Runs 19 and 20: Placement Probes to Global Route
=====================================================

Runs
====

Two probes ran ``make grt`` at 4 threads from the sources, side by side, each
with its own build folder. Both timed wires with the first fitted layer RC
of run 16 (the larger of each layer's fit with a via term and the
platform's value times 1.317), which lies above the values the flow now
reads (``flow/rc_fitted.tcl``, ``runs/rc_fit_16.rst``).

- Run 19 turned on timing-driven global placement (``GPL_TIMING_DRIVEN =
  1``) on the frozen RTL (7dd877c).
- Run 20 kept the placer as it was and added the lane change of commit
  d2803d2 (no operand-A bypass in lane 0), the tone hold, and slew and
  capacitance margins of 20% in every design repair.

Timing-driven placement had been left off on the ground that it strips
every buffer. The flow's floorplan already removes ABC's buffers, and run
19's placer logged::

    [INFO RSZ-0026] Removed 0 buffers.

so that ground no longer holds. No cell needs a dont_touch for it.

Results
=======

The following table sets the two probes beside run 18, which had the same
first fit and neither change.

==========================================  ============  ============  ============
Figure                                      Run 18        Run 19        Run 20
==========================================  ============  ============  ============
Global placement time                       290 s         1,489 s       217 s
Placement area over the netlist's           +4.4%         +17.2%        n/a
Buffers from the placement design repair    7,344         275           7,593
HPWL after detailed placement               3.57e6 um     4.05e6 um     3.49e6 um
Setup WNS after the placement repair        0.000 ns      +0.040 ns     +0.019 ns
Global route wire length                    5.85e6 um     6.47e6 um     5.86e6 um
Global route overflow                       0             20            8
==========================================  ============  ============  ============

Both probes stopped at global route with::

    [ERROR GRT-0116] Global routing finished with congestion.

so neither reached the timing repair after global route.

Findings
========

- Timing-driven placement buffers and weights nets while it spreads them,
  and keeps what its resizer did from the first overflow on. It lengthened
  the wire by 10% at global route and took five times as long. It stays off.
- The overflow of both probes stands at the corners of the tone SRAMs' pin
  rows: in run 20 at x = 0 to 22 um and x = 612 to 619 um just below
  u_tone_a's pin row (y = 767 um), where the west ports reached to 10 um of
  the row, and in run 19 at the same places of both tone SRAMs. The
  congestion report names the IQ port nets, the tone unit's registers and
  the SRAMs' own nets there. ``flow/pins.tcl`` now keeps the west and east
  ports a macro channel (40 um) from the SRAM pin rows that face them.
- Run 20's margins added 3% more repair buffers. Whether the margins, the
  heavier first fit or placement noise tipped run 20 into overflow was not
  separated.

Not run
=======

No timing after global route, no detailed route. The repair margins and the
pin change are first judged on the next run from the sources.
