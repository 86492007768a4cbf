.. ============================================================================
.. units_16.rst : run 16's placement by unit, read-port wire lengths
.. ============================================================================

==================================================
Run 16: Placement by Unit and Read-Port Wires
==================================================

Run
===

``make picture-units UNITS_RUN=16`` and ``make read-wires`` read run 16's
placed database, ``3_place.odb``, written after the placement's timing
repair. The picture colours each cell by the module in its instance name
and outlines the SRAMs. The flow's own cells (fan-out, wire, slew and hold
buffers, port buffers and tie cells) are grey wherever they stand, since
the repairs name them inside the hierarchy of the net that they buffer.
``make picture-units-selftest`` drops the timestamp pipe's three cells from
the boxes, and the script then fails as it must. A unit prefix misspelt
as ``u_proc/u_regfiles/`` made it fail in the same way.

.. image:: units_16.png
   :width: 100%

Units
=====

The script gives each unit's cell count and area, the bounding box of its
cells, their centroid (Cx, Cy) and the standard deviation of their centres
(Sx, Sy), all in micrometres.

=======================  ======  ========  ====  ===  ====  ====  ====  ====  ===  ===
Unit                     Cells   Area um2  x0    y0   x1    y1    Cx    Cy    Sx   Sy
=======================  ======  ========  ====  ===  ====  ====  ====  ====  ===  ===
Register file            6,254   87,153    748   446  1856  945   1480  716   204  87
Lane 0                   9,282   126,358   1068  174  2016  915   1721  413   183  154
Lane 1                   9,375   126,482   937   635  2016  1145  1498  1002  299  82
Sequencer                3,814   98,841    135   265  1856  1123  788   827   282  224
Load/store               1,842   35,397    38    329  1845  1142  873   631   385  209
Phasor table             1,384   16,302    1071  435  1645  730   1291  519   133  49
Result stream            916     23,576    953   355  1507  533   1255  430   128  41
Drift unit               5,974   85,857    20    363  883   968   467   585   171  194
Tone unit                1,336   23,796    20    389  524   1009  203   594   139  85
Channel table            1,769   44,293    57    998  690   1142  357   1069  163  36
Correlator bank          5,646   131,869   24    23   1397  764   546   401   318  247
Attack detector          1,625   29,250    577   234  1296  688   1056  341   120  81
AXI, CSRs, bridge        2,765   54,227    488   374  1134  1263  882   693   123  168
BIST access              738     15,101    198   23   1857  1145  744   465   177  188
Timestamp pipe           3       191       674   102  732   113   702   106   17   4
SRAM wrappers            320     20,321    171   144  1985  1153  865   635   361  365
Other small units        278     5,636     20    227  1117  1002  790   496   319  141
Register file and lanes  24,911  339,993   748   174  2016  1145  1576  711   263  280
Flow cells               9,285   76,455    20    23   2014  1270  998   648   509  305
=======================  ======  ========  ====  ===  ====  ====  ====  ====  ===  ===

For scale, cells spread evenly over the core would deviate by 576 um across
and 360 um up and down. A square with the register file's and lanes' area,
filled at the placement density of 62%, would deviate by 214 um on each
axis.

The register file and the lanes sit together. They form one block in the
east half of the core, with the register file in its middle, lane 1 to the
north under ``u_ifft_pong`` and lane 0 to the south-east over ``u_mag``.
Their joint deviation of 263 and 280 um is near that of the filled square
and far below an even spread.

The block fills the band between the SRAM rows, from 174 um, just above
``u_cov`` and ``u_mag`` (141 um), to 1,145 um, just below ``u_ifft_pong``
(1,149 um). It sits between the SRAMs that the store port writes and the
east IFFT buffer. The SRAMs on the west side, ``u_ifft_ping`` and the tone
buffers, which the load port also reads, stand 1,272 to 1,573 um from the
register file's centroid (Manhattan distance to the macro's centre).

Two units around it are spread. The load/store unit reaches from 38 to
1,845 um across (deviation 385 um), since its capture and arbitration logic
serves all six SRAMs. The sequencer sits to the west, its centroid 803 um
(Manhattan) from the register file's, and the 64 ``read_pick`` registers
stand between the two at the register file's west edge, centred at 1,123
and 777 um.

Read-port wires
===============

``make read-wires`` follows each ``read_pick`` register's output through
its buffers to the register file's gates, and each read port's output gate
in the register file through the lane's operand multiplexer to ``rd_a_q``
or ``rd_b_q``. Lengths come from pin positions. A tree's length is the sum
over its nets of the half-perimeter (HPWL), or of the star length, the
distances from each net's driver to its loads. The worst figure is the
Manhattan distance from the source pin to the farthest sink pin. The read
select of run 16 follows.

====  =======  ==============  ====  =========  ==========  ==========
Port  Buffers  Regfile pins    Scan  HPWL um    Star um     Worst um
====  =======  ==============  ====  =========  ==========  ==========
0     46       311             15    29,225     87,851      814
1     55       324             16    28,976     87,740      837
2     50       315             13    25,969     82,411      840
3     51       324             12    23,599     66,139      744
====  =======  ==============  ====  =========  ==========  ==========

Each of the 16 registers of a port drives about 20 gate pins of the register
file through about three buffers. The farthest gate stands 744 to 840 um
away, across the register file's width. The other loads are the scan data
inputs of the next register in a chain.

The read data of run 16 follow, for the 32 bits of each port.

====  =====================  =============  ==========  ==========
Port  Register               Port nets um   Paths um    Worst um
====  =====================  =============  ==========  ==========
0     lane 0 ``rd_a_q``      1,390          14,988      645
1     lane 0 ``rd_b_q``      1,535          15,065      681
2     lane 1 ``rd_a_q``      1,005          15,317      680
3     lane 1 ``rd_b_q``      1,169          14,323      640
====  =====================  =============  ==========  ==========

The nets that leave the register file are short, 31 to 48 um a bit, since
each lane's operand multiplexer stands beside the register file. The long
wire runs from the multiplexer to the operand registers, which stand with
the multiplier in the lane's body. The nets on the paths add up to 448 to
479 um a bit, and the worst bit of each port spans 640 to 681 um.

Region
======

``flow/regions.tcl`` puts the register file, both lanes and the
``read_pick`` registers into one group with a region, since each
``read_pick`` register feeds gates across the whole register file. On run
16's floorplan it computes the box 1,231.20 to 2,015.68 um across and 185.22
to 1,107.54 um up. That is ``u_ifft_pong``'s width, from one macro channel
above ``u_cov`` and ``u_mag`` to one below ``u_ifft_pong``, in whole rows.
The group's 26,829 cells fill 49% of it by master area. The flow does not
source the hook. It would run as ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``, before
the first global placement, and join ``PLACE_HOOKS`` in the Makefile.

As a trial, the hook and ``global_placement -skip_io -density 0.62
-pad_left 0 -pad_right 0``, the flow's first placement command, ran on a
copy of run 16's ``2_floorplan.odb`` with 2 threads in 2 minutes. The table
compares it with run 16's own result of that command.

=========================================  ==================  ==================
Figure                                     Run 16              With the region
=========================================  ==================  ==================
Register file and lanes, deviation x, y    254, 222 um         214, 255 um
``read_pick`` registers centred at         1,011, 933 um       1,263, 897 um
Read select, worst for ports 0 to 3        684 673 630 624 um  518 558 632 601 um
Read data, worst for ports 0 to 3          645 564 576 606 um  530 552 524 433 um
=========================================  ==================  ==================

Global placement put all but 14 of the group's cells wholly inside the
region and kept all but 79 other cells out of it, and it counted the
region 57% full. The worst read-data distance fell by 2 to 29%
per port. The read-select distance fell by 24 and 17% at ports 0 and 1, 4%
at port 3 and not at port 2, because the ``read_pick`` registers moved to
the region's west edge, the side facing the sequencer. The block's spread
hardly changed. Run 16's placement was stitched for scan after this
command and the trial's was not, so the tree lengths are not compared.

Not checked
===========

The region was not taken through pin placement, the flow's
routability-driven global placement, repair or detailed placement. Whether
detailed placement treats it as a fence, and keeps the repairs' new
buffers out of it, was not tried, nor was timing read with it. Why global
placement counted the region 57% full where the hook counts 49% was not
traced.
