.. ============================================================================
.. signoff_54.rst : run 54, release 1.7 from the sources
.. ============================================================================

==========================================
Run 54: Release 1.7 from the Sources
==========================================

Misses of the earlier flow
==========================

``make signoff`` at the Makefile's defaults (``NUM_CORES`` = 8), from a
clean checkout of e54c8bc, builds release 1.6's RTL from the sources. It
ended with three items failed, none of them on the pending list:

====================================================  ======================================
Item                                                  Figure
====================================================  ======================================
``slack:setup/func/slow_1p08V_125C``                  -0.171 ns, ``rotate_busy_q`` to the
                                                      GATE pin of ``u_drift_unit/u_gate_unit``
``clocks:port_skew/func/slow_1p08V_125C/clk_core``    0.618 ns (at most 0.5),
                                                      ``u_corr_bank/gen_bank[6].bank_q[14]``
                                                      at 3.611 ns, mean 2.992
``record``                                            setup slack and excepted endpoints of
                                                      run 53's layout
====================================================  ======================================

Run 54 repeated that build to global route (same stage inputs, 8
threads) and read its database:

- The clock tree plan moves each clock gate to the centre of its
  registers. The drift unit straddles the tone_a SRAM (its unit gate's
  212 registers lie from y = 567 to 968 um, the SRAM from 767 to 886 um),
  and the move took ``u_drift_unit/u_gate_unit`` from (183, 896) um,
  beside its enable logic, to (398, 707) um, 406 um away across the SRAM.
  Global route took the enable net 2,031 um round the SRAM for a direct
  distance of 274 um, and the repair buffered it along that route with six
  buffers, 1.28 ns at the slow corner. The gate's check leaves the enable
  one period less the gated subtree's insertion, so the path read
  -0.142 ns at global route with the flow's estimates, and no repair moved
  it.
- Sign-off times the scan ports with a budget in the functional mode, so
  the first and last register of each chain are port registers. The ECO
  left the scan ports out of its port set and never sized up the clock
  buffers of a chain's end; ``gen_bank[6].bank_q[14]`` ends a chain.
- ``make eco`` ran exactly three rounds, so the third round's reroute was
  never read again.
- The record of figures was run 53's, an ECO chain on release 1.4's
  layout, not the layout that ``make signoff`` builds.

Mends
=====

- ``flow/clock_tree.tcl`` (specification section 7.6): a gate whose enable
  driver lies across an SRAM from its registers' centre stays where the
  placer put it, and drives its subtree through an ``sg13g2_buf_16``
  beside it. A first form without the buffer left the gate's own cell
  driving 0.29 pF of trunk round the SRAM (1.85 ns slew, 1.34 ns) and was
  replaced before any result of it was kept.
- ``flow/eco.tcl`` (specification section 11.4): the port set takes every
  input and output but the clocks, the resets, ``scan_en`` and
  ``test_mode``.
- ``make eco``: rounds go on until one from the second on finds nothing to
  mend, up to ``ECO_ROUNDS`` = 5.
- ``runs/signoff.csv``: recorded from run 54.

Run
===

``make signoff RECORD=1`` at the Makefile's defaults (``NUM_CORES`` = 8,
``SIGNOFF_JOBS`` = 8), 2026-12-26, in a build folder that began empty.
Synthesis, floorplan and placement ran from 15:10 to 15:26 UTC under
``make route`` at e54c8bc, whose inputs to those stages equal release
1.7's, and were kept by their content stamps. The clock tree, global and
detailed route, the ECO, finishing, the sign-off command, the views and
the project's checks ran at 24b6637, whose flow files equal release
1.7's. Stage times: synthesis to placement 16 min, clock tree 6, global
route 20, detailed route 55, ECO 87 in four rounds (45, 20, 18 and 4),
finishing 8, the sign-off command 51 (DRC 3,043 s).

Clock tree plan: 9 of 178 clock gates stayed beside their enable logic,
each with an ``sg13g2_buf_16`` on its subtree: ``gen_bank[2]``,
``gen_bank[3]`` and ``gen_bank[6]`` and ``u_gate_previous`` of the
correlator bank, ``u_gate_acc``, ``u_gate_rotate`` and ``u_gate_unit`` of
the drift unit, ``u_ifft_ping/u_gate_dout`` and ``u_tone_unit/u_gate_config``.
The drift unit's unit gate read +0.319 ns after the tree on the flow's
placement estimates.

ECO rounds on sign-off's extraction of each round's input:

=====  ===============  ==============  ===============================
Round  Setup before     Hold before     Mended
=====  ===============  ==============  ===============================
1      -1.543 ns        -0.026 ns       slew of a drift unit fan-out
                                        buffer (0.50 pF, 3.15 ns), 62
                                        fan-out buffers sized, 389 nets
                                        routed again
2      -0.126 ns        +0.011 ns       ``u_ifft_ping/dout_q[6]``
3      +0.118 ns        +0.039 ns       one register over the clock slew
                                        limit on a leaf net
4      +0.117 ns        +0.039 ns       nothing
=====  ===============  ==============  ===============================

No port register read more than 0.40 ns over its clock's mean in any
round, so no clock buffer was sized up.

Figures
=======

Sign-off command of run 54 (``build/signoff/weevil_csre/report.json``):
SIGNOFF PASS, 29 checks passed, ``signoff/pending`` empty; frozen,
rebuilt, levels and faults not applicable, and record written, not
compared.

=========================================  ==========================
Figure                                     Run 54
=========================================  ==========================
setup, slow corner                         +0.117 ns
hold, fast / typical                       +0.039 / +0.109 ns
recovery, slow / removal, fast             +0.645 / +0.251 ns
capture mode setup, slow / hold, fast      +12.671 / +0.039 ns
``clk_core`` port-register skew, slow      0.319 ns, 277 registers
                                           (``gen_bank[6].bank_q[14]``
                                           0.319 ns early)
``clk_fabric`` port-register skew, slow    0.046 ns, 110 registers
clock-pin slew, typical                    99.4 ps
power, four-path workload, slow            22.478 mW (clock network
                                           9.64 mW), 6,036 nJ
static IR drop (estimate, SRAM abstracts)  0.116%
DRC                                        0 (3,043 s; density not
                                           checked)
LVS                                        12 of 12
mutants                                    29 of 30 and 18 of 20; the
                                           same three survivors as run 53
placed cells, utilization                  65,501, 62.8%
=========================================  ==========================

Clock tree at the slow corner with sign-off's extraction (``make
tree-report``, ``runs/power_54.txt``): ``clk_core`` insertion 2.718 /
3.097 / 3.867 ns (least / median / most), routed clock wire 106,789 um
(12.7 um a sink), 7,327 of 8,425 sinks behind a gate, tree power 1.14 uW a
sink. Sinks' clock slew at most 0.149 ns at slow and 0.099 ns at typical;
one tree buffer input, ``clkbuf_leaf_75_clk_core_tree13274_regs/A``, reads
0.869 ns at slow and 0.711 ns at typical.

Project checks in ``make signoff``: scan shift through all 8 chains passed,
the four-state reset check passed, the floorplan and outline check passed
68 of 68 (east output registers at most 218.9 um from their pins; farthest
``axi_rdata`` 247.7 um, ``bist_dout`` 707.9 um, ``scan_out`` 1,302.0 um;
timestamp stage spans 105, 79, 786 and 132 um), the register copies check
passed. The views were written from the command's extraction and the
views check passed in its 9 sessions. Register-file ports (``make
rf-ports``, slow corner): read ports +0.472, +1.026, +0.593 and +1.034 ns,
store +0.382 ns, load +1.346 ns, bypass +2.977 ns. ``make signoff`` ended
"every step ran".

Clock-port offset (``make clock-offset`` on the final database with the
views' SPEF): ``clk_fabric`` may arrive from 0.063 ns early to 1.017 ns
late against ``clk_core`` at the three corners. The early limit is a hold
path at the fast corner from ``u_bridge/busy`` into the enable of the
bridge's request clock gate; the late limit is a hold path at the fast
corner from ``u_bridge/resp[52]`` to ``u_csr_bank/read_latch_q[20]``.

Release run: ``signoff run --release -j 6`` with run 54's results and
layout, at 24b6637 with the record of figures that 2f8d451 commits, ended
SIGNOFF PASS with 30 checks passed, record 21 of 21, in 33 min.

