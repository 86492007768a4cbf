.. ============================================================================
.. eco_13.rst : ECO with the database written first and a wider hold margin
.. ============================================================================

=====================================================
Run 13: ECO with a 0.15 ns Hold Margin
=====================================================

Run
===

``make eco NUM_CORES=14`` at commit 84875c9, again on run 10's routed
database (RTL 7dd877c). It differs from run 12 in two ways: the database is
written before the report extraction, so that the router's patches stay,
and the hold repair keeps 0.15 ns in hand rather than 0.05 ns. The stage
took 73 minutes and ``make views NUM_CORES=12`` 11 more.

Repair
======

Up to the hold repair the steps and counts equal run 12's
(``runs/eco_12.rst``): the same two row segments cut, 33 design-repair
buffers, 4 buffers on the lane select net, 4 clock-buffer twins, 37 SRAM
outputs buffered, 27 drivers sized up, 297 cells sized up by the setup
repair.

==========================================  ====================================
Step                                        Result
==========================================  ====================================
Hold repair (margin 0.15 ns)                1,040 buffers on 1,097 endpoints
Cells moved in legalisation                 1,471
Nets routed again                           3,342 of 4,471 chosen
Detailed route                              0 violations
Antenna rounds                              50, 8, 8 nets; 100, 16, 20 diodes
Antenna nets left                           13
==========================================  ====================================

Results
=======

The flow's own extraction at nominal RC, after the ECO: setup -1.574 ns
(TNS -43.5 ns), hold +0.002 ns.

Sign-off checks run alone on the finished GDS (``signoff run --only
antenna,slack,electrical,routing,clocks,placement,macros,grid,equiv,gatesim,structure,crossings,lvs,parasitics,corners``,
a partial run, at 12 jobs):

================  ======  ====================================================
Check             Result  Figure
================  ======  ====================================================
slack             fail    setup -2.204 ns, 126 of 17,648 endpoints, -94.1 ns
                          in all; hold -0.018 ns at fast, 1 endpoint; typ
                          hold, recovery met
electrical        fail    slew 61 pins, worst 3.91 ns; capacitance 18 pins
                          at slow, worst 581 fF; fan-out met
antenna           fail    13 nets, worst cumulative ratio 579
routing           pass    no minimum-area violation left
clocks            pass
placement         pass
macros            pass
grid              pass
equiv             pass    final netlist equal to the synthesized one
gatesim           pass    18 of 18 bench runs on both netlists
structure         pass
crossings         pass
parasitics        pass
corners           pass
lvs               pass    SRAMs are the kit's black boxes
================  ======  ====================================================

The kit's DRC deck with its n-well tables (``tables=nwell nbulay``), run
with KLayout on the GDS as a probe, reported no violations. drc, rtl, power,
ir and the function checks were not run on this layout.

The project's own checks on the final database and netlist:

- ``make check-floorplan`` on the final database: 65 passed, 0 failed.
- ``scripts/scan_shift.sh`` on the final netlist: all eight chains traced
  equal to the flow's record. The first attempt timed out after 300 s while
  the partial sign-off run and CI shared the machine; repeated alone, the
  check took 3 min 55 s and passed (8 chains shift correctly). Its limit is
  now 900 s.
- ``make rf-ports`` with the partial run's slow-corner SPEF: read ports
  -2.204, -1.527, -0.305 and -0.217 ns; store -0.383 ns; load +0.239 ns;
  bypass +1.215 ns.

With ``signoff/pending`` rewritten from this run, ``signoff run --only
slack,electrical,antenna`` reports all three checks as open.

Findings
========

- Writing the database before the report extraction cured the routing
  check: run 12's 19,380 minimum-area violations are gone.
- The wider hold margin cost more than it gained. It inserted 1,040 hold
  buffers against 82 and routed 880 more nets again, and setup at sign-off
  fell from run 12's -1.616 ns to -2.204 ns while hold rose from -0.081 to
  -0.018 ns. ``flow/eco.tcl`` returns to the flow's 0.05 ns.
- The worst setup path is a register-file read. Its select register
  drives 381 fF, and two fan-out buffers that the ECO's design repair added
  (sg13g2_buf_1) drive 340 fF at a slew of 1.75 ns. The repair timed those
  new nets without wire (EST-0027), so it saw neither their load nor their
  slew.
- Antenna nets rose from 3 to 13, all on SRAM data nets that the ECO routes
  again, and the diodes add the capacitance that the electrical check finds
  on the fan-out buffers beside them.
