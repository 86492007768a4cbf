.. ============================================================================
.. eco_11.rst : ECO with a full reroute on run 10's routed database
.. ============================================================================

=====================================
Run 11: ECO with a Full Reroute
=====================================

Run
===

Run 10's ECO stopped in detailed routing with DRT-1010 on 31 nets that end
on SRAM or port pins (``runs/route_10.rst``). Run 11 repeated the same ECO
on a copy of run 10's routed database, with one change: after the repair,
every signal net lost its wires and the whole block was routed again from
its guides. It ran through ORFS's run target with 10 threads and took 67
minutes. One round of antenna repair followed the route. This is the method
that ``flow/eco.tcl`` now uses, with up to three antenna rounds.

Results
=======

Both readings use the flow's extraction at nominal RC, so they lie about
0.7 ns above sign-off's slow corner (compare ``runs/signoff_10.rst``).

================================  ===========  ==========
Figure (flow's extraction)        Before ECO   After ECO
================================  ===========  ==========
Setup WNS                         -1.846 ns    -0.640 ns
Setup TNS                         -155.7 ns    -4.16 ns
Hold WNS                          -0.046 ns    +0.023 ns
Router violations                 0            0
Antenna nets                      0            4
================================  ===========  ==========

The full route converged like run 10's (19,534 violations after the first
pass, none at the end), and one antenna round inserted 59 diodes. The lane
0 net that the design repair cannot buffer (RSZ-0075 on its driver) still
reaches a slew of 4.24 ns at 33 loads.

Run 11's database was not finished to GDS or signed off.
