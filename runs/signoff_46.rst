.. ============================================================================
.. signoff_46.rst : run 46, the gated design's first full run
.. ============================================================================

=================================================
Run 46: The Gated Design's First Full Run
=================================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` from an empty build
folder on commit f84977e (the clock gating of specification section 7.4 and
the clock tree of section 7.6), 2026-12-24 from 03:01 UTC. The flow ran
to the end of finishing (05:14) and stopped there on the project's own rule
that any STA name the timing cannot find stops a stage (``make finish``:
"SDC names that match nothing"). The sign-off command was then run by hand
on its final database (``signoff run signoff/weevil_csre.toml -j 8``, in a
clone outside the project's folder, so the lock check had nothing to compare
with and read N/A).

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start                                    03:01       0
Synthesis and floorplan                  03:03       2
Placement with its repair                03:11       8
Clock tree and its repair                03:15       4
Global route with its repair             03:28       13
Detailed route with antenna repair       04:02       34
ECO, three rounds                        05:08       66
Finishing and the final timing           05:14       6
=======================================  ==========  =========

Global route ended with no overflow and 5.71e6 um of wire. Detailed route
held four markers from its 7th to its 9th iteration and was clean at its
10th; it took 34 minutes against 77 in run 43, and the two Metal2 markers of
runs 42 and 43 beside a register-file clock net did not come back (the
clock nets now route on Metal3 to Metal5).

Why finishing stopped
=====================

``flow/post_cts.tcl`` named each SRAM's clock buffer after the SRAM's full
path (``u_tone_a/u_sram_clock``). ``insert_buffer`` puts the buffer into
the SRAM's module and prefixes that module's path itself, so the six nets
were named ``u_tone_a/u_tone_a/u_sram_clock13001`` and so on. No reader
that walks the hierarchy finds such a net in an extraction (STA-1650), so
the ECO rounds and the flow's final timing ran without the parasitics of
the six SRAM clock pins' nets, and the final timing's warnings stopped the
stage. The buffers now take the SRAM's leaf name (commit 30312d6); the tree
stage rerun on run 46's placement made the same tap choices under the new
names.

Sign-off on the final database
==============================

The sign-off command on run 46's final database (42 minutes) ended
SIGNOFF FAIL: 24 checks passed; failed were drc, slack, clocks,
electrical and record:

- slack: setup -0.366 ns at the slow corner, from
  ``u_proc/g_lane[0].u_lane/wb_pick_q[15]`` to the enable of register-file
  entry 15's clock gate, one endpoint of 17,968.
- clocks: clock slew 508 ps at the typical corner against 150 ps on 31
  registers of 8,404, all on leaf nets of the drift unit's accumulator and
  rotation gates and the correlator's window gate.
- electrical: the slew of ``u_ifft_ping/u_sram/A_BIST_DIN[12]``, 0.483 ns
  at the typical corner against 0.476 and 0.408 ns at the fast corner
  against 0.38.

DRC failed one item as well: NW.b1 (p-well width between n-wells of
different nets at least 1.8 um) at (617.53, 276.76), between ``u_tone_b``'s
east side and the clock gate ``u_corr_bank/u_gate_unit``, which the tree's
plan had moved to its registers' centre and legalisation had put in the
first site of a row 2.08 um from the SRAM. The record check failed as well,
as it must on a new design: it compares with release 1.2's figures.

Power passed: 22.856 mW on the four-path workload at the slow corner
against the goal of at most 35 mW (run 43: 58.263 mW). The other checks
passed, among them LVS, routing, antenna, IR drop, the rtl check, gate
simulation, crossings and the goals (path cycles 8,541, four paths, the
timestamp at 8 cycles). The capture mode met setup, hold, recovery and
removal at every corner. The mutants check passed its bars with three
survivors: a lane gate's clock inverted at a channel-table gate, the
correlator's ``collecting_q`` stuck at 1 in its unit gate's enable, and
lane 0's ``wb_valid_q`` stuck at 1, which only opens the lane's
write-back gate in more cycles; the gate duty check of ``make test``
holds that gate to 10% of the workload's cycles, but the mutants check
does not run it.

Causes
======

- Setup. The path ran 5.1 ns through a chain of sg13g2_buf_1 and _2 fan-out
  buffers on long wires to the gate enable, whose clock pin sits 1.3 ns
  ahead of the launching register (the gate's own subtree follows it). The
  ECO's input read -0.011, -0.035 and -0.224 ns in its three rounds: each
  round's design repair split a fan-out net on this path with an
  sg13g2_buf_1 (203 fF of estimated wire), which took the endpoint from
  -0.224 to -1.230 ns in the third round before the timing repair brought
  it back to +0.075 ns on placement estimates; the routed wire then came out
  longer than the estimate, and the weak buffers made 0.37 ns of that.
- Clock slew. The tree builder put the leaf buffers of small gated subtrees
  up to 190 um from their registers, and the router took one such leaf net
  round crowded rows: 1,857 um of wire for six registers within 266 um.
  The ECO's rule for registers on trunk nets does not cover leaf nets.
- SRAM input slew. A BIST data net broadcast to the SRAMs ended at one pin
  over its limit, and no size of its driver mended it.
- NW.b1. The floorplan cuts the rows facing an SRAM's top and bottom edges
  but not those beside its sides, where rows begin 2.08 to 2.24 um away.
  Run 42 had placed no cell there at a height where the SRAM's n-well
  reaches its side.

Fixes (``flow/eco.tcl``)
========================

- The ECO's design repair takes no buffer smaller than sg13g2_buf_4 and no
  delay cell (without the two smallest buffers it had taken
  sg13g2_dlygate4sd3_1, 0.78 ns, in their place); the delay cells come back
  for the hold repair.
- Ahead of the timing repair, every sg13g2_buf_1 or _2 (hold buffers
  aside) on the worst 200 paths within 0.3 ns of the setup limit takes
  sg13g2_buf_4, of the same footprint.
- Registers over the clock slew limit on leaf nets are grouped by position
  within 80 um, and each group gets an sg13g2_buf_4 at its centre.
- An SRAM input over its slew limit gets an sg13g2_buf_4 beside the SRAM's
  edge.
- Every row segment within 2.40 um of an SRAM's east or west side is cut,
  and the cells on it are legalised again (on run 46's third-round input:
  128 segments, 40 cells; the clock gate moved to 2.56 um from the SRAM).

On run 46's third-round input (``5_4_eco2.odb`` with sign-off's extraction
of it), the new repair put 19 buffers on 13 leaf nets, one at the SRAM pin,
and sized 38 fan-out buffers up; the timing repair then found no setup
violation, and the worst setup slack in its own view was +0.240 ns (the
register-file entry 15 path +1.723 ns). That trial stopped ahead of routing.
The fixes were first routed and signed off in run 48.

Power
=====

``make power-table`` on sign-off's ``power/instances.tsv`` of run 46's
final database, and the tree of the same database with sign-off's
extraction (run 43 before, ``runs/power_43.rst``):

==============================  ===========  ===========
Part                            Run 43 (mW)  Run 46 (mW)
==============================  ===========  ===========
clock buffers and inverters     30.398       9.371
flops and latches               24.022       9.552
logic                           2.934        2.901
SRAMs                           0.704        0.703
clock gates                     0.195        0.315
total                           58.263       22.856
==============================  ===========  ===========

The tree holds 2,708 cells: 2 sg13g2_buf_16 at the clock pins, 2,215
sg13g2_buf_8 and 491 sg13g2_buf_4 (run 43: 2,444 sg13g2_buf_16). Its routed
wire is 75,906 um, 9.0 um a sink (run 43: 143,048 um, 17.1 um); a sink
costs 1.15 uW of tree and 2.37 uW with its flop (run 43: 3.65 and 6.60).
Of 8,419 sinks, 7,324 stand behind the 178 gates. The free flops left
draw 5.2 mW on ``clk_core`` (950 sinks) and 0.3 mW on ``clk_fabric`` (139).
