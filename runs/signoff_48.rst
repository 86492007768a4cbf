.. ============================================================================
.. signoff_48.rst : run 48, sign-off of release 1.3
.. ============================================================================

==========================================
Run 48: Sign-off of Release 1.3
==========================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` from an empty build
folder, 2026-12-24 from 05:45 UTC, one command from the sources to the
views and the project's checks. It started on commit 31660f7 (run 46's
fixes: the SRAM clock buffers' names and the ECO's buffer rules). At 06:12,
while global route ran, its checkout moved to commit a2cf667, which changes
only ``flow/eco.tcl`` (the cut of the rows beside the SRAMs' sides, from run
46's DRC finding) and documents. The ECO and every stage after it ran on
a2cf667; the stages before it read no file that differs between the two
commits, and each stage's stamp is a hash of its files' content. A
``make signoff`` from an empty folder on a2cf667 without that move has not
run.

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start                                    05:45       0
Synthesis and floorplan                  05:47       2
Placement with its repair                05:59       12
Clock tree and its repair                06:04       5
Global route with its repair             06:22       18
Detailed route with antenna repair       06:58       36
ECO, first round                         07:22       24
ECO, second round                        07:44       22
ECO, third round                         08:04       20
Finishing and the final timing           08:09       5
Sign-off command                         08:44       35
Views, register-file ports, views check  08:45       1
=======================================  ==========  =========

A sign-off run by hand on run 46's final database ran beside the first 40
minutes, so placement and global route took longer than in run 46.

ECO
===

=====  =====================  ================================================  ==========
Round  Input on sign-off's    Repair                                            Nets
       extraction                                                               routed
=====  =====================  ================================================  ==========
1      setup -0.019 ns,       128 row segments beside SRAM sides cut (39        350 of 530
       hold -0.027 ns         cells), 35 clock buffer twins, 8 trunk registers
                              and 21 leaf-net buffers for clock slew, 2 SRAM
                              inputs buffered, 29 fan-out buffers sized to
                              sg13g2_buf_4, 7 hold buffers
2      setup +0.197 ns,       3 leaf-net buffers, 4 buffers on 2 wide nets,     60 of 115
       hold -0.062 ns         5 fan-out buffers sized up, 11 hold buffers
3      setup +0.182 ns,       3 fan-out buffers sized up, 4 hold buffers        10 of 16
       hold +0.024 ns
=====  =====================  ================================================  ==========

The flow's final timing at each corner's RC read setup +0.195 ns and hold
+0.039 ns, as sign-off did. No net was left without parasitics
(no STA-1650).

Result
======

The command ended::

    SIGNOFF PASS weevil_csre: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

``signoff/pending`` was empty. Run 42 (release 1.2) beside it:

==============================  ==========  ==========
Item                            Run 42      Run 48
==============================  ==========  ==========
setup, func, slow               +0.108 ns   +0.195 ns
hold, fast                      +0.020 ns   +0.039 ns
hold, typ                       +0.080 ns   +0.098 ns
recovery, func, slow            +0.516 ns   +0.435 ns
removal, func, fast             +0.309 ns   +0.333 ns
capture mode, setup / hold      not timed   +12.413 ns slow / +0.039 ns fast
clock slew at typical           87.9 ps     100.5 ps (limit 150)
port-register skew, slow        0.132 ns    0.442 ns (limit 0.5)
DRC, 862 rules                  0           0 (1,736 s)
IR drop                         0.094%      0.053%
power, four-path workload       58.28 mW    22.888 mW
clock network power             30.60 mW    9.719 mW
placed cells                    68,220      65,514
utilization                     65.6%       62.8% (with the SRAMs)
wire length                     4.40e6 um   4.44e6 um
==============================  ==========  ==========

Goals passed: path cycles 8,541 at two lanes, four paths, the timestamp at
8 cycles with no spread, die 2,632,266 um2, power 22.888 mW against the goal
of at most 35 mW. The mutants check passed its bars with two survivors
(a lane gate's clock inverted at a channel-table gate, and
``collecting_q`` stuck at 1 in the correlator's unit enable). Density was
not checked.

The project's checks:

=============  ======  ====================================================
Check          Result  Note
=============  ======  ====================================================
scan shift     pass    8 chains: 7 of 1,135 flops on ``clk_core``, 459 on
                       ``clk_fabric``, a 1,263-bit pattern each
four-state     pass    no unknown control output after reset
floorplan      pass    68 items; timestamp spans 118, 69, 835 and 143 um
copies         pass    every register copy and reset branch within loads
gate check     pass    12 bench runs, every common register of release
                       1.2's RTL equal after every edge
views check    pass    9 sessions (three modes), every figure within 2%
=============  ======  ====================================================

Register-file ports (``make rf-ports``, sign-off's slow extraction): load
+2.005, read ports 0 to 3 +0.395, +0.775, +1.145 and +0.668, store +0.410
and bypass +3.580 ns. ``make clock-offset``: ``clk_fabric`` may arrive
0.054 ns early to 0.858 ns late (both limits fast-corner hold; run 42:
0.071 and 0.828). The floorplan check lists the farthest output registers
``axi_rdata`` 330.9 um, ``bist_dout`` 805.2 um and ``scan_out`` 1,348.2 um
from their pins.

Power and clock tree
====================

``make power-table`` on sign-off's ``power/instances.tsv`` and the final
tree with sign-off's extraction (``runs/power_48.txt``, generated by that
command), against run 43, release 1.2's design rebuilt:

==============================  ===========  ===========
Part                            Run 43 (mW)  Run 48 (mW)
==============================  ===========  ===========
clock buffers and inverters     30.398       9.403
flops and latches               24.022       9.550
logic                           2.934        2.903
SRAMs                           0.704        0.703
clock gates                     0.195        0.316
total                           58.263       22.888
==============================  ===========  ===========

=======================================  ====================  ====================
Clock figure (``make tree-report``)      Run 43                Run 48
=======================================  ====================  ====================
tree cells                               2,444 buf_16, 51      2 buf_16, 2,215
                                         buf_8, 320 small      buf_8, 515 buf_4
routed clock wire                        143,048 um            76,053 um
wire a sink                              17.1 um               9.0 um
tree power a sink                        3.65 uW               1.15 uW
sinks behind a gate                      3,680 of 8,380        7,326 of 8,421
``clk_core`` insertion, slow             2.48 to 2.93 ns       2.635 / 3.058 / 4.301 ns
                                                               (min / median / max)
``clk_core`` spread of all sinks, slow   0.456 ns              1.666 ns
``clk_core`` insertion, fast             not read              1.092 / 1.276 / 1.952 ns
worst sink clock slew, typ               87.9 ps (run 42)      101 ps
=======================================  ====================  ====================

The spread of all sinks includes the SRAMs' planned 0.6 ns advance and the
gated branches; sign-off's port-register skew is 0.442 ns at slow. The
plan's aims of under 2.0 ns insertion and 0.35 ns skew are not reached.

Release run
===========

``signoff run signoff/weevil_csre.toml --release -j 10`` on run 48's
database and commit a2cf667 with run 48's record, with its own output
folder, 08:45 to 09:03::

    SIGNOFF PASS weevil_csre: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The record check passed 21 of 21 figures.

Not run or weak
===============

- ``make clock-report`` stopped on run 48: a gated register's clock
  (``u_corr_bank/gen_bank[3].bank_q[0]``) arrives 3.93 ns after the edge at
  the slow corner, after half the period, which the report takes as an
  error. The tree report above stands in; the integration notes' clock
  table stays run 42's.
- The checkout move described under Run.
