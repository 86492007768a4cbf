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

The figures in these notes come from run 16, which built the block from the
sources and ran the whole sign-off command on it. The block is not signed
off yet (section 9), and the figures will be replaced by those of the
signed-off run. The outline that run 16 built is given in the following
table, in um from the die's south-west corner.

=====================  ==========================
Item                   Run 16
=====================  ==========================
die                    2,036.16 x 1,292.76 um
core                   1,995.84 x 1,247.40 um
core origin            (20.16, 22.68) um
placed cells           67,547
signal layers          Metal1 to Metal5
supply pins            TopMetal1
left to the chip       TopMetal2
=====================  ==========================

The die is one site (0.48 um) wider than the outline frozen in
specification section 11.3. Run 16's synthesis gave 823,251 um2 of cells
against run 10's 823,130 um2, and the floorplan rounds the core width up to
the next whole site.

2. Pins and keep-outs
=====================

The signal pins lie on the die edge, on Metal2 on the north and south edges
and on Metal3 on the west and east edges. Each pin is 0.20 um wide and
reaches 0.72 um into the die. The pins of an edge stay in the stretch that
``flow/pins.tcl`` keeps clear of the SRAMs, and the bits of a bus are not in
order along the edge. The tables of this section give the range of
pin centres of each port along its edge, in um from the die's south-west
corner, as placed in run 16. The LEF view gives each pin.

The block was timed with an ``sg13g2_buf_4`` driving each input and a load
of 10 fF on each output, 20 fF on the ``res_*``, ``ts_strobe`` and
``axi_*`` outputs.

2.1 North edge
--------------

The north edge (y = 1,292.76 um) carries the AXI4-Lite slave, the clocks
and the resets on Metal2, between the IFFT buffers.

====================  ===  ====================
Port                  Dir  x (um)
====================  ===  ====================
``axi_araddr[15:2]``  in   815.52 to 836.64
``axi_arready``       out  817.44
``axi_awaddr[15:2]``  in   819.36 to 917.28
``axi_arvalid``       in   835.68
``axi_awready``       out  843.36
``axi_awvalid``       in   844.32
``axi_bready``        in   845.28
``axi_bresp[1:0]``    out  846.24 to 847.20
``axi_bvalid``        out  848.16
``axi_rdata[31:0]``   out  849.12 to 996.96
``axi_rready``        in   862.56
``axi_rresp[1:0]``    out  863.52 to 864.48
``axi_rvalid``        out  865.44
``axi_wdata[31:0]``   in   866.40 to 900.00
``axi_irq``           out  899.04
``axi_wready``        out  900.96
``axi_wstrb[3:0]``    in   901.92 to 906.72
``axi_wvalid``        in   907.68
``rst_core_n``        in   910.56
``rst_fabric_n``      in   916.32
``clk_fabric``        in   1,010.40
``clk_core``          in   1,211.04
``axi_awprot[2:0]``   in   1,212.00 to 1,213.92
``axi_awaddr[1:0]``   in   1,214.88 to 1,215.84
``axi_arprot[2:0]``   in   1,216.80 to 1,218.72
``axi_araddr[1:0]``   in   1,219.68 to 1,220.64
====================  ===  ====================

The address bits 1 and 0 and the protection inputs are not read by the
block (interface sections 1.4 and 2).

2.2 South edge
--------------

The south edge (y = 0) carries the scan and BIST ports on Metal2, west of
``u_cov``.

===================  ===  ================
Port                 Dir  x (um)
===================  ===  ================
``scan_en``          in   21.60
``bist_din[63:0]``   in   182.88 to 724.32
``scan_in[7:0]``     in   247.20 to 656.16
``test_mode``        in   248.16
``bist_addr[7:0]``   in   297.12 to 319.20
``scan_out[7:0]``    out  335.52 to 657.12
``bist_wen``         in   627.36
``bist_sel[2:0]``    in   628.32 to 630.24
``bist_ren``         in   631.20
``bist_en``          in   632.16
``bist_dout[63:0]``  out  635.04 to 705.12
===================  ===  ================

2.3 West edge
-------------

The west edge (x = 0) carries the IQ input on Metal3, between the tone
SRAMs.

================  ===  ================
Port              Dir  y (um)
================  ===  ================
``iq_sync``       in   375.06
``iq_q[11:0]``    in   599.34 to 734.58
``iq_i[11:0]``    in   601.02 to 755.58
``iq_step[6:0]``  in   727.86 to 748.02
``iq_ant[1:0]``   in   728.70 to 732.06
``iq_tone``       in   731.22
``iq_valid``      in   737.94
``iq_chan[6:0]``  in   750.54 to 757.26
================  ===  ================

2.4 East edge
-------------

The east edge (x = 2,036.16 um) carries the result stream and the timestamp
strobe on Metal3, between ``u_mag`` and ``u_ifft_pong``.

==================  ===  ================
Port                Dir  y (um)
==================  ===  ================
``ts_strobe``       out  151.62
``res_data[63:0]``  out  385.14 to 640.50
``res_ready``       in   542.22
``res_last``        out  543.90
``res_valid``       out  545.58
==================  ===  ================

2.5 Keep-outs
-------------

The LEF abstract obstructs Metal1 to TopMetal1 over the whole die, and the
chip's wiring crosses the block on TopMetal2 only. The block has no shape
on TopMetal2. Its parasitics were extracted with nothing above TopMetal1.
Chip signals routed on TopMetal2 over the block are therefore not in its
timing figures. The power ring lies between the core and the die edge
(section 3.1).

The SRAMs of run 16 stand as given in the following table. A soft placement
blockage fills the 80 um channel between ``u_cov`` and ``u_mag`` and
concerns only the block's own placement.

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
grid behind them. The pins as built in run 16 are given in the following
table, with x measured from the die's west edge.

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
these feed points from run 16's database.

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
section 3.2, TopVia2 included. Run 16 measured the block's drop at
the slow corner (1.08 V) with the power of section 8, which leaves the chip
the following share.

=====  ====================  ==============================
Rail   Block, run 16         Left to the chip's grid
=====  ====================  ==============================
VDD    0.11% (1.20 mV)       2.88% (31.2 mV)
VSS    0.18% (1.97 mV)       2.81% (30.4 mV)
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
ports, which stand 200.64 um apart on the north edge. The offset that the
block tolerates has not been measured, and the chip must deliver the edges
aligned. In the shift mode both clocks run at 25 MHz from the tester with
their rising edges aligned (section 6.1).

4.2 Insertion delay and skew
----------------------------

The port budgets of specification section 10 count from the mean arrival of
each clock at the block's port registers, the registers at which paths from
or to the ports start or end. The chip's registers that exchange data with
the block therefore need their clock edge at the port's edge plus that mean
insertion delay. The following table gives, for each clock in the
functional mode, the number of its port registers, the mean and the range
of its insertion delay from the port to them, and their skew. The figures
are not yet measured (TBD).

==============  =======  =========  =========  ==========  =========  ===
Clock           Corner   Registers  Mean (ns)  Range (ns)  Skew (ns)  Run
==============  =======  =========  =========  ==========  =========  ===
``clk_core``    slow     TBD        TBD        TBD         TBD        TBD
``clk_core``    typical  TBD        TBD        TBD         TBD        TBD
``clk_core``    fast     TBD        TBD        TBD         TBD        TBD
``clk_fabric``  slow     TBD        TBD        TBD         TBD        TBD
``clk_fabric``  typical  TBD        TBD        TBD         TBD        TBD
``clk_fabric``  fast     TBD        TBD        TBD         TBD        TBD
==============  =======  =========  =========  ==========  =========  ===

5. Resets
=========

Each domain has an asynchronous active-low reset port, which is asserted at
once and released inside the block two edges of its domain's clock after the
port rises (specification section 7.2). The two resets need no order. Both
clocks must run while a reset is low, because the configuration registers
and the bridge between the domains are cleared from samples of the reset
ports on the clocks.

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
                        bridge cleared. Processing goes on with
                        its configuration copy.
``rst_core_n`` alone    Processing stopped. Core registers,        6.2
                        results-held flags and bridge cleared. An
                        accepted AXI access ends with SLVERR. The
                        configuration is kept.
both                    All of the above, with the configuration   3.1, 6.1
                        registers at their reset values.           and 6.2
======================  =========================================  =========

The bench holds both resets low for 12 core cycles at its start. Its run
``resets`` holds ``rst_fabric_n`` alone low for 4 fabric cycles and
``rst_core_n`` alone for 24 core cycles, each with AXI transfers in flight.
Shorter pulses have not been simulated. In ``test_mode`` the domain resets
are taken from the ports directly.

6. Test
=======

6.1 Scan
--------

All flops are scan flops, in eight chains that the flow stitches by clock
domain and location. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.
The chains of run 16 are given in the following table. The flow records
each chain's flop order in ``scan_chains.txt`` with its placement results.

=======  ==============  ===============
Chain    Clock           Flops, run 16
=======  ==============  ===============
0 to 5   ``clk_core``    1,116 each
6        ``clk_core``    1,117
7        ``clk_fabric``  458
=======  ==============  ===============

For shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 25 MHz (40 ns) from the tester. ``scan_en`` opens the clock gates and
selects the flops' scan inputs, and ``test_mode`` takes the domain resets
from the ports (specification section 7.3). The longest chain needs 1,117
shift cycles. The scan ports were timed with a quarter of their clock's
period as input and output delay, which is 10 ns in the shift mode.

Capture, with ``scan_en`` at 0 and ``test_mode`` at 1, is not one of the
timed modes. In run 16 a 1,245-bit pattern was shifted through each chain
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
``bist`` exercises the protocol and passed in run 16. The SRAMs' insides are
the kit's, and the block's DRC and LVS did not check them.

7. Metal fill and density
=========================

Metal fill and density are left to the chip, over the block's area as well.
The block's GDS holds the standard cells with filler cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``, no decoupling cells), the wiring
and the SRAMs, and no metal or active fill shapes. The TopMetal1 straps
cover about 12% of the block's area. What run 16's physical checks judged
is given in the following table.

===================  ==================================================
Check                Run 16
===================  ==================================================
DRC, the kit's deck  862 rules on the GDS, no violation
density rules        not run
SRAM interiors       not checked, the kit's macros as black boxes
antenna              pass
LVS                  pass, 310,553 instances, 67,716 nets and 398 ports
                     compared, SRAMs as black boxes
===================  ==================================================

8. Power
========

Run 16 gave the following power at the slow corner (1.08 V, 125 C) in the
functional mode, on the bench workload (``+test=workload``, 187.6 us) and
with sign-off's slow-corner extraction. The activity comes from a
simulation without cell delays, which leaves glitch power out. The SRAMs'
share comes from the kit's Liberty at that corner.

=====================  ==========
Part                   Power (mW)
=====================  ==========
clock network          29.76
sequential cells       22.42
combinational cells    1.27
SRAMs                  0.18
total                  53.63
=====================  ==========

Of the total, 42.36 mW is internal power, 11.19 mW switching power and
0.08 mW leakage. The workload takes 10.06 uJ.

9. What is not signed off
=========================

Run 16 ended SIGNOFF OPEN. The sign-off command passed 26 checks, found
nothing to judge in five, and left the following misses open, each with a
row in ``signoff/pending``.
The hand-off views come from this layout and will be written again from
the signed-off run.

==========================  =======  =====================================
Item                        Corner   Run 16
==========================  =======  =====================================
setup, functional mode      slow     -0.967 ns, 126 of 17,648 endpoints,
                                     total -45.7 ns
recovery, functional mode   slow     -0.197 ns, 22 of 3,445 endpoints
hold, functional and shift  fast     -0.109 ns, 37 of 17,640 endpoints
hold, functional and shift  typical  -0.041 ns, 10 of 17,640 endpoints
slew                        slow     11 pins over 2.507 ns, worst 3.60 ns
capacitance                 slow     6 pins over their limits, worst
                                     618 fF against 600 fF
RTL against the netlist              ``axi_awready`` and 487 of 8,375
                                     next states without a partner
==========================  =======  =====================================

The last item comes from registers that synthesis merged with equal ones.
The final netlist is proved equal to the synthesized one, and the bench
passes on both netlists.

The following were not run or not judged in run 16:

- the metal and active density rules (section 7),
- the interiors of the SRAMs in DRC and LVS,
- timing of the scan capture, and any fault list or test patterns
  (section 6.1),
- dynamic IR drop, since the drop of section 3.3 is static,
- the offset between the clock ports that the block tolerates (section 4.1),
- the insertion delays and skews of section 4.2.
