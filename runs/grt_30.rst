.. ============================================================================
.. grt_30.rst : register file and lanes bound under u_ifft_pong
.. ============================================================================

=====================================================
Run 30: Register File and Lanes Bound at Global Route
=====================================================

Run
===

``make grt NUM_CORES=6`` from an empty build folder on commit 2c8d7c3, which
is run 28's commit with ``flow/regions.tcl`` added ahead of global
placement. The hook binds the register file and both lanes to the rows under
u_ifft_pong, between the south and north SRAMs less a macro channel, and
every placement region is released ahead of detailed placement. It ran
side by side with run 28 and with CI. ``runs/units_30.png`` shows its
placement by unit.

Results
=======

The following table gives the figures of runs 18, 28 and 30. Slack is on
the fitted wire RC, after each stage's repair.

==========================================  ============  ============  ============
Figure                                      Run 18        Run 28        Run 30
==========================================  ============  ============  ============
Global placement area over the netlist's    +4.4%         +53.7%        +15.7%
HPWL after detailed placement               3.57e6 um     3.91e6 um     3.90e6 um
Setup WNS after the clock-tree repair       n/a           +0.107 ns     +0.106 ns
Global route overflow                       0             0             0
Global route wire length                    5.85e6 um     6.56e6 um     5.72e6 um
Setup endpoints before the route repair     2,821         296           49
Setup WNS after the route repair            -1.60 ns      -0.221 ns     +0.110 ns
Hold after the route repair                 284 buffers   stopped       +0.051 ns, 134 buffers
Worst slack at the end of the stage         n/a           n/a           -0.062 ns, 1 endpoint
Slew and capacitance violations             n/a           n/a           0 and 0
==========================================  ============  ============  ============

The one endpoint left after the antenna repair is a recovery check of the
tone unit, from the reset branch of the IQ input and tone unit
(``u_rst_core/release_q[12]`` to ``u_tone_unit/tone_event[11]``).

The read ports, from ``make read-wires`` on each placement, are given next
as the worst source-to-sink distance in um. Run 16 had the frozen RTL, whose
read selects stood in the sequencer.

==================================  ============  ============  ============
Path                                Run 16        Run 28        Run 30
==================================  ============  ============  ============
read select, ports 0 to 3           814 to 840    592 to 760    498 to 564
read data, lane 0 ``rd_a_q``        645           946           572
read data, lane 0 ``rd_b_q``        681           899           673
read data, lane 1 ``rd_a_q``        680           1,330         775
read data, lane 1 ``rd_b_q``        640           1,297         838
==================================  ============  ============  ============

Findings
========

- Bound together, the register file and the lanes keep the read paths
  short, the placer inflated the cells by 15.7% instead of 53.7%, and the
  wire at global route fell by 13%. Setup closed at global route with the
  flow's margin, and hold closed after it. No read-port path is among the
  worst.
- The stage ends 0.062 ns short on one recovery endpoint, a tail that the
  ECO is to take. The stage's metrics count 16 pins over the kit's fan-out
  limit of 8; which nets they are was not traced.
- The channel table moved north of u_tone_a, beside the sequencer, and the
  west margin beside u_tone_a routed without overflow.

Not run
=======

No detailed route and no sign-off on run 30. The flow's extraction against
sign-off's and the second fit need a routed database.
