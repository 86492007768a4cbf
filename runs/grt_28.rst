.. ============================================================================
.. grt_28.rst : every change since the freeze, judged at global route
.. ============================================================================

=====================================================
Run 28: All Changes at Global Route
=====================================================

Run
===

``make grt NUM_CORES=12`` from an empty build folder on commit a209d61: the
RTL changes since the freeze (read-select copies, 15 reset branches, lane 0
without the operand-A bypass, AXI ready registers, the tone hold), register
arrays named by element in synthesis, the committed wire RC fit from the
floorplan on, 20% repair margins, ports a macro channel from the SRAM pin
rows, Metal2 derated to 50%, rows cut beside the SRAM n-wells in the
floorplan, and the IQ port registers bound beside their pins through global
placement. Stages to the clock tree took 26 minutes.

Results
=======

The following table sets run 28 beside run 18, the frozen RTL with the
first fitted RC and none of the other changes.

==========================================  ==============  ==============
Figure                                      Run 18          Run 28
==========================================  ==============  ==============
Global placement area over the netlist's    +4.4%           +53.7%
HPWL after detailed placement               3.57e6 um       3.91e6 um
Buffers from the placement design repair    7,344           7,590
Setup WNS after the clock-tree repair       n/a             +0.107 ns
Global route overflow                       0               0
Global route wire length                    5.85e6 um       6.56e6 um
Setup endpoints before the route repair     2,821           296
Setup WNS before the route repair           n/a             -5.390 ns
Setup WNS after the route repair            -1.60 ns        -0.221 ns
Setup endpoints after the route repair      n/a             1
Hold repair at global route                 284 buffers     121 endpoints, stopped
==========================================  ==============  ==============

The route repair ended::

    final | 4 | 134 | 32 | 0 | 46 | +0.0% | -0.221 | -78.5 | -0.2 | 1 | u_proc/u_sequencer/chan_q[3]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The hold repair that followed buffered tone SRAM and BIST inputs, and the
incremental global route after it stopped::

    [ERROR GRT-0232] Routing congestion too high.

with overflow again in the west margin at u_tone_a's pin row (capacity 8,
usage 11) and in a column at x = 151 to 187 um below u_ifft_ping's pin row,
beside the channel table.

Findings
========

- With the read-select copies and reset branches, no read-port or reset
  path is among the misses. One endpoint is left at global route, the
  sequencer's channel register ``chan_q``, fed by the channel table's read
  multiplexer. The table's 504 flops sit between u_tone_a and u_ifft_ping,
  up to 470 um from one another.
- Global placement inflated the cells by 54% for routability (weighted
  congestion 2.68), where run 23 inflated them by 3.3%. The placer reads
  the global-route layer adjustments that ``flow/fastroute.tcl`` sets at the
  floorplan; whether the Metal2 change or the IQ region drove the inflation
  was not separated.
- The register file was drawn north, by the sequencer and the IFFT buffers:
  read data up to 1,330 um (``make read-wires``) against 681 um in run 16.

Not run
=======

No detailed route. The inflation, the channel table's place and the hold
repair's congestion at the tone SRAM's pin row are open; run 30 tries the
register file and lanes bound under u_ifft_pong.
