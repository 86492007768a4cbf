.. ============================================================================
.. signoff_50.rst : run 50, sign-off of release 1.4
.. ============================================================================

==========================================
Run 50: Sign-off of Release 1.4
==========================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` from an empty build
folder, 2026-12-24 from 21:12 UTC, one command from the sources to the
views and the project's checks. It started on commit d3ce7cf, the mended
RTL of ``runs/resets_50.rst``. At 22:17, during detailed route, its
checkout moved to commit d7eedc9, which adds the reset bench and its
self-test, raises one load limit of ``scripts/register_copies.txt`` and
changes documents. No flow stage reads any of those files; the register
copies check, run by ``make signoff`` after the flow, reads the list.
Run 49, the same command on commit b9af203, was stopped in global route
when the first reset bench found the fault that d3ce7cf mends.

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start                                    21:12       0
Synthesis and floorplan                  21:15       3
Placement with its repair                21:33       18
Clock tree and its repair                21:42       9
Global route with its repair             21:55       13
Detailed route with antenna repair       23:05       70
ECO, first round                         00:10       65
ECO, second round                        01:05       55
ECO, third round (stopped on an error)   01:09       4
=======================================  ==========  =========

CI ran on a clean clone beside placement and detailed route (21:50 to
22:12 and 22:17 to 22:39). Detailed route and the first ECO round each
routed the design three times, for two rounds of antenna diodes.

ECO
===

Each round reads the sign-off command's extraction of its input.

=====  =====================  ================================================  ==========
Round  Input on sign-off's    Repair                                            Nets
       extraction                                                               routed
=====  =====================  ================================================  ==========
1      setup -0.152 ns,       128 row segments beside SRAM sides cut (29        393 of 641
       hold -0.015 ns         cells), 20 buffers for slew, fan-out and
                              capacitance, 31 clock buffer twins, 11 trunk
                              registers and 33 leaf-net buffers for clock
                              slew, 2 SRAM inputs buffered, 53 fan-out
                              buffers sized to ``sg13g2_buf_4``
2      setup +0.141 ns,       6 buffers for slew, fan-out and capacitance, 9    65 of 124
       hold -0.003 ns         fan-out buffers sized up, 49 hold buffers
3      setup +0.292 ns,       none: the input was written unchanged, and the    0
       hold +0.044 ns         script then stopped on an error (below)
=====  =====================  ================================================  ==========

The first round's hold repair ended with RSZ-0064 (not every hold check
within its margin); the second round's input shows hold -0.003 ns left,
and the third round's input, on sign-off's extraction, met setup and hold
at both corners. The second round routed the design three times, for two
rounds of antenna diodes.

The third round wrote its output and then stopped with the Tcl error
'invoked "return" outside of a proc' at the end of its branch for a round
with nothing to mend, which no earlier run had reached. ``make eco`` then
finished from the second round's database, which is the same layout, and
wrote ``eco.failed``, so ``make signoff`` would have ended in failure
whatever the sign-off command found. That branch ends by ``exit 0`` since
commit bc9d33b.

Result
======

The ECO ended at 01:09, finishing at about 01:18, and the sign-off
command began. At this commit the command had not ended, so its verdict,
the DRC, LVS, power, IR, mutants, gatesim and rtl checks, the views and the
project's checks on the final database are not in this record. The checks
that had ended by 01:25 all passed: lock, design, size, placement,
structure, antenna, equiv, bench (16 of 16), parasitics, electrical (28 of
28), slack (57 of 57), corners, crossings (6 of 6), grid and coverage;
frozen and rebuilt were not applicable. The worst slacks of the slack
check, from its timing reports, are below. By 01:35 exceptions,
constrained, sdc, macros, gatesim (24 of 24) and power had also passed,
and one check had failed: clocks, 23 of 24 items, on the port-register
skew of ``clk_core`` at the slow corner, 0.5036 ns against at most 0.5 ns
(run 48: 0.442 ns). Three of 277 port registers are over; the latest is
``u_proc/u_result_stream/read_pointer_q`` with its clock at 3.389 ns
against a mean of 2.885 ns. Run 50 can therefore not end SIGNOFF PASS as
it stands.

Cause, traced afterwards on the second round's database with the third
round's sign-off extraction (OpenROAD, both corners loaded, so the
figures read about 5% above sign-off's): the result stream's pointer,
count and last-line registers sit in the east port box at x = 1,975 um
behind leaf buffer ``clkbuf_leaf_151`` (``sg13g2_buf_4``, 7 loads), whose
parent ``clkbuf_5_21__f`` (``sg13g2_buf_8``) stands at x = 1,512 um and
drives six loads up to 466 um away. Each of the two stages took 0.29 ns
at an input slew of 0.26 ns, where the tree's other leaves take about
0.2 ns. Sized up on that database, the leaf to ``sg13g2_buf_8`` took
0.058 ns off those registers and the parent to ``sg13g2_buf_16`` another
0.124 ns; the ECO rule of bc9d33b (specification section 11.4) sizes up
such buffers, and run 51 carries it.

==========================  ============  ============
Item                        Run 48        Run 50
==========================  ============  ============
setup, func, slow           +0.195 ns     +0.292 ns
hold, func, fast            +0.039 ns     +0.044 ns
hold, func, typ             +0.098 ns     +0.079 ns
recovery, func, slow        +0.435 ns     +0.341 ns
removal, func, fast         +0.333 ns     +0.322 ns
capture, recovery, slow     +12.413 ns    +12.337 ns
capture, hold, fast         +0.039 ns     +0.044 ns
==========================  ============  ============ ``signoff run --only crossings`` on the placed
database passed 6 of 6 items (``runs/resets_50.rst``).

Later checks
============

``signoff run --only drc,lvs,ir,goals,rtl,mutants -j 3`` on run 50's
final database, beside run 51's first two ECO rounds: drc (0 items, density
not checked), lvs (12 of 12), ir (0.068%), rtl (6 of 6) and mutants (29 of
30 and 18 of 20 caught; survivors as in run 51) passed; goals failed only
because ``--only`` left out the checks that measure its figures. Run 51
replaces run 50 as release 1.4's layout (``runs/signoff_51.rst``).

Not run
=======

- The end of the sign-off command on run 50's final database as one
  command (its verdict), the release run, the views, ``make rf-ports``,
  ``make views-check`` and the project's checks on the final netlist and
  database.
- ``make power-table`` and ``make tree-report``: no power or clock-tree
  figure of run 50 was read.
