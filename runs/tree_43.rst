.. ============================================================================
.. tree_43.rst : clock tree trials on run 43's placed database
.. ============================================================================

=========================================
Run 43: Clock Tree Trials
=========================================

Cause
=====

Run 43 rebuilt release 1.2 (commit a349f6b) from an empty build folder. Its
tree, built with the flow's default clustering (eight sinks, 60 um, a buffer
every 100 um) and no buffer list, used the library's largest buffer
everywhere: 2,444 ``sg13g2_buf_16`` among 2,511 tree buffers, up to 21 cells
deep from the clock port, with 100 delay buffers for balance and 240 dummy
loads. ``make tree-report`` on its tree stage gave the clock group 34.9 mW
(fitted-RC estimate, OpenSTA's default activity), against 30.4 mW of clock
buffers in sign-off's power of release 1.2.

Each trial below ran the tree stage and global route from run 43's placed
database (``3_place.odb``) with ``NUM_CORES=4``, and was measured with
``make tree-report`` on its tree stage. Delay and skew are the late
arrivals at the ``clk_core`` registers (SRAMs aside), power is the clock
group of ``report_power``. These are estimates on the placement's Steiner
wires, not sign-off figures.

Trials
======

The trials in the following table changed one idea at a time.

=====  ==========================================  ==========  ==============  =====  =====  =======  ========
Trial  Change                                      Tree cells  Slow delay      Skew   Skew   Clock    SRAM pin
                                                   buf_16/8/4  min/median/max  slow   fast   mW       slew, typ
=====  ==========================================  ==========  ==============  =====  =====  =======  ========
0      release 1.2 (run 43's own tree)             2444/51/0   2.48/2.71/2.93  0.456  0.197  34.9     n/a
1      leaves buf_4, tree buf_8, root buf_16       846/831/    2.81/3.12/3.47  0.658  0.284  21.3     n/a
                                                   850
2      1 with leaves buf_2, no dummy loads         833/780/0   2.87/3.31/3.60  0.725  0.329  19.1     n/a
3      buffers every 200 um, buf_8 list            1086/332/   2.45/2.79/2.99  0.538  0.270  20.7     0.127
                                                   836
4      root buf_8 too                              0/1421/836  2.39/2.81/3.13  0.738  0.320  16.8     0.144
5      4 with gates at their registers' centre     0/1418/836  2.45/2.81/3.08  0.638  0.303  16.8     0.157
6      5 with a buf_16 at each clock pin and two   2/1261/     2.52/3.02/3.35  0.829  0.334  16.3     0.220
       clustering levels                           1048
7      6 without the clustering levels             2/1432/836  2.52/3.02/3.35  0.832  0.335  17.0     0.220
8      7 without insertion-delay balancing         2/1282/831  1.97/2.23/3.51  1.544  0.618  15.0     0.102
9      7 with SRAMs off the tree, macro clusters   2/1401/824  2.39/2.77/2.98  0.588  0.234  16.7     0.248
       of eight within 100 um
10     8 with gate pins moved up to taps           2/1282/830  2.06/2.43/2.94  0.883  0.413  15.1     0.424
11     9 as committed, clock wires on Metal3-5     2/1405/824  2.44/2.80/3.00  0.563  0.224  16.7     0.248
12     11 with each SRAM tap's buffer buf_16       8/1399/824  2.44/2.76/3.00  0.563  0.226  16.8     0.211
=====  ==========================================  ==========  ==============  =====  =====  =======  ========

Every trial routed globally with no overflow, at 5.64e6 to 5.68e6 um of wire.

What each idea gained
=====================

Sizing the buffers from their loads halved the tree's power (trials 1 to 4).
The tree builder picks the largest buffer of its list for its wire segments,
so the list holds only ``sg13g2_buf_4`` and ``sg13g2_buf_8``. Leaves of
``sg13g2_buf_2`` saved another 2 mW but lengthened the tree.

The delay and skew come from the builder's balance, not from the buffers.
The builder puts the clock gates and SRAMs on a tree of their own and delays
the register tree to match it. In trial 6 the median register waited behind
eight delay buffers (0.9 ns) at the root of the register tree. Without that
balance (trial 8) the free registers arrived by 2.2 ns, but each gated
subtree then came 1.1 ns late, and moving the gates' clock pins up the tree
(trial 10) loaded the upper nets and spread the free registers instead.
Taking the SRAMs off the tree and grouping the gates within 100 um (trial 9)
brought the skew back under trial 5's and is the plan that was kept.

A root buffer at each clock pin removed an unbuffered 830 um wire from the
pin to the middle of the die, and moving the gates to the centre of their
registers shortened their subtrees. Neither changed the figures by more
than the noise of the builder's clustering. Clock wires on Metal3 to Metal5
left every layer's global-route demand within 0.3%.

Open
====

- The plan's aims of an insertion delay under 2.0 ns and a skew under
  0.35 ns at the slow corner were not reached: 2.80 ns and 0.563 ns in
  trial 11 (fast: 0.224 ns).
- An SRAM's clock pin at its tap read 211 to 248 ps at the typical corner,
  over the 150 ps limit, on this estimate. A buffer beside each SRAM pin now
  takes the tap's wire (``flow/post_cts.tcl``). In run 45 the SRAM pins
  were no longer the worst clock pins and led the registers by 0.50 to
  0.63 ns (``runs/gating_44.rst``); sign-off has not judged them.
- Sign-off's power of this tree was not measured on this placement.
