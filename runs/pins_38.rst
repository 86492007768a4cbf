.. ============================================================================
.. pins_38.rst : bus pins in bit order, judged at placement
.. ============================================================================

=============================================
Run 38: Bus Pins in Bit Order, at Placement
=============================================

Run
===

``make place NUM_CORES=4`` in a build folder of its own, on commit dab1e20
(before) and on the same commit with the ordered pin groups of
``flow/pins.tcl`` (after), and ``make cts`` on the latter. Both start from
the same synthesized netlist, byte for byte, and the unchanged run repeated
run 37's placement figures exactly.

Cause and change
================

``flow/pins.tcl`` gave each edge a region and left the order of pins inside
it to the pin placer, so the bits of every bus stood out of order along the
edge, and the chip's router would cross them at each bus. Each of the 21
buses is now an ordered pin group in its edge's region. Bit 0 sits at the
west end of the north and south edges and at the south end of the west
edge. ``res_data`` has bit 0 at its north end, the one bus whose placed
logic clearly favoured that direction (411 um less I/O wire when the pin
placer alone placed both ways). Single pins are left to the pin placer.
The floorplan check holds the order and fails on a database with
``res_data[0]`` and ``res_data[1]`` swapped.

Results
=======

The following table gives the figures of both placements. The slack is the
flow's own, on placement parasitics.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
I/O net wire length at pin placement        313,729 um      336,806 um
Global placement wire length                2,800,676 um    2,828,978 um
Detailed placement wire length              3,546,966 um    3,567,127 um
Setup WNS before the placement repair       -0.754 ns       -1.511 ns
Setup WNS / TNS after the placement repair  -0.003 / -0.005  -0.005 / -0.007
Hold WNS after the placement repair         +0.000 ns       -0.035 ns
Setup / hold after the clock-tree repair    +0.106 / +0.050  +0.103 / +0.050
Hold buffers of the clock-tree repair       1,167           1,200
Floorplan check                             20 of 21 buses  66 passed, 21
                                            out of order    buses in order
==========================================  ==============  ==============

The worse slack before repair is on internal paths (sequencer to the tone
SRAM mask and data registers), which the repair clears. Every interface
path stays positive and moves by at most 0.25 ns. The one hold endpoint
short after placement (``u_cov`` data input bit 25) is mended by the
clock-tree repair.

Not run
=======

Nothing past the clock tree was run on this netlist. Each bus is packed at
the two-track pitch, so widely spread buses (``bist_din``, ``bist_dout``,
``res_data``) pull their port registers into a narrow band, which is where
the extra wire comes from. The order table stands in both
``flow/pins.tcl`` and the floorplan check, which must be edited together.
