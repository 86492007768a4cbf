.. ============================================================================
.. interface.rst : Weevil-CSRE ports, registers and access rules
.. ============================================================================

=====================================
Weevil-CSRE Interface
=====================================

1. Ports
========

All ports are single-bit or packed vectors. Inputs are sampled on the rising
edge of their clock, and outputs change only after a rising edge.

1.1 Clocks and resets
---------------------

The clock and reset ports sit on the north edge.

=================  =====  ========================================================
Port               Dir    Description
=================  =====  ========================================================
``clk_core``       in     core clock, 144 MHz
``clk_fabric``     in     fabric clock, 72 MHz, rising edges on every other core
                          rising edge
``rst_core_n``     in     core reset, asynchronous, active low
``rst_fabric_n``   in     fabric reset, asynchronous, active low
=================  =====  ========================================================

1.2 IQ input (west, ``clk_core``)
---------------------------------

The radio presents one sample every 18 core cycles, with ``iq_valid`` high
for one cycle.

=================  =====  ========================================================
Port               Dir    Description
=================  =====  ========================================================
``iq_valid``       in     sample valid
``iq_i[11:0]``     in     in-phase part, two's complement
``iq_q[11:0]``     in     quadrature part, two's complement
``iq_ant[1:0]``    in     antenna path of a tone sample
``iq_step[6:0]``   in     step of a tone sample, 0 to 71
``iq_chan[6:0]``   in     channel of the step, 2 to 22 or 26 to 76
``iq_tone``        in     1 for tone samples, 0 for sounding-sequence samples
``iq_sync``        in     level; its rising edge arms the correlator
=================  =====  ========================================================

1.3 Results and timestamp (east, ``clk_core``)
----------------------------------------------

==================  =====  ========================================================
Port                Dir    Description
==================  =====  ========================================================
``res_valid``       out    result beat valid
``res_data[63:0]``  out    result beat
``res_last``        out    last beat of a path's results
``res_ready``       in     the link layer accepts the beat
``ts_strobe``       out    timestamp strobe, one cycle
==================  =====  ========================================================

A beat transfers on a rising edge at which ``res_valid`` and ``res_ready``
are both high. ``res_valid`` never falls and ``res_data`` never changes
before the beat transfers. Each path sends 136 beats: the 72 covariance
entries in entry order (real part in bits 63:32, imaginary part in bits
31:0), then 64 magnitude beats, beat *n* holding M[2n] in bits 31:0 and
M[2n+1] in bits 63:32. ``res_last`` is high with the 136th beat.

The paths are sent in the order in which their step-71 tones were stored
since ``START``, which is the order in which the link layer presented the
antennas at step 71. The beats carry no path number. ``STATUS.STREAM_PATH``
gives the path whose beats are being sent, or were sent last.

1.4 AXI4-Lite slave (north, ``clk_fabric``)
-------------------------------------------

The slave has a 16-bit byte address and 32-bit data. ``axi_awprot`` and
``axi_arprot`` are ignored. ``axi_irq`` is high while any enabled interrupt
status bit is set.

=====================  =====  ====================================================
Port                   Dir    Description
=====================  =====  ====================================================
``axi_awvalid``        in     write address valid
``axi_awready``        out    write address ready
``axi_awaddr[15:0]``   in     write byte address
``axi_awprot[2:0]``    in     ignored
``axi_wvalid``         in     write data valid
``axi_wready``         out    write data ready
``axi_wdata[31:0]``    in     write data
``axi_wstrb[3:0]``     in     write byte strobes
``axi_bvalid``         out    write response valid
``axi_bready``         in     write response ready
``axi_bresp[1:0]``     out    write response
``axi_arvalid``        in     read address valid
``axi_arready``        out    read address ready
``axi_araddr[15:0]``   in     read byte address
``axi_arprot[2:0]``    in     ignored
``axi_rvalid``         out    read data valid
``axi_rready``         in     read data ready
``axi_rdata[31:0]``    out    read data
``axi_rresp[1:0]``     out    read response
``axi_irq``            out    interrupt, level
=====================  =====  ====================================================

The slave serves one access at a time. When a write and a read are both
waiting, the write is served first. A write waits once both its address and
its data valid are seen, and a read that waits while the write's data is late
is served first. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are one-cycle pulses that the slave raises after it has seen
the matching valid. A response stays valid until its ready is high on a
rising edge.

1.5 Scan and BIST (south)
-------------------------

=====================  =====  ====================================================
Port                   Dir    Description
=====================  =====  ====================================================
``scan_in[7:0]``       in     scan chain inputs
``scan_out[7:0]``      out    scan chain outputs
``scan_en``            in     scan shift enable, clock gates open
``test_mode``          in     test mode: resets from the ports
``bist_en``            in     BIST owns the SRAMs (``clk_core``)
``bist_sel[2:0]``      in     SRAM select, codes as in section 4
``bist_addr[7:0]``     in     SRAM address
``bist_din[63:0]``     in     write data
``bist_wen``           in     write enable
``bist_ren``           in     read enable
``bist_dout[63:0]``    out    read data of the selected SRAM
=====================  =====  ====================================================

The BIST inputs are ignored while ``bist_en`` is low.

2. Address map
==============

Byte addresses of the AXI4-Lite slave follow. A word access is expected.

===================  ====================================================  ========
Range                Contents                                              Domain
===================  ====================================================  ========
0x0000 to 0x007F     configuration registers (section 3.1)                 fabric
0x0080 to 0x00FF     core registers (section 3.2)                          core
0x1000 to 0x17FF     ``u_tone_a`` window, 8 bytes a word                   core
0x1800 to 0x1FFF     ``u_tone_b`` window, 8 bytes a word                   core
0x2000 to 0x27FF     ``u_cov`` window, 8 bytes a word, read only           core
0x2800 to 0x2BFF     ``u_mag`` window, 4 bytes a word, read only           core
===================  ====================================================  ========

An access outside these ranges, or to an unlisted register, gets DECERR. A
write to a read-only register or window gets SLVERR and changes nothing. In
a tone window, offset 0 of a word reads the local half as
``{8'h00, I[11:0], Q[11:0]}``, and a write to it gets SLVERR and changes
nothing. Offset 4 reads and
writes the peer half in the same format, with ``axi_wstrb[2:0]`` as byte
masks. In the ``u_cov`` window, offset 0 reads bits 31:0 of the word and
copies bits 63:32 into ``READ_LATCH``. Offset 4 returns ``READ_LATCH``
without an SRAM access, so a 64-bit entry is read whole.

3. Registers
============

3.1 Configuration registers
---------------------------

The configuration registers are in the fabric domain and are cleared by the
fabric reset. ``START`` copies all of them into the core, which works only on
that copy. Byte strobes apply.

======  ==============  =======  ========================================  =============
Offset  Register        Access   Fields                                    Reset
======  ==============  =======  ========================================  =============
0x000   ``ID``          RO       [31:16] 0x5743, [15:8] version 1,         0x5743_0102
                                 [3:0] LANES
0x004   ``CFG_PROC``    RW       [1:0] NPATHS - 1, [4:2] TONE_LOG2,        0x0000_0108
                                 [8] STREAM_EN, [9] FW_HOLD_EN
0x008   ``CFG_DRIFT``   RW       [6:0] DRIFT_A, [14:8] DRIFT_B,            0x039B_4700
                                 [31:16] RECIP
0x00C   ``CFG_SHIFT``   RW       [4:0] COMBINE_SHIFT, [12:8] COV_SHIFT,    0x0000_000B
                                 [20:16] MAG_SHIFT
0x010   ``CFG_CORR``    RW       [6:0] SEQ_LEN - 1, [15:8] THRESHOLD,      0x0100_787F
                                 [31:16] FDEV
0x020   ``REF0``        RW       REF[31:0], REF[0] is the first bit        0
0x024   ``REF1``        RW       REF[63:32]                                0
0x028   ``REF2``        RW       REF[95:64]                                0
0x02C   ``REF3``        RW       REF[127:96]                               0
0x040   ``READ_LATCH``  RO       bits 63:32 of the last ``u_cov`` read      0
======  ==============  =======  ========================================  =============

Bits outside the fields read 0 and ignore writes.

3.2 Core registers
------------------

The core registers are in the core domain, are reached through the bridge and
are cleared by the core reset. Byte strobes are ignored.

======  ================  =======  ===================================================
Offset  Register          Access   Fields
======  ================  =======  ===================================================
0x080   ``CMD``           WO       [0] START, [1] RELEASE0, [2] RELEASE1; reads 0
0x084   ``STATUS``        RO       [0] BUSY, [1] WAIT_HELD, [3:2] PATH,
                                   [4] OVERFLOW, [5] RF_CONFLICT, [6] SHORT_TONE,
                                   [7] NO_CROSS, [8] CROSSED, [11:9] CROSS_OFFSET,
                                   [13:12] HELD_STREAM, [15:14] HELD_FW,
                                   [16] CORR_ARMED, [17] TONE_DROP,
                                   [19:18] STREAM_PATH, [21:20] HALF0_PATH,
                                   [23:22] HALF1_PATH
0x088   ``IRQ_STATUS``    W1C      [0] PATH_DONE, [1] PROC_DONE, [2] CORR_DONE,
                                   [3] OVERFLOW
0x08C   ``IRQ_ENABLE``    RW       as ``IRQ_STATUS``
0x0A0   ``SCORE0..7``     RO       [7:0] final score of offset 0 to 7, 4 bytes apart
0x0C0   ``ATTACK0..7``    RO       [23:0] attack metric of offset 0 to 7, 4 bytes
                                   apart
======  ================  =======  ===================================================

Bits outside the fields of ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0 and ignore
writes.

``START`` copies the configuration, clears ``OVERFLOW``, ``RF_CONFLICT``,
``SHORT_TONE`` and ``TONE_DROP``, sets ``BUSY`` and arms the procedure at path 0. ``START``
while ``BUSY`` is ignored. ``BUSY`` falls when the last path of the
procedure is done, which also raises ``PROC_DONE``. Each path done raises
``PATH_DONE``. ``OVERFLOW`` in ``IRQ_STATUS`` rises with the status bit.
Tones are averaged with the configuration of the latest ``START``, so the
firmware writes the configuration and ``START`` before the procedure's first
tone.

The status fields that name paths are listed in the following table. The
paths are processed in the order of their step-71 tones, not in path order,
and consecutive paths use the two halves of ``u_cov`` and ``u_mag`` in turn
(specification section 4.2).

===============  ============================================================
Field            Path
===============  ============================================================
``PATH``         being processed, or processed last (0 from ``START`` until
                 the first path starts)
``STREAM_PATH``  whose beats the stream is sending, or sent last
``HALF0_PATH``   whose results half 0 holds (``u_cov`` and ``u_mag`` words
                 0 to 127)
``HALF1_PATH``   whose results half 1 holds (words 128 to 255)
===============  ============================================================

A half takes its path when the path's magnitude phase starts, and a core
reset clears the fields to 0. Firmware that reads results over AXI after
``PATH_DONE`` takes the half from ``HALF0_PATH`` and ``HALF1_PATH`` and
releases it with ``RELEASE0`` or ``RELEASE1``.

4. SRAM select codes
====================

``bist_sel`` uses these codes.

=====  ================
Code   SRAM
=====  ================
0      ``u_tone_a``
1      ``u_tone_b``
2      ``u_ifft_ping``
3      ``u_ifft_pong``
4      ``u_cov``
5      ``u_mag``
=====  ================

All BIST inputs are registered at the pins. ``bist_en`` passes two
registers: the first holds every functional and BIST memory enable low, and
the second drives ``A_BIST_EN`` of all six SRAMs. Enables stay low for one
more cycle after each change of ``A_BIST_EN``, so no memory enable is high in
the cycle before or after it changes, and functional requests wait during
that time. BIST accesses start four rising edges after ``bist_en`` is
sampled high. A BIST access sampled at the pins on rising edge 0 reaches the
SRAM on edge 1, and its read data, zero-extended to 64 bits, are on
``bist_dout`` after edge 3.

5. Where requests meet
======================

5.1 SRAMs
---------

Each SRAM serves one access per cycle. The owners rank as follows, highest
first.

==============  ===========================================================
SRAM            Order
==============  ===========================================================
tone SRAMs      BIST, load, tone unit write, AXI
IFFT buffers    BIST, load and store (the schedule never overlaps them)
``u_cov``       BIST, store, AXI read, result streamer
``u_mag``       BIST, store, AXI read, result streamer
==============  ===========================================================

The load unit reads each tone word once and unpacks both halves, so a tone
SRAM is idle at least every other cycle of the combine. The tone unit's
one-word buffer is written in the next idle cycle, and tones are at least
18 x 2^k cycles apart, so no tone is lost. An AXI access waits for an idle
cycle, and AXI accesses complete in the order they were accepted. An AXI
access to an SRAM window while ``bist_en`` is high waits until BIST has ended
and the memory enables are back, and then completes. An AXI
peer write and a load of the same word in one cycle cannot happen, because
the load ranks first and the write follows in a later cycle. The firmware
writes the peer values of a path before its last tone. A peer value written
after the path's processing has loaded that step is not used for that path.

5.2 Register file
-----------------

Two write ports writing one entry in one cycle is a schedule error, reported
as ``RF_CONFLICT`` (section 6.2 of the specification). A read in the cycle of
a write to the same entry returns the old value, and the schedule never does
it except through the bypass.

5.3 Result port
---------------

When ``res_ready`` is low the stream waits, with ``res_valid`` and
``res_data`` held. The half being streamed stays held, so the next path that
needs that half waits before its magnitude phase, with ``WAIT_HELD`` set.
Specification section 6.3 gives the release time within which the path
latency holds. The
covariance and magnitudes of a path are never overwritten before its
``res_last`` (with ``STREAM_EN``) and firmware release (with
``FW_HOLD_EN``).

5.4 A new procedure during processing
-------------------------------------

``START`` while ``BUSY`` is ignored and does not change the configuration
copy. A new ``iq_sync`` rising edge while the correlator is armed re-arms it
and discards the current window (specification section 5.8 gives the edge
just after a crossing).

The radio can deliver the next procedure's tones while the current one is
still processing, for example while path 3 of a four-path procedure waits
for a held result half with ``res_ready`` low. Its tones would land on the
tone SRAM words, drift increments and channel table entries of paths not yet
combined. Once every path of the armed procedure has had its step-71 tone
judged, the tone unit drops each further tone until ``BUSY`` falls, and a
dropped tone of a path below NPATHS sets ``TONE_DROP`` (section 5.1 of the
specification gives the exact edges). The current procedure's results are
unchanged. Firmware must wait for ``BUSY`` low (or ``PROC_DONE``) before it
writes the next procedure's peer values, configuration and ``START``, and
before it lets the next procedure's tones begin, because a peer write during
``BUSY`` lands on the word of a path that may still be waiting. It reads
``TONE_DROP`` before that ``START``: when the bit is set, tones of the next
procedure arrived early and some were lost, so that procedure must be
repeated. A core reset ends ``BUSY`` and clears ``TONE_DROP``, so the
procedure in flight and any procedure whose tones arrived during it must be
repeated.

5.5 Core registers
------------------

A firmware write to ``IRQ_STATUS`` and an event that sets the same bit in one
cycle leave the bit set. A ``RELEASE`` in the cycle in which the sequencer
sets the same hold bit leaves it set.

6. Resets of one domain
=======================

No port accepts a transfer while the logic behind it is in reset. A reset
pulse of any width acts in full, because each synchronizer holds it until two
of its clock's edges after the port rises.

6.1 Fabric reset alone
----------------------

The AXI slave and the configuration registers are cleared. Both halves of the
bridge and any AXI access waiting in the core are cleared synchronously. An
access that the slave has accepted and not answered when ``rst_fabric_n``
falls gets no response, since the master is reset with the slave. An access
whose ready is high but whose handshake has not taken place when
``rst_fabric_n`` falls is not transferred, because the master drops its
valids at the fall. It never reaches the core, and a configuration register
that it addresses is cleared with the others. An access handshaken before
the fall may still take effect in the core. The core goes on with its
current procedure on its configuration copy.
``axi_bvalid``, ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``, ``axi_bresp`` and
``axi_irq`` are low at once, and ``axi_awready``, ``axi_wready`` and
``axi_arready`` from the first fabric edge after ``rst_fabric_n`` falls. All
stay low while the fabric reset or the bridge clear is active, and the slave
accepts no new access until four fabric cycles after the bridge clear ends,
as after a core reset.

6.2 Core reset alone
--------------------

Processing stops, the core registers and the results-held flags are cleared,
and ``res_valid`` and ``ts_strobe`` are low. Samples are ignored. SRAM
contents are kept but are not valid results, and a word being written when
the core reset falls may change. Both halves of the bridge are cleared
synchronously. An AXI access that the slave has accepted and not answered
completes with SLVERR (read data 0) when the bridge clear reaches the fabric,
unless the core answered it first. The slave raises no ready at a fabric edge
after ``rst_core_n`` falls, and accepts no new access until four fabric
cycles after the bridge clear ends. A ready raised before the fall is taken
at the next edge, and that access completes as above. Configuration registers
keep their values.

6.3 First access after a reset
------------------------------

An AXI access presented in the first fabric cycle after the bridge clear ends
waits, with its valid held, until the slave raises its ready, and then
completes normally.

7. Supply connection
====================

The block's supply pins are its TopMetal1 straps, a VDD and a VSS strap in
every 37.8 um, running north-south over the whole core. The chip joins them
from TopMetal2 straps that run east-west. The block's static IR-drop figure
assumes a VDD and a VSS TopMetal2 strap in every 100 um of height, each with a
via stack onto every TopMetal1 strap of its net that it crosses. A sparser
chip grid adds to the block's own drop.
