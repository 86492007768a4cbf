.. ============================================================================
.. integration.rst : Weevil-CSRE integration notes for the chip
.. ============================================================================

=====================================
Weevil-CSRE Integration Notes
=====================================

1. Block
========

``weevil_csre`` is the Bluetooth LE channel-sounding ranging engine of the
microcontroller, hardened as one flat block on IHP SG13G2 with six SRAMs
(specification section 1). The chip places it as a hard macro.
``make views`` writes its GDS, LEF abstract, netlist, SPEF, constraints and
Liberty timing views at the slow, typical and fast corners. The Liberty
views leave out the drivers of the inputs, which the chip's timing
supplies.

Release 1.7 (commit 24b6637, run 54) is the layout of release 1.6's
RTL made from the sources in one ``make signoff``. Its ports and outline
are those of the earlier releases. Run 54 ended SIGNOFF PASS, with every project
check passed, with setup slack +0.117 ns, hold +0.039 ns, a port-register skew of
``clk_core`` of 0.319 ns at the slow corner and a static
drop of 0.116% (an estimate, from the SRAMs' abstracts), and it
tolerates ``clk_fabric`` from 0.063 ns early to
1.017 ns late against ``clk_core`` (``make clock-offset``). Its
power on the workload of section 8 is 22.478 mW at the slow corner
(``runs/signoff_54.rst``). The scan capture mode (``scan_en`` 0,
``test_mode`` 1, both clocks at 40 ns) is timed and met at every corner.
The reset clears and the AXI slave behave as interface sections 6.1 and
6.2 describe; a bridged access passes to the core in the fabric cycle
after its handshake. The clock arrival at the port registers is not
measured with ``make clock-report`` (it stops on the gated registers), and
the other figures of these notes were not measured again on run 54.

The figures below come from run 42, the layout of release 1.2
at commit cd9bdea: the flow from the sources to GDS, the whole sign-off
command in both modes, the views and the project's checks. Where a
section gives a figure of run 40, the layout of release 1.1, it says so.
Run 42 ended SIGNOFF PASS (section 9).
The outline of run 42 is given in the following table, in um from the die's
south-west corner.

=====================  ==========================
Item                   Run 42
=====================  ==========================
die                    2,036.16 x 1,292.76 um
core                   1,995.84 x 1,247.40 um
core origin            (20.16, 22.68) um
placed cells           68,220
signal layers          Metal1 to Metal5
supply pins            TopMetal1
left to the chip       TopMetal2
=====================  ==========================

The die is the outline frozen in specification section 11.3, and the GDS,
the LEF view and sign-off measure the same 2,036.16 x 1,292.76 um.

2. Pins and keep-outs
=====================

The signal pins lie on the die edge, on Metal2 on the north and south edges
and on Metal3 on the west and east edges. Each pin is 0.20 um wide and
reaches 0.72 um into the die. The pins of an edge stay in the stretch that
``flow/pins.tcl`` keeps clear of the SRAMs.

Each bus takes adjacent pins in bit order, at a pitch of 0.96 um on the
north and south edges and 0.84 um on the west and east edges, so that the
chip can route it to its neighbour without crossing bits. Bit 0 stands at
the west end on the north and south edges and at the south end on the west
edge. The logic of the low bits of the wide buses lies toward those ends,
and the narrow buses follow the same rule. On the east edge bit 0 of
``res_data`` stands at the north end. A neighbour whose facing pins run the
same way meets every bus without a crossing: the IQ front end on the west,
the link layer on the east, the AXI fabric on the north and the scan and
BIST tester on the south. Single pins lie between the buses, near the logic
that they serve.

The tables of this section list the ports of each edge in their order along
it, with the end that holds bit 0 of each bus and the pin centres in um from
the die's south-west corner, from bit 0 to the highest bit. The positions
are those of run 42's final database at commit cd9bdea (``make pin-report``).
The LEF view gives each pin.

The block was timed with an ``sg13g2_buf_4`` driving each input and a load
of 10 fF on each output, 20 fF on the ``res_*``, ``ts_strobe`` and
``axi_*`` outputs.

2.1 North edge
--------------

The north edge (y = 1,292.76 um) carries the AXI4-Lite slave, the clocks
and the resets on Metal2, between the IFFT buffers. Its ports are given in
the following table from west to east.

====================  ===  ========  ========================
Port                  Dir  Bit 0     x (um)
====================  ===  ========  ========================
``axi_wstrb[3:0]``    in   west end  818.40 to 821.28
``axi_arprot[2:0]``   in   west end  834.72 to 836.64
``axi_wdata[31:0]``   in   west end  845.28 to 875.04
``axi_rdata[31:0]``   out  west end  937.44 to 967.20
``axi_irq``           out            1,025.76
``axi_awprot[2:0]``   in   west end  1,026.72 to 1,028.64
``axi_rresp[1:0]``    out  west end  1,096.80 to 1,097.76
``axi_bresp[1:0]``    out  west end  1,112.16 to 1,113.12
``axi_awaddr[15:0]``  in   west end  1,114.08 to 1,128.48
``axi_araddr[15:0]``  in   west end  1,129.44 to 1,143.84
``axi_rready``        in             1,144.80
``axi_bready``        in             1,147.68
``axi_arvalid``       in             1,155.36
``axi_rvalid``        out            1,158.24
``rst_fabric_n``      in             1,161.12
``axi_bvalid``        out            1,163.04
``axi_arready``       out            1,182.24
``axi_wready``        out            1,183.20
``axi_awready``       out            1,184.16
``axi_awvalid``       in             1,185.12
``axi_wvalid``        in             1,186.08
``clk_fabric``        in             1,207.20
``rst_core_n``        in             1,215.84
``clk_core``          in             1,219.68
====================  ===  ========  ========================

The address bits 1 and 0 and the protection inputs are not read by the
block (interface sections 1.4 and 2). The address bits keep their places in
their buses.

2.2 South edge
--------------

The south edge (y = 0) carries the scan and BIST ports on Metal2, west of
``u_cov``. Its ports are given in the following table from west to east.

===================  ===  ========  ================
Port                 Dir  Bit 0     x (um)
===================  ===  ========  ================
``scan_en``          in             93.60
``bist_addr[7:0]``   in   west end  309.60 to 316.32
``bist_din[63:0]``   in   west end  516.96 to 577.44
``bist_sel[2:0]``    in   west end  586.08 to 588.00
``bist_ren``         in             644.64
``bist_wen``         in             645.60
``test_mode``        in             646.56
``bist_dout[63:0]``  out  west end  647.52 to 708.00
``scan_in[7:0]``     in   west end  708.96 to 715.68
``scan_out[7:0]``    out  west end  716.64 to 723.36
``bist_en``          in             724.32
===================  ===  ========  ================

2.3 West edge
-------------

The west edge (x = 0) carries the IQ input on Metal3, between the tone
SRAMs. Its ports are given in the following table from south to north.

================  ===  =========  ================
Port              Dir  Bit 0      y (um)
================  ===  =========  ================
``iq_sync``       in              497.70
``iq_i[11:0]``    in   south end  566.58 to 575.82
``iq_q[11:0]``    in   south end  576.66 to 585.90
``iq_tone``       in              636.30
``iq_valid``      in              637.98
``iq_ant[1:0]``   in   south end  655.62 to 656.46
``iq_step[6:0]``  in   south end  661.50 to 666.54
``iq_chan[6:0]``  in   south end  701.82 to 706.86
================  ===  =========  ================

2.4 East edge
-------------

The east edge (x = 2,036.16 um) carries the result stream and the timestamp
strobe on Metal3, between ``u_mag`` and ``u_ifft_pong``. Its ports are given
in the following table from south to north.

==================  ===  =========  ================
Port                Dir  Bit 0      y (um)
==================  ===  =========  ================
``res_data[63:0]``  out  north end  342.30 to 289.38
``ts_strobe``       out             405.30
``res_last``        out             427.14
``res_valid``       out             432.18
``res_ready``       in              469.14
==================  ===  =========  ================

2.5 Keep-outs
-------------

The LEF abstract obstructs Metal1 to TopMetal1 over the whole die, and the
chip's wiring crosses the block on TopMetal2 only. The block has no shape
on TopMetal2. Its parasitics were extracted with nothing above TopMetal1.
Chip signals routed on TopMetal2 over the block are therefore not in its
timing figures. The power ring lies between the core and the die edge
(section 3.1).

The SRAMs of run 42 stand as given in the following table, in the same
places as in run 40. A soft placement blockage fills the 80 um channel
between ``u_cov`` and ``u_mag`` and concerns only the block's own
placement.

=================  ===========  ============================================
SRAM               Orientation  Box (um)
=================  ===========  ============================================
``u_ifft_ping``    R0           (20.16, 1,149.12) to (804.64, 1,267.90)
``u_ifft_pong``    R0           (1,231.20, 1,149.12) to (2,015.68, 1,267.90)
``u_tone_a``       R0           (20.16, 767.34) to (616.64, 886.12)
``u_tone_b``       MX           (20.16, 245.70) to (616.64, 364.48)
``u_cov``          MX           (734.88, 22.68) to (1,519.36, 141.46)
``u_mag``          MX           (1,599.36, 22.68) to (2,016.00, 141.46)
=================  ===========  ============================================

3. Supplies
===========

3.1 Supply pins
---------------

The block has one supply, VDD and VSS, which also feeds the SRAM arrays.
Its supply pins are its TopMetal1 straps and the west and east sides of its
power ring, all running north-south. Specification section 9 describes the
grid behind them. The pins as built in run 40 are given in the
following table, with x measured from the die's west edge. They were not
re-measured on run 42's database, on which the floorplan check found every
supply pin on TopMetal1 and on its net.

=====  ====================  ===========================  ==================
Net    Pins                  Centre x (um)                y (um)
=====  ====================  ===========================  ==================
VDD    52 straps, 2.2 um     52.66 + 37.8 k, k = 0 to 51  6.18 to 1,286.58
VDD    2 ring sides, 5.0 um  6.16 and 2,030.00            6.18 to 1,286.58
VSS    53 straps, 2.2 um     33.76 + 37.8 k, k = 0 to 52  6.18 to 1,286.58
VSS    2 ring sides, 5.0 um  13.16 and 2,023.00           13.18 to 1,279.58
=====  ====================  ===========================  ==================

3.2 Connection from the chip
----------------------------

The chip joins the block from east-west TopMetal2 straps, with TopVia2 cuts
onto each TopMetal1 pin of the same net that a strap crosses (interface
section 7). The IR figure of section 3.3 assumes a VDD and a VSS
strap in every 100 um of height, at the heights of the following table, and
an ideal supply at each crossing. ``scripts/power_sources.tcl`` derives
these feed points from the final database (``make power-sources``). The IR
analysis of run 42 fed VDD at 702 points and VSS at 660, as in the table.

=====  ===================================  ====  ===========
Net    Strap centre y (um)                  Rows  Feed points
=====  ===================================  ====  ===========
VDD    47.68 + 100 k, k = 0 to 12           13    702
VSS    97.68 + 100 k, k = 0 to 11           12    660
=====  ===================================  ====  ===========

Sparser chip straps raise the block's drop. Straps at other heights with
the same pitch were not analysed.

3.3 Static drop
---------------

The static drops of the levels of a hierarchy add, so the chip's grid may
use only what the block leaves of the limit of 3% per rail (specification
section 9). The chip's share runs from its supply to the crossings of
section 3.2, TopVia2 included. Run 42 measured the block's drop at
the slow corner (1.08 V) with the power of section 8, on the four-path
workload, which leaves the chip the following share. Run 40 had measured
0.102% on VDD and 0.101% on VSS.

=====  ====================  ==============================
Rail   Block, run 42         Left to the chip's grid
=====  ====================  ==============================
VDD    0.094% (1.02 mV)      2.906% (31.4 mV)
VSS    0.072% (0.78 mV)      2.928% (31.6 mV)
=====  ====================  ==============================

The drop inside the SRAMs is not included, because they enter the analysis
as their abstracts, which draw their current at their Metal4 supply pins.
The block's figures are estimates there.

4. Clocks
=========

4.1 Clock ports
---------------

``clk_core`` runs at 144 MHz and ``clk_fabric`` at 72 MHz, divided by two
from the source of ``clk_core`` with their rising edges aligned. The chip
must deliver the clocks at the ports with the waveforms of the following
table, with which the block was timed.

==============  =========  ==============================  ==========
Port            Period     Rising edges at the port        Duty cycle
==============  =========  ==============================  ==========
``clk_core``    6.944 ns   reference                       50%
``clk_fabric``  13.888 ns  aligned with every other        50%
                           rising edge of ``clk_core``
==============  =========  ==============================  ==========

The block times the paths between the two domains as synchronous, with the
edges aligned at the ports and the setup uncertainty of specification
section 10. These paths lie inside the block and are not in its Liberty
views. The chip's timing therefore does not see an offset between the two
ports, which stand 12.48 um apart on the north edge in run 42. The offset
that the block tolerates was measured on run 42's final database with
sign-off's extraction and the constraints of commit cd9bdea
(``make clock-offset``), by moving the source latency of ``clk_fabric``
against ``clk_core`` with one corner loaded at a time. The following table
gives, for each check between the domains and each corner, the worst slack
with the edges aligned, which is also the offset at which that slack reaches
zero. The last column holds the least of the three.

=========  ===============  ========  ========  ========  =========================
Check      Direction        Slow      Typical   Fast      ``clk_fabric`` may arrive
=========  ===============  ========  ========  ========  =========================
setup      core to fabric   0.336 ns  2.831 ns  4.162 ns  up to 0.336 ns early
hold       core to fabric   2.008 ns  1.246 ns  0.828 ns  up to 0.828 ns late
setup      fabric to core   3.690 ns  4.869 ns  5.516 ns  up to 3.690 ns late
hold       fabric to core   0.374 ns  0.190 ns  0.071 ns  up to 0.071 ns early
=========  ===============  ========  ========  ========  =========================

The rising edge of ``clk_fabric`` must therefore reach its port between
0.071 ns before and 0.828 ns after the matching rising edge of ``clk_core``
at its port, beyond the clock uncertainty that the block already holds. Both
limits are hold checks at the fast corner on paths of the bridge
(``u_bridge/req_q`` to ``u_bridge/bus_req``, and ``u_bridge/resp`` to
``u_csr_bank/read_latch_q``). Run 40 had allowed 0.062 ns early and
0.751 ns late. In the shift mode both clocks run at 25 MHz from the tester
with their rising edges aligned (section 6.1).

4.2 Insertion delay and skew
----------------------------

The port budgets of specification section 10 count from the mean arrival of
each clock at the block's port registers, the registers at which paths from
or to the ports start or end. The chip's registers that exchange data with
the block therefore need their clock edge at the port's edge plus that
insertion delay. The following table gives, for each clock and interface in
the functional mode, the number of port registers, the least, median and
largest insertion delay from the clock port to their clock pins, and their
skew, as ``make clock-report`` measured them on run 42's final database
(commit cd9bdea) with sign-off's extraction. The typical corner was not
measured.

==============  =============  =======  =========  =========================  =========
Clock           Registers      Corner   Count      Delay min / median / max   Skew
==============  =============  =======  =========  =========================  =========
``clk_core``    IQ, west       slow     43         2.456 / 2.462 / 2.469 ns   0.013 ns
``clk_core``    results, east  slow     73         2.517 / 2.522 / 2.595 ns   0.078 ns
``clk_core``    BIST, south    slow     149        2.357 / 2.482 / 2.546 ns   0.190 ns
``clk_core``    all            slow     7,915      2.205 / 2.491 / 2.889 ns   0.684 ns
``clk_fabric``  AXI, north     slow     109        0.823 / 0.964 / 0.994 ns   0.171 ns
``clk_fabric``  all            slow     459        0.823 / 0.961 / 0.995 ns   0.173 ns
``clk_core``    IQ, west       fast     43         1.076 / 1.082 / 1.088 ns   0.012 ns
``clk_core``    results, east  fast     73         1.096 / 1.101 / 1.165 ns   0.069 ns
``clk_core``    BIST, south    fast     149        1.038 / 1.091 / 1.122 ns   0.084 ns
``clk_core``    all            fast     7,915      0.969 / 1.093 / 1.389 ns   0.420 ns
``clk_fabric``  AXI, north     fast     109        0.351 / 0.414 / 0.439 ns   0.088 ns
``clk_fabric``  all            fast     459        0.351 / 0.412 / 0.442 ns   0.092 ns
==============  =============  =======  =========  =========================  =========

The latest ``clk_core`` register of the block is a drift-unit register
(``u_drift_unit/y_q``), not a port register. Of the interfaces, the BIST
ports on the south edge and the AXI ports on the north edge carry the widest
spread. The hand-off SDC
names the register nearest each clock's mean arrival as its reference
(``make views``).

5. Resets
=========

Each domain has an asynchronous active-low reset port, which is asserted at
once and released inside the block two edges of its domain's clock after the
port rises (specification section 7.2). The two resets need no order and no
minimum pulse width: a pulse of any width is held inside the block until two
clock edges after the port rises. Both clocks must run while a reset is low
and for four cycles after it rises, because the configuration registers and
the bridge between the domains are cleared from samples of the synchronizers
on the clocks.

Either reset clears the bridge. The AXI slave takes no new access while that
clear lasts and for four fabric cycles after it ends. An access presented
meanwhile waits with its valid held until the slave raises its ready, and
then completes normally (interface section 6.3). The effect of each case is
given in the following table, with the sections of the interface that
describe it.

======================  =========================================  =========
Reset                   Effect                                     Interface
======================  =========================================  =========
``rst_fabric_n`` alone  AXI slave, configuration registers and     6.1
                        bridge cleared. An accepted AXI access
                        gets no response. Processing goes on with
                        its configuration copy.
``rst_core_n`` alone    Processing stopped. Core registers,        6.2
                        results-held flags and bridge cleared. An
                        accepted AXI access ends with SLVERR
                        unless the core answered it first. No
                        ready rises after the fall. The
                        configuration is kept.
both                    All of the above, with the configuration   3.1, 6.1
                        registers at their reset values.           and 6.2
======================  =========================================  =========

The bench holds both resets low for 12 core cycles at its start. Its run
``resets`` holds ``rst_fabric_n`` alone low for 4 fabric cycles and
``rst_core_n`` alone for 24 core cycles, each with AXI transfers in flight.
The reset bench (``tb/reset_tb.sv``, run by the test command) drives pulses
of 1 to 13 ns at many phases of both clocks, resets in the setup window of
an edge during bridge and configuration accesses, and core resets during
back-to-back reads, and cuts bridged writes with core reset pulses that no
core edge sees. In ``test_mode`` the domain resets are taken from the
ports directly.

6. Test
=======

6.1 Scan
--------

All flops are scan flops, in eight chains that the flow stitches by clock
domain and location. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.
The chains of run 42 are given in the following table. The flow records
each chain's flop order in ``scan_chains.txt`` with its placement results.

=======  ==============  ===============
Chain    Clock           Flops, run 42
=======  ==============  ===============
0 to 6   ``clk_core``    1,130 or 1,131
7        ``clk_fabric``  459
=======  ==============  ===============

For shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 25 MHz (40 ns) from the tester. ``scan_en`` opens the clock gates and
selects the flops' scan inputs, and ``test_mode`` takes the domain resets
from the ports (specification section 7.3). The longest chain needs 1,131
shift cycles. The scan ports were timed with a quarter of their clock's
period as input and output delay, which is 10 ns in the shift mode.

Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is not one of the
timed modes. In run 42 a 1,259-bit pattern was shifted through each chain
of the final netlist in simulation without an error. No fault list and no
test patterns exist yet.

6.2 SRAM BIST
-------------

The six SRAMs are tested through the BIST ports on the south edge, on
``clk_core`` in the functional mode (interface sections 1.5 and 4).
``bist_sel`` selects one SRAM by the codes of interface section 4, and BIST
ranks above the functional users of the SRAMs (interface section 5.1). The
protocol runs on the rising edges of ``clk_core`` as follows:

- All BIST inputs are registered at the pins. ``bist_en`` passes two
  registers, and BIST accesses start four rising edges after it is sampled
  high.
- The memory enables stay low for one cycle on each side of a change of the
  SRAMs' ``A_BIST_EN``, and functional requests wait meanwhile. Leaving BIST
  follows the same sequence.
- An access sampled at the pins on rising edge *n* reaches the SRAM on edge
  *n* + 1, and its read data, zero-extended to 64 bits, are on
  ``bist_dout`` after edge *n* + 3.

The BIST ports were timed with 2.8 ns of input and output delay from the
mean arrival of ``clk_core``, the budget of the IQ inputs. The bench run
``bist`` exercises the protocol and passed in run 42, on the RTL and on the
synthesized and final netlists. The SRAMs' insides are
the kit's, and the block's DRC and LVS did not check them.

7. Metal fill and density
=========================

Metal fill and density are left to the chip, over the block's area as well.
The block's GDS holds the standard cells, the cells that fill the rows, the
wiring and the SRAMs, and no metal or active fill shapes. The rows are
filled with decoupling cells ahead of filler cells. Run 42's final database
(commit cd9bdea) holds 51,717 ``sg13g2_decap_8``, 11,294 ``sg13g2_decap_4``,
16,215 ``sg13g2_fill_2`` and 18,357 ``sg13g2_fill_1``. The TopMetal1 straps
cover about 12% of the block's area. What run 42's physical checks judged
is given in the following table.

===================  ==================================================
Check                Run 42
===================  ==================================================
DRC, the kit's deck  862 rules on the GDS, no violation
density rules        not run
SRAM interiors       not checked, the kit's macros as black boxes
antenna              pass
LVS                  pass, 165,809 instances, 68,422 nets and 398 ports
                     compared, SRAMs as black boxes
===================  ==================================================

8. Power
========

Run 42 gave the following power at the slow corner (1.08 V, 125 C) in the
functional mode, on the bench workload (``+test=workload``, four paths,
258.5 us) and with sign-off's slow-corner extraction. Run 40 had read
57.91 mW on the same workload. The activity comes from a
simulation without cell delays, which leaves glitch power out. The SRAMs'
share comes from the kit's Liberty at that corner.

=====================  ==========
Part                   Power (mW)
=====================  ==========
clock network          30.60
sequential cells       24.02
combinational cells    2.96
SRAMs                  0.70
total                  58.28
=====================  ==========

Of the total, 45.38 mW is internal power, 12.81 mW switching power and
0.10 mW leakage. The workload takes 15.06 uJ.

9. What is not signed off
=========================

Run 42 ended SIGNOFF PASS. The sign-off command passed 29 checks and found
nothing to judge in five (frozen, rebuilt, levels, faults and record). Every
timing check passed at every corner in both modes: setup +0.108 ns at the
slow corner, hold +0.020 ns at the fast corner and +0.080 ns at the typical,
recovery +0.516 ns and removal +0.309 ns. The rtl check passed on the final
netlist, and the electrical check found no pin over its limit. The
project's checks of run 42 passed as well: the floorplan check (68 items),
the scan shift of section 6.1, the views against sign-off's timing, the
register copies and the X-propagation run.

The release run of the sign-off command on the same database ended SIGNOFF
PASS with 30 checks passed, the record of figures among them. At a release
the DRC runs 590 rules, without the kit's extra rules.

Run 40 had failed one item, the capacitance of the buffer driving
``res_data[19]`` (300.1 fF against 300 fF). In run 42 the ``res_data``,
``res_valid``, ``res_last`` and ``ts_strobe`` registers stand in a box on the
east edge beside their pins (specification section 8), and the farthest
east output register lies 201.4 um from its pin.

The following were not run or not judged in run 42:

- the metal and active density rules (section 7),
- the interiors of the SRAMs in DRC and LVS,
- timing of the scan capture, and any fault list or test patterns
  (section 6.1),
- the equivalence of the netlists in the test modes, since the equiv and
  rtl checks hold ``scan_en`` and ``test_mode`` at 0 and leave out
  ``scan_out``,
- dynamic IR drop, since the drop of section 3.3 is static,
- the typical corner of the clock insertion delay (section 4.2),
- the supply pins on run 42's database (section 3.1).

10. Register-file ports
=======================

The register file of the processing core has four lane read ports, a load
port and a store port, and operand A of lane 1 can come from the bypass
of the lanes' write-back registers (specification section 6). The following
table gives the worst setup slack of each at the slow corner on run 42's
database (commit cd9bdea) with sign-off's slow-corner parasitics, as
``make rf-ports`` reports it. These paths lie inside the block; the table
shows where its setup margin sits. Read port 0 feeds operand A through the
multiplexer that doubles covariance-copy words (specification section
6.1), which leaves it the least margin of the ports (+0.146 ns in
run 40).

===============================  ====  ==========
Port                             Bits  Slack
===============================  ====  ==========
read port 0, lane 0 ``rd_a_q``   32    +0.164 ns
read port 1, lane 0 ``rd_b_q``   32    +0.420 ns
read port 2, lane 1 ``rd_a_q``   32    +1.270 ns
read port 3, lane 1 ``rd_b_q``   32    +0.723 ns
store port ``store_q``           64    +0.313 ns
load port ``load_q``             32    +1.002 ns
bypass, ``wb_q`` to ``rd_*_q``   128   +4.103 ns
===============================  ====  ==========
