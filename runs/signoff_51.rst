.. ============================================================================
.. signoff_51.rst : run 51, sign-off of release 1.4
.. ============================================================================

==========================================
Run 51: Sign-off of Release 1.4
==========================================

Run
===

``make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12`` on commit bc9d33b,
2026-12-25 from 02:31 UTC, in a build folder copied from run 50's
(``runs/signoff_50.rst``). Every stage of ``make`` is stamped with a hash
of its inputs' content, tool versions and the stamp of the stage before.
The stamps of synthesis, floorplan, placement, clock tree, global route and
detailed route matched on bc9d33b, so those six stages are run 50's, made
from an empty folder at 12 threads on files equal to bc9d33b's. bc9d33b
changes ``flow/eco.tcl``, an input of the ECO stage, so the ECO ran again
from the routed database in all three rounds, and finishing, the whole
sign-off command, the views and the project's checks followed. A run of
bc9d33b from an empty folder in one piece has not been made.

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start (stages to detailed route kept)    02:31       0
ECO, first round                         03:21       50
ECO, second round                        04:30       69
ECO, third round                         04:35       5
Finishing                                04:45       10
Sign-off command                         05:55       70
Views and project checks                 05:59       4
=======================================  ==========  =========

The sign-off command's DRC took 3,601 s. A signoff run of LVS, IR, rtl,
DRC and mutants on run 50's final database with 3 jobs ran beside the
first two ECO rounds, and CI ran beside the third.

ECO
===

=====  =====================  ================================================  ==========
Round  Input on sign-off's    Repair                                            Nets
       extraction                                                               routed
=====  =====================  ================================================  ==========
1      setup -0.152 ns,       as run 50's first round (128 row segments cut,    395 of 641
       hold -0.015 ns         20 buffers, 31 clock buffer twins, 11 trunk and
                              33 leaf-net clock buffers, 2 SRAM inputs, 53
                              fan-out buffers sized up), and 5 clock buffers
                              of late port registers sized up
2      setup +0.135 ns,       6 buffers for slew and capacitance, 1 clock       67 of 125
       hold -0.008 ns         buffer of a late port register and 9 fan-out
                              buffers sized up, 40 hold buffers
3      setup +0.290 ns,       none: the input was written unchanged             0
       hold +0.044 ns
=====  =====================  ================================================  ==========

The port-register rule (specification section 11.4) sized up, in the
first round, ``clkbuf_leaf_151`` (``sg13g2_buf_4`` to ``_16`` in two
steps) and its parent ``clkbuf_5_21__f`` (``sg13g2_buf_8`` to ``_16``),
which clock the result stream's pointer, count and last-line registers,
``clkbuf_leaf_152`` (``res_valid``, ``ts_strobe``) and ``clkbuf_leaf_134``
(``u_bist/wen_q``) to ``sg13g2_buf_8``; in the second round the buffer of
``u_bist/ren_q``. The ECO's figures for the latest port register before the
rule were +0.474 ns over ``clk_core``'s mean in the first round and +0.406
ns in the second. The third round ended by ``exit 0`` with its input
written unchanged, and ``make eco`` wrote no ``eco.failed``.

Result
======

The sign-off command ended **SIGNOFF PASS**, 29 checks passed, not
applicable: frozen, rebuilt, levels, faults and record (figures written to
``runs/signoff.csv``). The project's checks after it passed: the scan
shift of all eight chains on the final netlist, the four-state reset
check, the floorplan and outline check (68 of 68), the register copies
check, ``make rf-ports`` and ``make views-check`` (9 sessions).

============================================  ============  ============
Item                                          Run 48        Run 51
============================================  ============  ============
setup, func, slow                             +0.195 ns     +0.290 ns
hold, func, fast                              +0.039 ns     +0.044 ns
hold, func, typ                               +0.098 ns     +0.079 ns
recovery, func, slow                          +0.435 ns     +0.341 ns
removal, func, fast                           +0.333 ns     +0.322 ns
capture, setup and recovery, slow             +12.413 ns    +12.334 ns
capture, hold, fast                           +0.039 ns     +0.044 ns
``clk_core`` port-register skew, slow         0.442 ns      0.361 ns
worst clock slew at typical                   100.5 ps      88.4 ps
power, four-path workload                     22.888 mW     22.821 mW
static IR drop                                0.053%        0.068%
DRC items                                     0             0
placed cells                                  65,514        65,648
utilization with the SRAMs                    62.8%         63.0%
============================================  ============  ============

The release run, ``signoff run signoff/weevil_csre.toml --release -j 10``
on run 51's database from 06:00 to 06:54 (DRC 1,506 s), ended **SIGNOFF
PASS** with 30 checks passed, record 21 of 21 against ``runs/signoff.csv``.

``make clock-offset`` on the final database with the views' SPEFs:
``clk_fabric`` may arrive from 0.080 ns early (hold into the sequencer's
configuration copy at the fast corner) to 0.977 ns late (hold of the
bridge's response into the read latch at the fast corner) against
``clk_core``; run 48: 0.054 and 0.858 ns.

Port-register skew by corner (``clk_core``, limit 0.5 ns): 0.361 ns at
slow (latest ``u_bist/wen_q``), 0.198 ns at typical and 0.126 ns at fast
(latest ``u_result_stream/read_pointer_q``); ``clk_fabric`` at most
0.040 ns. Run 50 read 0.5036 ns at slow on ``read_pointer_q``, which now
reads 3.227 ns against a mean of 2.885 ns (run 50: 3.389 ns).

Mutants: 29 of 30 caught in the whole draw and 18 of 20 in the control
draw (bars 85% and 70%). The survivors are a lane gate's clock inverted at a
channel-table gate, ``collecting_q`` stuck at 1 in the correlator's unit
enable, and ``csr_latch_valid`` stuck at 1, which the reset bench's
``read_latch`` case kills and the mutants check, which runs only the main
bench, does not.

Register-file ports (``make rf-ports``, slow corner, sign-off's
extraction): read port 0 +0.915 ns, read port 1 +1.001, read port 2
+1.382, read port 3 +0.897, store +0.916, load +2.090, bypass +3.562.

Power by part and clock figures (``make power-table`` and ``make
tree-report`` on the final database with sign-off's extraction,
``runs/power_51.txt``): clock buffers 9.37 mW (2,739 cells), flops 9.55,
logic 2.88, SRAMs 0.70, gates 0.32, total 22.821 mW; clock wire 78,500 um,
9.3 um a sink; 7,325 of 8,422 sinks behind 178 gates; ``clk_core``
insertion at slow 2.478 / 3.006 / 3.630 ns (least / median / most).

The outline check's notes: the AXI, BIST and scan outputs' registers stand
up to 361.5 um (``axi_rdata``), 709.8 um (``bist_dout``) and 1,367.6 um
(``scan_out``) from their pins; timestamp stage spans 117, 157, 744 and
114 um.
