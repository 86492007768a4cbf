.. ============================================================================
.. route_32.rst : detailed route and first ECO round of run 30's layout
.. ============================================================================

==============================================
Run 32: Detailed Route and First ECO Round
==============================================

Run
===

``make route NUM_CORES=12`` on commit 9bd8883, resumed from run 30's
global-route database, then ``make eco NUM_CORES=12``. The machine stopped
during the ECO's second detailed route, so the run has no final database and
no sign-off. Run 33 repeats it from an empty build folder.

Detailed route
==============

Detailed routing took 62 minutes at 12 threads. The following table gives
its figures beside run 16, which routed the frozen RTL's layout.

==========================================  ============  ============
Figure                                      Run 16        Run 32
==========================================  ============  ============
Violations after the first pass             19,649        22,791
Violations at the end                       0             0
Antenna violations                          0             0
Wire length                                 4,558,778 um  4,434,853 um
Metal2                                      n/a           1.11e6 um
Metal3                                      n/a           1.42e6 um
Metal4                                      n/a           1.01e6 um
Metal5                                      1.21e6 um     0.89e6 um
==========================================  ============  ============

First ECO round
===============

The ECO reads the routed database with sign-off's slow-corner parasitics.

==========================================  ============  ============
Figure                                      Run 16        Run 32
==========================================  ============  ============
Setup WNS before the ECO                    -2.593 ns     -0.239 ns
Setup TNS before the ECO                    -488 ns       -0.613 ns
Hold WNS before the ECO                     -0.029 ns     +0.001 ns
==========================================  ============  ============

The repair of run 32, from the ECO log:

- Design repair: 22 buffers on 37 nets. The fan-out violators were clock
  buffers with 16 loads and two fan-out buffers.
- Four clock-buffer twins, and two SRAM outputs buffered.
- Setup repair from -1.108 ns, on the GATE pins of register-file clock gates
  after the design repair, to +0.123 ns: 6 buffers, 3 cells resized, 7 pin
  swaps, 1 buffer removed.
- Hold repair: 37 buffers, hold +0.050 ns.
- 67,853 cells locked; 88 of 158 nets routed again.

Flow against sign-off extraction
================================

Sign-off extracts with the kit's rules, the same ones the flow reads, and
scales the wire capacitance by 1.12 at the slow corner and by 0.88 at the
fast corner; resistance is equal. ``scripts/spef_compare.py`` on run 16's
final database read a capacitance ratio, summed over all nets, of 0.893 for
the flow's nominal extraction against sign-off's slow-corner extraction,
1.000 against its typical one, and 1.136 against its fast one.

The flow's final report of run 16 read the nominal extraction at every
corner, so its setup stood 0.5 ns above sign-off's. ``flow/final_timing.tcl``
now extracts the final database once and scales each corner's copy by the
same factors. On run 16's final database it read setup -0.967 ns, recovery
-0.197 ns and fast-corner hold -0.109 ns, each equal to sign-off's figure of
run 16; total negative setup slack was -49.08 ns against sign-off's
-45.7 ns.

Findings
========

- From run 30's global route, detailed routing left 0.239 ns for the ECO to
  close, against 2.593 ns in run 16. The first ECO round closed setup and
  hold on sign-off's slow-corner parasitics before its reroute.
- The reroute's result was not read: the machine stopped first.
- ``flow/eco.tcl`` reports its own before and after on the nominal
  extraction of its ``extract_nominal`` step. That report is optimistic by
  the same 0.5 ns; the stage's repair reads sign-off's parasitics and is not
  affected.
