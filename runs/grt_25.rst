.. ============================================================================
.. grt_25.rst : IQ port registers far from their pins
.. ============================================================================

=====================================================
Run 25: IQ Port Registers Far From Their Pins
=====================================================

Run
===

``make grt`` at 8 threads from the sources of commit ccebc37, the first run
with every RTL change since the freeze (register-file read-select copies,
15 core reset branches, lane 0 without the operand-A bypass, the tone hold)
and with the floorplan cutting the rows beside the SRAMs' n-well edges, the
committed wire RC fit, 20% repair margins and Metal2 derated to 50%.

==========================================  ==============
Figure                                      Run 25
==========================================  ==============
Rows cut beside SRAM n-wells (floorplan)    4
Floorplan check on the placement            65 of 65
Buffers from the placement design repair    7,489
Setup WNS after the placement repair        +0.004 ns
Setup WNS after the clock-tree repair       +0.136 ns
Hold buffers after the clock tree           1,366
==========================================  ==============

Global route again overflowed in the west margin beside u_tone_a's pin
row, and the run was stopped during the router's extra iterations::

    Vertical congestion  capacity:18 usage:21 overflow:3
    srcs: ... net:iq_chan[6] net:iq_chan[5] net:iq_chan[4] net:iq_chan[3]
          net:iq_chan[1] net:iq_chan[0] net:u_tone_a/dout[13]
    bbox = (0.0000, 763.2000) - (7.2000, 770.4000)

Diagnosis
=========

The ``iq_chan`` pins stand at y = 721 to 727 um, below u_tone_a, but their
sample registers (``u_iq_input/sample_q[24]`` to ``[30]``) and input buffers
were placed at y = 980 to 1,010 um, above it, near the channel table that
the tone unit writes. Each of those nets ran from its pin up the west margin
past the SRAM and back. The specification registers every input at its pin
(section 10), which the placer did not hold.

Fix
===

``flow/port_registers.tcl``, a hook ahead of the first global placement,
binds the ``u_iq_input`` cells to an inclusive region of the rows beside the
west pin region, 100 um deep. A global placement of run 25's floorplan with
it put all 43 cells between y = 420 and 709 um.

Not run
=======

No timing after global route and no detailed route on run 25.
