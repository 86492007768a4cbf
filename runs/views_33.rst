.. ============================================================================
.. views_33.rst : hand-off views, register-file ports and clocks of run 33
.. ============================================================================

====================================================
Run 33: Hand-off Views, Register-file Ports, Clocks
====================================================

Run
===

On run 33's final database, with the committed flow and sign-off's
extraction of run 33 (``build/signoff/weevil_csre``): ``make views
VIEWS_SPEF_FROM=build/signoff/weevil_csre``, ``make rf-ports`` on the
slow-corner SPEF, ``make views-check`` against run 33's sign-off report,
``make clock-report``, ``make liberty-report``, ``make utilization`` and
``make pin-report``, at three threads beside run 35. Each passed.

Hand-off SDC and views check
============================

The SDC of each mode is written from the final database with its port
budgets counted from one register clock pin each, ``-reference_pin``:
``u_proc/u_sequencer/lane_line_q[263]`` for ``clk_core`` and
``u_bridge/req_q[7]`` for ``clk_fabric``. A fresh OpenSTA session for each
mode and corner reads only the hand-off netlist, SDC, SPEF and the kit's
Liberty; no object went unmatched, and every worst slack lies within 2% of
sign-off's.

=====  =======  =====  ===========  ===========
Mode   Corner   Check  Views (ns)   Sign-off
=====  =======  =====  ===========  ===========
func   slow     setup  0.1178       0.1178
func   slow     hold   0.1789       0.1789
func   typ      setup  1.7933       1.7903
func   typ      hold   0.1039       0.1039
func   fast     setup  2.2863       2.2866
func   fast     hold   0.0469       0.0467
shift  slow     setup  11.8193      11.8193
shift  slow     hold   0.1789       0.1789
shift  typ      setup  15.1937      15.1937
shift  typ      hold   0.1039       0.1039
shift  fast     setup  17.0876      17.0876
shift  fast     hold   0.0469       0.0467
=====  =======  =====  ===========  ===========

The LEF, the GDS and the database share the die of 2,036.16 x 1,292.76 um
that sign-off measures (``die_width_um``, ``die_height_um``).

Liberty views
=============

``make liberty-report`` compares the Liberty views with full timing of the
netlist and SPEF at a few ports of each interface. As in run 16, the views
equal full timing without the SDC's 5% derates, which
``write_timing_model`` does not carry. At the slow corner the Liberty input
setup constraints read 0.04 to 0.14 ns below full timing with the derates
(IQ ``iq_i[0]`` -0.142 ns, BIST ``bist_din[63]`` -0.117 ns, AXI
``axi_wdata[31]`` -0.041 ns), and the output delays 0.07 to 0.18 ns below
(``bist_dout[63]`` -0.183 ns, ``res_valid`` -0.169 ns). At the fast corner
the differences are below 0.08 ns.

Register-file ports
===================

``make rf-ports`` with sign-off's slow-corner parasitics:

===============================  ====  ==========  ==========
Port                             Bits  Run 16      Run 33
===============================  ====  ==========  ==========
read port 0, lane 0 ``rd_a_q``   32    -0.967 ns   +1.562 ns
read port 1, lane 0 ``rd_b_q``   32    -0.523 ns   +0.435 ns
read port 2, lane 1 ``rd_a_q``   32    -0.644 ns   +0.730 ns
read port 3, lane 1 ``rd_b_q``   32    -0.752 ns   +0.648 ns
store port ``store_q``           64    -0.535 ns   +0.118 ns
load port ``load_q``             32    +0.697 ns   +1.726 ns
bypass, ``wb_q`` to ``rd_*_q``   128   +1.865 ns   +3.493 ns
===============================  ====  ==========  ==========

The store port holds the block's worst setup path, from
``u_sequencer/store_pick[14]`` to ``u_regfile/store_q[21]``.

Utilization and clocks
======================

``make utilization``: 67,940 standard cells of 1,157,057 um2 and six SRAMs
of 470,730 um2 in a core of 2,489,611 um2, which is 57.3% of the core less
the SRAMs and 65.4% with them (run 16: 56.8% and 65.0%).

``make clock-report``, functional mode, sign-off's extraction: ``clk_core``
reaches its 7,906 registers from 2.243 to 2.956 ns at the slow corner (skew
0.714 ns) and from 0.979 to 1.416 ns at the fast corner (0.437 ns);
``clk_fabric`` its 459 registers from 0.808 to 0.973 ns (0.165 ns) and 0.344
to 0.423 ns (0.080 ns). The port registers by interface are in the
integration notes, section 4.2. The latest ``clk_core`` register is
``u_tone_unit/write_data_q[1]``.
