.. ============================================================================
.. views_16.rst : hand-off views, utilization and clocks of run 16
.. ============================================================================

==============================================
Run 16: Hand-off Views, Utilization and Clocks
==============================================

1. Run
======

The scripts of commit f753685 ran on run 16's final database in a build
folder of their own, with finishing taken as done: ``make views``,
``make views-check`` and ``make views-check-selftest`` against run 16's
sign-off report, ``make liberty-report``, ``make utilization`` and
``make clock-report``. They ran at two threads on a shared machine.
``make views`` took 19 minutes, 10 of them in the sign-off command's
extraction. The view check took 2 minutes, and the Liberty and clock
reports 2.5 and 1.5 minutes.

2. Hand-off SDC
===============

Each mode's SDC is the project's, read on the final database with the
three corners' SPEFs and written back by ``write_sdc``. Its port budgets
count from one register clock pin, named as ``-reference_pin``, which is
the one nearest the mean clock arrival at all three corners. On run 16
these are ``u_proc/g_lane[1].u_lane/acc_q[0][11]`` for ``clk_core`` and
``u_csr_bank/cfg_shift_q[10]`` for ``clk_fabric``. The sign-off command
picks the nearest register at each corner on its own, so it named a
different pair at each corner.

The following table gives the worst setup and hold slack of run 16 that a
fresh OpenSTA session finds on the hand-off views alone, one mode and
corner a session, against the sign-off report of run 16. No object of the
SDCs or the SPEFs went unmatched, and every figure is within 2%.

=====  =======  =====  ===========  ===========
Mode   Corner   Check  Views (ns)   Sign-off
=====  =======  =====  ===========  ===========
func   slow     setup  -0.9669      -0.9669
func   slow     hold   0.0673       0.0673
func   typical  setup  1.7531       1.7521
func   typical  hold   -0.0406      -0.0406
func   fast     setup  2.2799       2.2778
func   fast     hold   -0.1085      -0.1085
shift  slow     setup  11.5221      11.5221
shift  slow     hold   0.0673       0.0673
shift  typical  setup  15.0539      15.0539
shift  typical  hold   -0.0406      -0.0406
shift  fast     setup  17.0652      17.0652
shift  fast     hold   -0.1085      -0.1085
=====  =======  =====  ===========  ===========

The functional setup slack differs by 1 and 2 ps at the typical and fast
corners, where the single reference register of the hand-off SDC arrives
a little off the one that sign-off picks. Recovery at the slow corner
reads -0.1967 ns, as in run 16's sign-off report.

Two faults were found on the way. The netlist ``6_final.v`` leaves out
the 368 antenna diodes that the SPEF and the GDS hold, so 2,049 SPEF
references matched nothing and setup read -0.962 ns. The views' netlist is
now written from the database with the diodes. The views also held the
flow's extraction as their only SPEF, and each Liberty view was written on
it; they now hold sign-off's extraction at each corner.

The self-test damaged three copies of the views. The check failed on each
of them for its own reason: an SDC line naming the port ``iq_missing``
(unmatched object), a core clock 0.3 ns faster (setup -1.2669 against
-0.9669 ns), and a missing slow-corner SPEF (the session stopped).

3. Liberty views
================

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session of its own, on the final database with that corner's hand-off SPEF
and the functional SDC without its input drivers. The clocks are
propagated from a source latency of 0. Each input gets a scalar setup and
hold constraint to its clock pin, each output a clock-to-output table
over the whole capacitance of its net, and each output pin the capacitance
of its net inside the block (0.135 pF at ``res_valid`` at the slow
corner). A timer at the top therefore reads the table at that capacitance
plus its own load.

The following table gives the views' figures of run 16 against full
timing of the hand-off netlist and SPEF with the functional SDC's
derates, as Liberty / full in ns. Setup and hold are the worst over every
register that the port reaches and over both data edges, counted from the
clock edge at the block's clock pin. Outputs give the arrival after that
edge at the SDC's load.

=============  =================  =========  ===============  ===============  ===============
Interface      Port               Figure     Slow             Typical          Fast
=============  =================  =========  ===============  ===============  ===============
IQ west        ``iq_i[0]``        setup      -1.071 / -0.932  -0.714 / -0.625  -0.533 / -0.471
IQ west        ``iq_i[0]``        hold       1.202 / 1.339    0.793 / 0.881    0.570 / 0.631
IQ west        ``iq_q[11]``       setup      -1.058 / -0.919  -0.707 / -0.618  -0.529 / -0.467
IQ west        ``iq_q[11]``       hold       1.189 / 1.327    0.786 / 0.874    0.566 / 0.627
IQ west        ``iq_valid``       setup      -1.131 / -0.957  -0.866 / -0.752  -0.697 / -0.616
IQ west        ``iq_valid``       hold       1.257 / 1.430    0.939 / 1.052    0.747 / 0.827
IQ west        ``iq_sync``        setup      -1.402 / -1.289  -0.950 / -0.877  -0.698 / -0.647
IQ west        ``iq_sync``        hold       1.539 / 1.652    1.023 / 1.095    0.747 / 0.798
results east   ``res_ready``      setup      -0.158 / -0.043  -0.193 / -0.120  -0.201 / -0.151
results east   ``res_ready``      hold       1.360 / 1.496    0.928 / 1.015    0.698 / 0.758
results east   ``res_data[0]``    out, max   3.949 / 4.152    2.470 / 2.598    1.620 / 1.706
results east   ``res_data[0]``    out, min   3.746 / 3.563    2.318 / 2.206    1.549 / 1.475
results east   ``res_data[63]``   out, max   3.155 / 3.318    2.012 / 2.117    1.352 / 1.424
results east   ``res_data[63]``   out, min   3.068 / 2.918    1.945 / 1.851    1.322 / 1.259
results east   ``res_valid``      out, max   3.570 / 3.751    2.230 / 2.343    1.488 / 1.564
results east   ``res_valid``      out, min   3.431 / 3.261    2.126 / 2.021    1.438 / 1.368
results east   ``ts_strobe``      out, max   3.762 / 3.955    2.342 / 2.464    1.548 / 1.628
results east   ``ts_strobe``      out, min   3.586 / 3.410    2.206 / 2.099    1.485 / 1.413
AXI north      ``axi_awaddr[2]``  setup      0.151 / 0.230    0.064 / 0.114    0.008 / 0.043
AXI north      ``axi_awaddr[2]``  hold       -0.021 / 0.056   0.015 / 0.065    0.029 / 0.064
AXI north      ``axi_wdata[31]``  setup      -0.253 / -0.199  -0.209 / -0.175  -0.176 / -0.151
AXI north      ``axi_wdata[31]``  hold       0.372 / 0.426    0.272 / 0.306    0.218 / 0.242
AXI north      ``axi_rready``     setup      -0.197 / -0.137  -0.152 / -0.113  -0.138 / -0.111
AXI north      ``axi_rready``     hold       0.307 / 0.367    0.224 / 0.262    0.176 / 0.203
AXI north      ``axi_rdata[0]``   out, max   2.129 / 2.240    1.321 / 1.391    0.863 / 0.910
AXI north      ``axi_rdata[0]``   out, min   2.017 / 1.919    1.237 / 1.178    0.823 / 0.785
AXI north      ``axi_rvalid``     out, max   1.523 / 1.600    0.974 / 1.023    0.668 / 0.702
AXI north      ``axi_rvalid``     out, min   1.500 / 1.425    0.958 / 0.911    0.660 / 0.627
AXI north      ``axi_bvalid``     out, max   1.523 / 1.599    0.975 / 1.024    0.669 / 0.702
AXI north      ``axi_bvalid``     out, min   1.499 / 1.424    0.958 / 0.911    0.660 / 0.627
BIST south     ``bist_addr[0]``   setup      -1.165 / -1.020  -0.798 / -0.705  -0.611 / -0.545
BIST south     ``bist_addr[0]``   hold       1.291 / 1.434    0.876 / 0.969    0.647 / 0.713
BIST south     ``bist_din[63]``   setup      -1.432 / -1.311  -0.972 / -0.895  -0.717 / -0.664
BIST south     ``bist_din[63]``   hold       1.565 / 1.685    1.043 / 1.120    0.762 / 0.815
BIST south     ``bist_dout[0]``   out, max   2.823 / 2.966    1.797 / 1.888    1.237 / 1.300
BIST south     ``bist_dout[0]``   out, min   2.786 / 2.648    1.770 / 1.683    1.225 / 1.165
BIST south     ``bist_dout[63]``  out, max   3.715 / 3.905    2.317 / 2.437    1.537 / 1.617
BIST south     ``bist_dout[63]``  out, min   3.558 / 3.383    2.200 / 2.092    1.481 / 1.409
=============  =================  =========  ===============  ===============  ===============

Full timing without the SDC's 5% derates gives the views' figures within
5 ps at every one of these ports and corners, so ``write_timing_model``
leaves the derates out. Input setup and hold constraints are therefore
optimistic by 53 to 174 ps at the slow corner and 24 to 80 ps at the fast
one. Clock-to-output reads up to 203 ps early for setup and up to 184 ps
late for hold. A top that derates the views' arcs by 5%, late and early,
as this block's SDC does, gets the outputs within 6 ps, since the derates
scale the whole path. Derates on delays do not reach the input checks,
which are constraints.

4. Utilization
==============

The following table gives the core utilization of run 16's final
database. Fillers count for nothing.

==========================================  ========================
Item                                        Run 16
==========================================  ========================
core                                        1,995.84 x 1,247.40 um
core area                                   2,489,611 um2
standard cells, 67,547                      1,146,797 um2
SRAMs, 6                                    470,730 um2
cells over the core less the SRAMs          56.8%
cells and SRAMs over the core               65.0%
==========================================  ========================

The README and the run list give utilization with the SRAMs, cells and
SRAMs over the core, as the floorplan script and the sign-off command
count it (64.97% in run 16's sign-off report).

5. Clocks
=========

The following tables give each clock's late arrival at its registers in
run 16, from the clock port at source latency 0 to each register's clock
pin, on the hand-off SPEFs. The port registers of an interface are those
that its inputs reach and those that reach its outputs, through logic
only. Skew is the latest arrival less the earliest.

At the slow corner:

=============================  =====  =====  ======  =====  =====
Clock and registers            Count  Min    Median  Max    Skew
=============================  =====  =====  ======  =====  =====
``clk_core``, all              7,813  2.281  2.501   2.931  0.650
``clk_core``, IQ west          43     2.340  2.471   2.931  0.591
``clk_core``, results east     73     2.407  2.418   2.557  0.149
``clk_core``, BIST south       149    2.468  2.491   2.784  0.316
``clk_fabric``, all            458    0.942  1.092   1.116  0.174
``clk_fabric``, AXI north      108    0.960  1.090   1.113  0.153
=============================  =====  =====  ======  =====  =====

At the fast corner:

=============================  =====  =====  ======  =====  =====
Clock and registers            Count  Min    Median  Max    Skew
=============================  =====  =====  ======  =====  =====
``clk_core``, all              7,813  1.013  1.101   1.367  0.354
``clk_core``, IQ west          43     1.017  1.078   1.367  0.350
``clk_core``, results east     73     1.067  1.076   1.129  0.063
``clk_core``, BIST south       149    1.073  1.083   1.272  0.199
``clk_fabric``, all            458    0.406  0.474   0.486  0.079
``clk_fabric``, AXI north      108    0.416  0.475   0.485  0.069
=============================  =====  =====  ======  =====  =====

The latest ``clk_core`` register of the whole block is an IQ port
register, ``u_iq_input/sample_q[31]``, 0.43 ns after the median at the
slow corner. Sign-off's skew figure of run 16, 0.619 ns, is the same
spread on arrivals midway between early and late (0.650 / 1.05).
