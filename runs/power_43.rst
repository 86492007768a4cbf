.. ============================================================================
.. power_43.rst : run 43, where release 1.2's power goes
.. ============================================================================

=============================================
Run 43: Where the Power of Release 1.2 Goes
=============================================

Run
===

Run 43 is ``make signoff SIGNOFF_JOBS=12 NUM_CORES=12`` of commit a349f6b
(release 1.2's design and flow) from an empty build folder, stopped once
its final database was written, since release 1.2's configuration has no
capture mode for the new limits (``runs/capture_43.rst`` times that
database with the configuration of release 1.3). Its routed
database ahead of the ECO (``5_3_routed.odb``) was judged by
``signoff run --only power,timing,crossings``, whose power check ran the
four-path workload on the final netlist at the slow corner: 58.263 mW
(run 42, after its ECO: 58.28 mW). ``make power-table`` split that figure by
the sign-off command's ``power/instances.tsv`` and the clock tree table of
``make tree-report`` on the same database. ``make activity-report`` gave the
share of cycles in which each register group takes a new value, on the RTL
of release 1.2.

By part
=======

The parts are given in the following table (power table, run 43).

::

   part                              cells internal   switch    total  (mW)
   PART clock buffers and inverters     2820   20.116   10.263   30.398
   PART flops and latches             8374   23.522    0.473   24.022
   PART logic                        56393    0.862    2.040    2.934
   PART SRAMs                            6    0.687    0.010    0.704
   PART clock gates                    110    0.188    0.007    0.195

The tree has 2,444 ``sg13g2_buf_16`` (29.96 mW of the 30.40), 51
``sg13g2_buf_8`` and 320 small inverters, most of them dummy loads. The
clock nets hold 143,048 um of routed wire, 17.1 um a sink. A clock sink
costs 3.65 uW of tree and 6.60 uW with its own flop.

By tree level
=============

Levels count cells from the clock port. Two levels near the leaves draw two
thirds of the tree's power (a cell's power holds its output net's
switching).

::

   LEVEL   14      394    1.234
   LEVEL   15      349    1.953
   LEVEL   16      312    2.275
   LEVEL   17      376    5.387
   LEVEL   18      727   13.866
   LEVEL   19      289    0.818

The ``clk_core`` registers sit 2.48 to 2.93 ns from the clock port at the
slow corner by the flow's estimate, 21 cells deep at most.

By gate and unit
================

Of the 8,380 clock sinks, 4,241 hang on ``clk_core`` and 459 on
``clk_fabric`` with no gate between. Their flops draw 20.99 and 1.12 mW. The
110 gates hold 3,680 sinks, whose flops draw 2.6 mW in all, since their
gates are open in 0 to 19% of the cycles. The free flops of each unit, the
power of their flops, and the share of cycles in which the unit's free
registers take a new value are given below (the share is a lower bound of
the enable's duty, activity report of a349f6b).

===================  ==========  =========  ===========
Unit                 Free flops  Flops mW   New value
===================  ==========  =========  ===========
sequencer            950         4.72       12.5%
drift unit           621         3.00       4.7%
correlator bank      486         2.17       1.8%
load/store           289         1.36       6.9%
attack detector      287         1.25       2.7%
result streamer      201         0.97       1.4%
tone unit            215         0.97       1.0%
register file        177         0.92       16.3%
BIST access          166         0.80       0.2%
SRAM capture (6)     326         2.18       0.4 to 10.3%
bridge               160         0.63       2.3%
CSR bank             243         0.60       0.1%
AXI slave            163         0.39       2.8%
lanes (2)            246         1.33       6.4 and 7.2%
phasor table         83          0.43       5.5%
===================  ==========  =========  ===========

The largest gated groups already cost little: the lanes' M1 gates (300
sinks each) draw 0.48 and 0.45 mW of flops and 0.29 and 0.31 mW of tree.

Choice
======

Three changes follow from the table. The tree is built of the largest
buffer, which alone draws 30 mW: its buffers are sized from their loads
(``runs/tree_43.rst``). The free flops take a new value in 0.1 to 16% of
their cycles and draw 22 mW with their leaves: every group that holds its
value in most cycles is gated (specification section 7.4,
``runs/gating_44.rst``). Logic (2.9 mW) and the SRAMs (0.7 mW) are left as
they are.

Not run
=======

The power of run 43 was read on its routed database ahead of the ECO,
which changes few cells (run 42: 58.28 mW after it).
