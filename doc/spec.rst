.. ============================================================================
.. spec.rst : Weevil-CSRE design specification
.. ============================================================================

=====================================
Weevil-CSRE Ranging Engine
=====================================

1. Design
=========

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It is one flat block, ``weevil_csre``, on IHP SG13G2. The
core clock ``clk_core`` runs at 144 MHz and the AXI4-Lite fabric clock
``clk_fabric`` at 72 MHz. The block holds six single-port SRAMs and about
64,000 placed standard cells (section 11.1).

IQ samples arrive on the west edge at 8 MS/s, one every 18 core cycles. The
tone unit averages each tone into the tone SRAMs. After the last tone of an
antenna path, the sequencer runs the lanes over the register file: combine
and rotate, a 128-point inverse FFT, magnitudes and the forward-backward
covariance. Results leave on the east edge as a 64-bit valid/ready stream
or are read over AXI4-Lite on the north edge. The correlator bank and the
attack detector watch the same samples and drive the timestamp strobe on the
east edge.

The lane count ``LANES`` is 2. It is a package parameter, but the schedule of
section 6.3 is written for two lanes, so no other value is supported.
Section 11 records how it was chosen.

2. Units
========

The design contains the following units, one module per file.

==================  ===========================  ==================================================
Unit                Module                       Function
==================  ===========================  ==================================================
IQ input            ``iq_input``                 registers ``iq_*`` at the west pins
Tone unit           ``tone_unit``                averages tones, writes the local half of a tone
                                                 word through a one-word buffer, records channels
Channel table       ``chan_table``               72 x 7-bit step-to-channel table
Drift unit          ``drift_unit``               phase of the repeated tone, per-step increment
Phasor table        ``sincos_table``             quarter-wave sine table, Q14 phasors
Correlator bank     ``corr_bank``                FM discriminator, eight offsets, scores, strobe
Attack detector     ``attack_detector``          mismatch accumulator per offset
Timestamp pipe      ``ts_pipe``                  fixed-latency registers to the east pin
Register file       ``regfile``                  16 x 32-bit complex words, lane, load and store
                                                 ports, bypass
Lane                ``lane`` (``LANES`` copies)  complex multiply-accumulate, write-back
Load/store          ``load_store``               SRAM arbitration, addresses, masks, captures,
                                                 results-held flags
Sequencer           ``sequencer``                fixed schedule per phase, core registers
Result streamer     ``result_stream``            64-bit valid/ready results with skid buffer
AXI slave           ``axi_slave``                AXI4-Lite on the fabric clock
Register bank       ``csr_bank``                 fabric configuration registers, read latch
Fabric bridge       ``fabric_bridge``            toggle handshake between fabric and core
SRAM wrappers       ``sram_256x48``,             macro, DOUT capture register, ``A_DLY`` tied
                    ``sram_256x64``,             to 1
                    ``sram_256x32``
BIST access         ``bist_access``              registered BIST bus, enable sequencing
Clock gate          ``clock_gate``               ``sg13g2_slgcp_1`` with test enable
Reset synchronizer  ``reset_sync``               two-flop reset synchronizer and sampler
==================  ===========================  ==================================================

3. Number formats
=================

3.1 Words
---------

A complex word is 32 bits, I in bits 31:16 and Q in bits 15:0, each a 16-bit
two's complement number. Tone values are 12-bit two's complement per part. A
phasor is Q14, so 1.0 is 16384. Wide results are 32-bit two's complement per
part.

3.2 Rounding
------------

Every write-back uses one rule. For an accumulator value ``a`` and a shift
``s``::

    r = a                          if s = 0
    r = (a + 2^(s-1)) >> s         if s > 0   (arithmetic shift, round half up)
    w = saturate(r, N)             N = 16 per part, 12 for the covariance copy,
                                   32 for wide results

``saturate(r, N)`` clips ``r`` to the range -2^(N-1) to 2^(N-1) - 1. The
rounding sum is formed at 33 bits, so it never wraps.

3.3 Lane arithmetic
-------------------

A lane multiplies two complex operands ``A`` and ``B``, either of them
optionally conjugated, and forms the real and imaginary products at full
width (33 bits), so conj(-32768) is +32768. Operand ``A`` can also be
doubled, each part shifted left by one bit and kept to 16 bits. The schedule
doubles only covariance-copy words, whose parts fit 12 bits, so the doubled
operand and its product are exact. The accumulator holds 32 bits
per part. An accumulate adds or subtracts the product and saturates the sum
to 32 bits. A saturation of the accumulator sets the sticky ``OVERFLOW``
status bit. Saturation at write-back does not.

The operand bounds of section 5 keep every accumulator below 2^31 for any
input at the ports: IFFT bins 75 to 127 are zero, so no IFFT output exceeds
about 27,150 per part and no magnitude reaches 2^31. ``OVERFLOW`` therefore
guards against configurations outside those bounds and is not expected to
rise. A clear-and-accumulate loads the
accumulator with the saturated product. Each accumulator is rounded once, on
write-back.

4. Memories
===========

4.1 Macros
----------

Six IHP single-port macros with bit mask and BIST ports hold the data. Read
data arrive 5.2 to 5.4 ns after the clock at the slow corner, so every
``A_DOUT`` goes straight into a capture register beside the macro. A read
issued in cycle *t* is in the capture register in cycle *t* + 2. ``A_DLY`` is
tied to 1.

=================  ====================================  ==============================
Instance           Macro                                 Users
=================  ====================================  ==============================
``u_tone_a``       ``RM_IHPSG13_1P_256x48_c2_bm_bist``   tone unit, AXI, load
``u_tone_b``       ``RM_IHPSG13_1P_256x48_c2_bm_bist``   tone unit, AXI, load
``u_ifft_ping``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   load, store
``u_ifft_pong``    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   load, store
``u_cov``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``   store, AXI read, result streamer
``u_mag``          ``RM_IHPSG13_1P_256x32_c2_bm_bist``   store, AXI read, result streamer
=================  ====================================  ==============================

4.2 Word maps
-------------

The tone SRAMs keep steps in time order. Path *p* uses ``u_tone_a`` for
p = 0 and 1 and ``u_tone_b`` for p = 2 and 3, at address
``{p[0], step[6:0]}``.

==========  ======================================================
Bits        Tone word field
==========  ======================================================
47:36       peer I, written over AXI
35:24       peer Q, written over AXI
23:12       local I, written by the tone unit
11:0        local Q, written by the tone unit
==========  ======================================================

Each IFFT buffer word holds two complex words, the even one in bits 31:0 and
the odd one in bits 63:32. Complex word *n* (0 to 511) of a buffer is at
address n >> 1. The buffers hold four frames of 128 complex words.

==========  =============  ========================================================
Frame       Addresses      Contents
==========  =============  ========================================================
0           0 to 63        IFFT data; the combine writes the bins of its steps
                           and the gap bins into ``u_ifft_ping`` in bit-reversed
                           order
1           64 to 127      the covariance copy, natural order, in ``u_ifft_ping``
2, 3        128 to 255     not used
==========  =============  ========================================================

A bin that no step of the path wrote keeps older data in both frames. The
loads that read such a bin write zero to the register file instead
(section 6.3), so the buffers are never zero-filled.

``u_cov`` and ``u_mag`` each hold two paths. The *n*-th path processed since
``START`` (n = 0 to 3) uses half ``n[0]``, at addresses 128 x n[0] onwards,
so consecutive paths use different halves in any processing order.
``STATUS.HALF0_PATH`` and ``HALF1_PATH`` give the path that each half holds.
A ``u_cov`` word is one covariance entry,
real part in bits 63:32 and imaginary part in bits 31:0. Entry *e* (0 to 71)
is the *e*-th pair (i, j) in the order i = 0 to 7, then j = i to 15 - i. A
``u_mag`` word is the 32-bit squared magnitude of IFFT bin *k* (0 to 127).

4.3 Results-held flags
----------------------

Each half has a stream hold bit and a firmware hold bit. When a path is done
the sequencer sets the stream hold bit of its half if ``STREAM_EN`` is set
and the firmware hold bit if ``FW_HOLD_EN`` is set. The result streamer clears
the stream hold bit with ``res_last`` of that half. Firmware clears its bit by
writing ``RELEASE0`` or ``RELEASE1``. The sequencer starts the magnitude phase
of a path only when both hold bits of its half are clear, and at that point
records the path as the one the half holds. While it waits,
``STATUS.WAIT_HELD`` is set.

5. Signal processing
====================

5.1 Tone averaging
------------------

A tone is a run of valid samples with ``iq_tone`` = 1 and the same
``iq_ant`` and ``iq_step``. A run ends at the next valid sample with another
antenna or step, or with ``iq_tone`` = 0. Idle cycles do not end a run. The
tone unit sums the first 2^k samples of the
run (k = ``TONE_LOG2``) and writes::

    local = (sum + 2^(k-1)) >> k     (k > 0; the sum itself when k = 0)

per part, which always fits 12 bits. Samples of the run after the 2^k-th are
ignored. A run that ends before 2^k samples sets the sticky ``SHORT_TONE``
status bit and writes nothing. The path is ``iq_ant``. With the average the
tone unit also records ``iq_chan`` of the completing sample in the channel
table, which all paths share. A sample with a step index above 71 is ignored
entirely. A tone sample with a step above 71 does not end a run, and a sample
with ``iq_tone`` = 0 ends it whatever its step field.

A tone is judged in the cycle in which its 2^k-th valid sample is at the
pins, and a short run in the cycle in which the sample that ends it is at the
pins. Every other rule of this section applies to tones in the order in which
they are judged.

Tones are held once the procedure has all of its tones. The hold begins with
the first tone judged after every path of the armed procedure (paths 0 to
NPATHS - 1) has had a whole step-71 tone judged since the latest ``START``
(a short run does not count), and it ends when ``BUSY`` falls. A tone judged
during the hold is dropped. It is
written neither to the tone SRAM nor to the channel table, the drift unit
does not use it as T_A or T_B, and a short run sets no ``SHORT_TONE``. A
dropped tone of a path below NPATHS sets the sticky ``TONE_DROP`` status bit,
which ``START`` clears, and a dropped tone of a path at or above NPATHS sets
nothing. The tones, increments and channels of a path that is still waiting
for its combine therefore stay as they were, and the pending store of the
last step-71 tone completes. For a tone judged within 8 cycles before or
after ``BUSY`` falls the order is free: it is either written or dropped, and
``TONE_DROP`` is set exactly when it was dropped. Tones judged while no
procedure is armed are written as usual.

5.2 Drift estimate
------------------

The procedure repeats one channel at steps ``DRIFT_A`` and ``DRIFT_B``. For
each path, when the local tone of step ``DRIFT_B`` is averaged and not
dropped (section 5.1), the drift unit
forms ``p = T_B x conj(T_A)`` exactly (25 bits per part) and its angle by
CORDIC vectoring in units of 2^-16 turn:

1. If p.re < 0: x = -p.re, y = -p.im, z = 0x8000; else x = p.re, y = p.im,
   z = 0.
2. For i = 0 to 15: if y >= 0, then x' = x + (y >> i), y' = y - (x >> i),
   z' = z + C_i; else x' = x - (y >> i), y' = y + (x >> i), z' = z - C_i.
   Shifts are arithmetic and x, y are 28-bit signed.
3. ``C_i = round(65536 x atan(2^-i) / (2 pi))``, so C_0 = 8192. z is kept
   modulo 2^16 and read as a signed angle theta.

The per-step increment is ``inc = (theta x RECIP) >> 8`` (signed, 2^-24 turn,
24 bits, arithmetic shift), where ``RECIP`` is 2^16 / (DRIFT_B - DRIFT_A)
rounded by firmware. ``START`` clears every increment to 0, so a path
whose increment was not computed since uses 0. T_A is 0 until the path's
``DRIFT_A`` tone after ``START`` is averaged. ``RECIP`` and ``FDEV`` are
unsigned.

5.3 Phasors
-----------

``sincos_table`` holds ``T[i] = round(16384 x sin(2 pi i / 1024))`` for
i = 0 to 256. A 10-bit phase ``f`` gives quadrant q = f[9:8] and index
i = f[7:0]:

=====  ===============  ===============
q      cos              sin
=====  ===============  ===============
0      T[256 - i]       T[i]
1      -T[i]            T[256 - i]
2      -T[256 - i]      -T[i]
3      T[i]             -T[256 - i]
=====  ===============  ===============

The phasor of phase ``f`` is ``cos + j sin``.

5.4 Combine
-----------

For path *p* and each step s = 0 to 71, with local tone ``L``, peer tone
``P`` and channel ``c`` of the step:

1. ``y = wb(L x P, COMBINE_SHIFT, 16)``.
2. The drift phase is ``phi = (s x inc_p) mod 2^24`` and ``f = ((phi + 2^13)
   >> 14) mod 1024``. ``x = wb(y x conj(E(f)), 14, 16)``, where E(f) is the
   phasor of 5.3.
3. ``x`` is stored at bin b = c - 2 of the IFFT frame and
   ``wb(y x conj(E(f)), 14, 12)`` at bin b of the covariance copy.

``wb(v, s, N)`` is the write-back of section 3.2. Channels 2 to 22 and 26 to
76 give bins 0 to 20 and 24 to 74. A step on another channel is dropped, and
a bin that no step writes is 0. The three gap bins are interpolated, in both
frames, each part separately, from the stored 16-bit bins 20 and 24 with Q14
weights::

    X[21] = wb(12288 X[20] + 4096 X[24], 14, N)
    X[22] = wb( 8192 X[20] + 8192 X[24], 14, N)
    X[23] = wb( 4096 X[20] + 12288 X[24], 14, N)

Bins 75 to 127 are 0. If two steps carry one channel, the later step wins.
All paths of a procedure share one channel per step, so the channel table is
not rewritten with another channel during a combine. The combine's result is
undefined if it is.

5.5 Inverse FFT
---------------

The IFFT is radix-2, decimation in time, 7 stages, with the input in
bit-reversed order and the output in natural order. Stage s = 0 to 6 has
half-size m = 2^s. For each group start g = 0, 2m, 4m, ... and k = 0 to
m - 1, with a = X[g + k], b = X[g + k + m] and twiddle W = E(k x 512 / m)::

    X'[g + k]     = wb(16384 a + b W, 15, 16)
    X'[g + k + m] = wb(16384 a - b W, 15, 16)

The shift of 15 is the Q14 scale plus the halving of each stage. The stages
alternate between the buffers, ping to pong first, so the output is in frame
0 of ``u_ifft_pong``.

5.6 Magnitudes
--------------

``M[k] = wb(X[k] x conj(X[k]), MAG_SHIFT, 32)``, real part, for k = 0 to 127.

5.7 Covariance
--------------

With the covariance copy x[0] to x[74], the forward-backward covariance of
order 16 over 60 subarrays is::

    R[i][j] = sum over k = 0..59 of
              x[k+i] conj(x[k+j]) + conj(x[k+15-i]) x[k+15-j]

and each unique entry is stored as ``wb(R[i][j], COV_SHIFT, 32)`` per part.
Because each part of the copy is at most 2047 in magnitude, every partial sum
stays below 1.03 x 10^9 and the accumulator never saturates, so any order of
summation gives the same entry, and so does one doubled product in place of
two equal ones.

The schedule forms the first row in one pass over the copy for each lag. For
lag d the product x[n-d] conj(x[n]) belongs to the forward sum for n = d to
d + 59 and to the backward sum for n = 15 to 74, so::

    R[0][d] = sum over n = d..74 of w(n) x[n-d] conj(x[n])
    w(n)    = 1 if n <= 14 or n >= d + 60, else 2

A product of weight 2 is accumulated once, with operand A doubled. The other
entries follow from the recurrence::

    R[i+1][j+1] = R[i][j] + x[60+i] conj(x[60+j]) - x[i] conj(x[j])
                          + conj(x[14-i]) x[14-j] - conj(x[74-i]) x[74-j]

kept in the accumulator at full width, with its four terms in this order.

5.8 Correlator
--------------

The correlator is armed in the cycle in which the registered ``iq_sync`` is 1
after being 0. Arming clears the counters, shift registers, scores,
metrics, ``CROSSED``, ``NO_CROSS`` and ``CROSS_OFFSET``, and the
discriminator's previous sample. A valid correlator sample in the arming
cycle is sample 0: at the pins, the sample sampled on the same edge as the
first ``iq_sync`` = 1. While armed, every valid
sample with ``iq_tone`` = 0 is a correlator sample, numbered n = 0, 1, 2 ...
from arming. Sample n belongs to offset o = n mod 8 and is bit
j = n div 8 of that offset.

The discriminator forms ``d = I[n-1] Q[n] - Q[n-1] I[n]`` exactly (25 bits)
with the previous correlator sample (0 for n = 0), and the bit
``b = 1`` if d > 0, else 0. Bit j of offset o is stored at position j of the
offset's 128-bit register. When bit j = L - 1 of an offset is stored
(L = ``SEQ_LEN``), its final score is the number of positions 0 to L - 1 at
which the register equals ``REF``. The first final score that is at least
``THRESHOLD`` crosses. Its offset is latched, ``CROSSED`` is set, and the
timestamp strobe fires. Later crossings set nothing. When offset 7 has its
final score the window closes: the correlator disarms, and if nothing crossed
``NO_CROSS`` is set. The crossing and the close of the window each raise
``CORR_DONE``.

The timestamp strobe ``ts_strobe`` is high for exactly one core cycle. If the
sample that completes the crossing offset is sampled at the pins on rising
edge 0, ``ts_strobe`` is high from rising edge 8 to rising edge 9. The
latency of 8 cycles is fixed. A re-arm whose ``iq_sync`` rise is sampled 1 to
3 cycles after that sample drops the crossing and its strobe; a rise sampled 4
or more cycles after it leaves the strobe at rising edge 8.

Until the next ``START`` after a core reset the correlator works on a
configuration copy of 0, and its outputs, ``ts_strobe`` included, have no
meaning.

5.9 Attack detector
-------------------

For each correlator sample the detector forms ``v = d >> 8`` (arithmetic),
the ideal ``u = +FDEV`` if ``REF[j]`` is 1 and ``-FDEV`` otherwise, and adds
``|v - u|`` to the metric of offset o, for bits j = 0 to L - 1. Each metric
is 24 bits and saturates at 2^24 - 1. Arming clears the metrics.

6. Lanes and register file
==========================

6.1 Lane pipeline
-----------------

Each lane has five stages.

=====  =================================================================
Stage  Work
=====  =================================================================
RD     reads operand A from the register file, doubled or not, or in
       lane 1 from the bypass, and operand B from the register file, the
       phasor or a constant, into the operand registers ``rd_a_q`` and
       ``rd_b_q``
M1     radix-4 Booth partial products of the four real products, reduced
       to carry-save form
M2     carry-propagate adds to the full-width real and imaginary products
AC     adds or subtracts the product into the accumulator, or clears it
WB     rounds and saturates into ``wb_q``, which writes the register file,
       feeds the bypass of every lane and the store port
=====  =================================================================

A dependent accumulation issues every cycle. An operand written back in
cycle *t* is read from the bypass in cycle *t* + 1 and from the register file
from cycle *t* + 2.

6.2 Register file
-----------------

The register file holds 16 complex words. It has 2 x LANES + 1 read ports
(two per lane and the store port) and LANES + 1 write ports (one per lane and
the load port). Each lane read port takes its entry a cycle ahead and
registers the one-hot select beside its multiplexer, in one copy for each 16
data bits, so that no select drives more than 16 gates. The load port writes
one entry per cycle from any SRAM capture register, even or odd half, or from
a tone word unpacked into a complex word (local or peer, each 12-bit part
sign-extended to 16 bits). A zero load writes 0 to its entry with the same
timing and reads no SRAM. The store port reads one entry per cycle, or takes
one lane's write-back, and writes half or all of an SRAM word by bit mask. A
write by two ports to one entry in one cycle is a schedule error. The
lower-numbered lane wins, and the sticky ``RF_CONFLICT`` bit is set. The
schedule never reads an entry in the cycle a lane writes it except through
the bypass, and the register file asserts this in simulation.

6.3 Schedule
------------

The paths of a procedure are processed one after another, in the order in
which their last tones (step 71) are stored. A path joins a four-entry queue
of path numbers when its step-71 tone is stored for the first time since the
latest ``START``, and a later step-71 tone of the same path leaves the queue
as it is. A path at or above NPATHS never joins it. Processing of the path at
the head of the queue starts in the first cycle in which the procedure is
armed and no path is processing. The link layer switches antennas within a
step in any order, so the last path stored waits for at most three paths
whose tones came at least one tone (18 x 2^k cycles) earlier.

Each phase issues at most one load, one store and one operation per lane in
a slot. The phases and their slots at two lanes follow. Magnitudes start
only when the half of the path is free (section 4.3), so the held wait adds
to the total.

============  ==========================================================  ==========
Phase         Work                                                        Slots
============  ==========================================================  ==========
Combine       tone loads, two products per step, bin and copy stores,     180
              gap bins
IFFT          7 stages of 64 butterflies, one load and one store a slot   980
Magnitude     128 squared magnitudes, wide stores to ``u_mag``            128
Covariance    8 passes of two lags, each a stream over the copy and the   832
              recurrence of both lags
Drain         last store reaches ``u_cov``                                16
Total                                                                     2,136
============  ==========================================================  ==========

The combine issues step s in slots 2s and 2s + 1, and lane 1 rotates it in
slot 2s + 6. The gap bins load bins 20 and 24, so they start 12 slots after
the last step's copy store, in slot 161.

The sequencer records the bins that the steps of the path wrote, and the gap
bins 21 to 23 count as written. Three kinds of load of a bin that was not
written are zero loads (section 6.2): the combine's loads of bins 20 and 24
for the gap and the IFFT's stage-0 loads, both from frame 0 of
``u_ifft_ping``, and the covariance loads from frame 1 of ``u_ifft_ping``.
Bins 75 to 127 are never written, so their stage-0 loads are always zero
loads. Every other load reads the buffer, including the later IFFT stages and
the magnitudes in frame 0 of either buffer.

Covariance pass p (0 to 7) takes lag 2p on lane 0 and lag 2p + 1 on
lane 1. Its stream loads copy word n in slot n (n = 0 to 74) into entry
n mod 16, and each lane issues the product of its lag d for word n in slot n
for every n from d on, with operand A doubled where the weight of section 5.7
is 2. The lanes write back after word 74, and lane 1's result is stored one
slot after lane 0's. The recurrence then takes 7 - p steps, and each step
issues the four terms of both lags, one operation per term and lane. The
first step of a pass loads the shared words x[60+i], x[i], x[14-i] and
x[74-i] and their partners at both lags. A later step loads only the next
shared word and the partner at lag 2p + 1 for each term, because its partner
at lag 2p is the previous step's partner at lag 2p + 1. In pass 0 the
partner at lag 0 is the shared word itself, so a later step loads one word a
term. A first step takes 8 slots in pass 0 and 12 in the others, and a later
step 4 and 8. In a later step of pass 0 both lanes write back in the same
slot, and lane 1's result is stored in the next slot.

The following table gives the share of its slots in which each phase uses
the lanes and the ports.

============  ======  ======  ======  ======
Phase         Lane 0  Lane 1  Load    Store
============  ======  ======  ======  ======
Combine       42%     41%     81%     83%
IFFT          91%     91%     91%     91%
Magnitude     100%    0%      100%    100%
Covariance    79%     78%     99%     9%
============  ======  ======  ======  ======

The IFFT is bound by both lanes and both ports, and the magnitudes by
``u_mag``, which takes one 32-bit word a slot. Ports that move a whole SRAM
word would shorten neither of them. Only the covariance would gain, and the
schedule above already meets the limit, so each port moves one complex word
a slot.

With the slot in which the held check passes, a path takes 2,137 cycles
from start to done and 2,138 from start to the next path's start. The
latency of a path is counted from its own last tone at the IQ pins to its
first result beat, with ``res_ready`` held high. Its first beat follows its
last tone by 44 cycles more than start to done, for the tone store, the start
and the first beat, so by about 2,181 cycles when it waits for no other path.
The last of four paths waits for the other three, whose tones are stored at
least 18 x 2^k cycles apart, so its first beat follows its own last tone by
at most 2,181 + 3 x 2,138 - 3 x 18 x 2^k cycles, about 8,541 at
``TONE_LOG2`` = 0, in any order of the paths. The bench's workload is such
a procedure, with the last tones of the four paths in adjacent slots.
``FIGURE path_cycles`` gives the count of its slowest path, and the limit is
9,000 cycles.

A path uses the half of the path processed two before it, and reaches its
magnitude phase no earlier than 3,299 cycles after that path's
``PATH_DONE`` (2,139 for the path between and 1,160 for its own combine and
IFFT). The stream sends a path's 136 beats well within that time. With ``FW_HOLD_EN`` set, a firmware
release within 3,299 cycles of the ``PATH_DONE`` of the half's path adds no
wait. A later release delays every path after it by the difference, and the
latency limit holds for the last of four paths while these delays add up to
at most 459 cycles, for example a release of the second path's half within
3,758 cycles of its ``PATH_DONE``.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

``clk_core`` is 144 MHz (6.944 ns). ``clk_fabric`` is 72 MHz (13.888 ns),
with its rising edges aligned with every other core edge, and is declared as
a clock generated from ``clk_core`` divided by two on its own port. Every
path between the domains is timed as synchronous. Accesses from the AXI slave
to the core cross by the toggle handshake of ``fabric_bridge``, so that
neither side depends on the phase.

7.2 Resets
----------

Each domain has an asynchronous active-low reset port (``rst_core_n``,
``rst_fabric_n``). A ``reset_sync`` in the domain asserts the domain reset
asynchronously and releases it two edges after the port rises. The core
reset has one branch for each group of units in the table below, 15 at two
lanes. Each branch has its own two-stage synchronizer and its own test-mode
selection, which sit with its units, so that no recovery path crosses the
die and no selection drives more than about 500 reset pins before the flow
buffers it. A release close to a clock edge can reach the branches one edge
apart. This is harmless, since the engine is idle after a core reset until
``START`` arrives through the bridge, which opens later.

=====================  ===========================================================
Branch                 Units
=====================  ===========================================================
``BRANCH_SCHEDULE``    sequencer schedule: state, slot decode, channel and bins
``BRANCH_LANE_LINE``   sequencer lane and phasor delay lines
``BRANCH_STORE_LINE``  sequencer load and store delay lines, store select
``BRANCH_REGISTERS``   sequencer core registers, status and configuration shadow
``BRANCH_REGFILE``     register file, with its read selects
``BRANCH_LOAD_STORE``  load/store
``BRANCH_RESULT``      result streamer
``BRANCH_LANE`` + n    lane n
``BRANCH_BIST``        BIST access
``BRANCH_CORR``        correlator bank and timestamp pipe
``BRANCH_ATTACK``      attack detector
``BRANCH_TONE``        IQ input and tone unit
``BRANCH_CHAN``        channel table
``BRANCH_DRIFT``       drift unit
=====================  ===========================================================

Each ``reset_sync`` also forms a synchronous clear by sampling its first
release register in two flops without a reset. The release register holds a
reset pulse of any width until two edges after the port rises, so every
pulse clears in full. The core clock forms ``bridge_clear`` from the clears
of ``u_rst_core`` and of ``u_rst_fabric_in_core`` (the fabric reset on the
core clock), in one register copy for the core and one for each half of the
bridge. It clears both bridge halves, any access waiting in them and every
flop whose output the fabric reads. The fabric clock's clear of
``u_rst_fabric`` clears the configuration registers and the AXI slave's
ready, handshake and bridge registers. The core reset also reaches the fabric clock
through ``u_rst_core_in_fabric``, asserted at once, which only the slave's two
ready registers read, so that no ready rises at a fabric edge after
``rst_core_n`` falls.

No register whose output reaches the gate enable or the data of a bridge
register or of a configuration register has an asynchronous reset: the
slave's ready, handshake and bridge registers, and the core's accept, issue
and response registers in the sequencer and in load/store. They are cleared by the
sampled clears or not at all. An asynchronous reset therefore never changes
a flop that the other domain reads, or the inputs of such a flop, at an
untimed moment, and every path from a clear to its users is timed. A reset
port that falls close to a clock edge reaches the two ready registers as data;
there is one register for each direction and the directions are exclusive, so
either outcome leaves the pins and the slave in step. The master drops its
valids at once when ``rst_fabric_n`` falls, so a ready cycle can end without
a handshake. The slave's handshake register samples the valid pins at the
edge that ends the ready cycle, and the bridge takes an access only in the
fabric cycle after a handshake that took place. In ``test_mode`` the
domain resets are taken from the reset ports directly. The sampled clears
have no test-mode bypass, since they reach their users only through scan
flops. Interface section 6 gives what each reset alone does at the ports.

7.3 Modes
---------

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 25 MHz (40 ns) from the tester. In ``capture``
``scan_en`` is 0 and ``test_mode`` is 1, with both clocks again at 40 ns from
the tester, so that the resets bypass their synchronizers and every clock
gate follows its functional enable. Register banks are clock-gated by
``clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``) as section
7.4 gives. Every flop is a scan flop. There are eight chains, each within
one clock domain: chains 0 to 6 on ``clk_core`` and chain 7 on
``clk_fabric``. The scan ports stand in the RTL, with ``scan_out`` tied low
until the flow stitches the chains.

7.4 Clock gating
----------------

On the four-path workload of release 1.2, 94% of the block's 58.3 mW went
into the clock tree and the flops' clock pins, while the flops took a new
value in 5.7% of their cycles on average (``make activity-report``). Every
register group that holds its value in most cycles therefore sits behind a
``clock_gate``. Gating changes no value of any register in any cycle. A
gate's enable is high in every cycle in which a register behind it may take
a new value, and a read of a gated register returns its held value exactly
as before.

There are two kinds of gate, given in the following table.

=====  ========================================================================
Kind   Rule
=====  ========================================================================
load   The enable is the group's load condition. The registers behind the
       gate have no hold path of their own and load their next value at every
       gated edge, so the gate does the holding.
idle   The enable covers every cycle in which the group or its unit can
       change, and the registers keep their own load conditions or load every
       cycle.
=====  ========================================================================

A load gate held open changes register values that the testbench sees, and
any gate held closed stops its unit. An idle gate held open changes only
power, so the duty of every gate enable in the workload run is bounded
(section 7.5). Enables come from flops or from a few levels of logic after
them, since each enable is timed against the gate's own clock, which
arrives ahead of its registers' clock. Where a load condition lies deep, a
flop computes it one cycle ahead.

The gates of each unit are given in the following tables. Every gate takes
the free clock of its domain (``clk``). New flops named in an enable reset
with their unit to the value given.

7.4.1 Sequencer, load/store, result streamer and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==============================  =============================================  ====
Gate                               Registers                       Enable                                         Kind
=================================  ==============================  =============================================  ====
``u_sequencer.u_gate_schedule``    lane, store and phase delay     the schedule is not idle (``state_copy_q``)    idle
                                   lines, load op, store select,
                                   bin marks
``u_sequencer.u_gate_phase``       drift phase ``phi_q``, written  a phase step, or the first idle cycle after    load
                                   bins ``written_q``              one (new flop ``drift_dirty_q``, 0)
``u_sequencer.u_gate_response``    bus response                    a core register access is accepted             idle
``u_load_store.u_gate_response``   bus response                    a window access is accepted or issued to an    idle
                                                                   SRAM
``u_load_store.u_gate_access``     window access registers         a window access is accepted                    idle
``u_load_store.u_gate_tone_data``  tone write data and mask        a tone write is granted, or an AXI tone write  idle
                                                                   waits
``u_result_stream.g_buffer[k]``    beat buffer entry k             a beat is pushed into entry k                  load
``u_result_stream.u_gate_low``     low magnitude word              a low magnitude word arrives                   idle
``u_result_stream.u_gate_read``    read index, address and flags   a stream read is granted, or the stream        load
                                                                   rewinds (new flop ``rewind_q``, 1)
``u_regfile.g_read[p]``            read selects of port p          port p reads, or read in the cycle before      idle
``u_regfile.u_gate_load``          load select                     the load port writes, or wrote in the cycle    idle
                                                                   before
=================================  ==============================  =============================================  ====

7.4.2 Drift unit, correlator, attack detector, tone unit and phasor table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ================================  ==============================================  ====
Gate                                 Registers                         Enable                                          Kind
===================================  ================================  ==============================================  ====
``u_drift_unit.u_gate_unit``         tone steps, event, product,       START, a tone event, any stage busy, or a       idle
                                     scale and weight registers        weight not zero, and the three edges after
                                                                       START or reset (new flops ``wake_q``, 111, and
                                                                       ``weights_live_q``, 1)
``u_drift_unit.gen_first[p]``        first tone of path p              START, or the first tone of path p arrives      load
``u_drift_unit.gen_increment[p]``    increment of path p               START, or the last scale step of path p         load
``u_drift_unit.u_gate_acc``          product sums                      a product is accumulated                        load
``u_drift_unit.u_gate_rotate``       rotation control, angle, shifts,  START, or a rotation is loaded or runs          load
                                     angle result
``u_drift_unit.u_gate_cordic``       rotation operands and signs       a rotation is loaded, or an operand is not      idle
                                                                       zero (new flop ``xy_live_q``, 1)
``u_corr_bank.u_gate_unit``          control of stages 1 to 3 and      the correlator is armed, collecting or still    idle
                                     stage 2 counts                    draining its stages, and the two edges after
                                                                       START or reset (new flops ``wake_q``, 11)
``u_corr_bank.u_gate_window``        sample count and reference group  the reference is armed, or a candidate sample   load
                                                                       is accepted
``u_corr_bank.u_gate_previous``      previous sample and difference    a candidate sample arrives                      idle
``u_corr_bank.u_gate_status``        scores, crossing flags and        armed, a stage 3 result, or done                idle
                                     offset
``u_corr_bank.u_gate_config``        tap mask, thresholds, sequence    START                                           idle
                                     length
``u_attack_detector.gen_metric[o]``  metric and saturation of offset   arming, or a metric add for offset o            load
                                     o
``u_attack_detector.u_gate_config``  deviation and sequence length     START                                           idle
``u_tone_unit.u_gate_sum``           tone sums                         a sample is taken                               load
``u_tone_unit.u_gate_event``         tone event and channel record     an average is ready                             idle
``u_tone_unit.u_gate_write``         tone write data and address       a staged tone moves to the buffer               load
``u_tone_unit.u_gate_run``           run and done registers            a sample is seen                                load
``u_tone_unit.u_gate_config``        run length and step               START                                           idle
``u_sincos_table.u_gate_phasor``     the three table stages            the phase moved, or moved one or two cycles     idle
                                                                       before (new flops, 1)
===================================  ================================  ==============================================  ====

7.4.3 Configuration, AXI slave, bridge, BIST, SRAM capture and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  =============================  =============================================  ====
Gate                             Registers                      Enable                                         Kind
===============================  =============================  =============================================  ====
``u_csr_bank.u_gate_cfg_drift``  drift configuration word       bridge clear, or a write to the word           load
``u_csr_bank.u_gate_cfg_corr``   correlator configuration word  bridge clear, or a write to the word           load
``u_csr_bank.u_gate_cfg``        processing and shift words     bridge clear, or a write to either word        load
``u_csr_bank.g_ref[w]``          reference word w               bridge clear, or a write to the word           load
``u_csr_bank.u_gate_latch``      read latch                     bridge clear, or a wide read answers           idle
``u_axi_slave.u_gate_rdata``     read data and response         a read answers                                 load
``u_bridge.u_gate_req``          fabric request and its toggle  a request is sent, or the fabric half clears   load
``u_bridge.u_gate_resp``         core response and its toggle   a response is taken, or the core half clears   load
``u_bridge.u_gate_bus_req``      core copy of the request       a request is open, or a fabric clear was seen  idle
                                                                (new flop ``clear_taken_q``)
SRAM wrapper ``u_gate_dout``     capture register of each SRAM  the SRAM was read in the cycle before (new     idle
                                                                flop ``read_q``, no reset)
``u_bist.u_gate_dout``           BIST read-out register         the selected capture register or the select    idle
                                                                moved (new flops, 1)
lane ``u_gate_lane``             lane and write-back control    an op or a non-idle op field enters, or one    idle
                                 except ``wb_pick_q``           did in the last five cycles (new flop
                                                                ``op_busy_q`` one stage ahead, 0, and counter
                                                                ``drain_q`` on ``clk``, 5)
===============================  =============================  =============================================  ====

The existing register-file entry, store, result data, channel table,
correlator bank, lane and configuration shadow gates keep their enables.

The unit gates of the lanes, the drift unit and the correlator stand beside
the finer gates of their unit rather than ahead of them. With the finer
gates below their unit gates (run 44), the tree builder delayed every other
branch to match the deeper gated branches: the ``clk_core`` skew at the tree
was 0.910 ns at the slow corner against 0.607 ns with them beside (run 45),
with 1,731 hold buffers against 1,301. A unit gate ahead would only have
stopped the clock of some 20 gate pins.

Three enables cross between the clocks, and each is timed as a synchronous
path with the crossing's 0.42 ns uncertainty. The read latch and AXI read
data gates on ``clk_fabric`` take their enables from the bridge's core-side
response flops, and the bridge's request copy gate on ``clk_core`` takes its
enable from the fabric-side busy flop.

Groups stay on the free clock where they load in most cycles or follow their
pins (the IQ sample, AXI and BIST pin registers, the correlator's and tone
unit's sample stages, the drift rotation's angle accumulator), where a group
has fewer than about 16 flops, and for every synchronizer.

In ``shift`` ``scan_en`` opens every gate. In ``capture`` each gate follows
its enable as computed from the scanned state. A reset of either domain
reaches every register behind a gate at once, as before. After it, every
enable is low except those of new flops that reset to 1, which keep their
gates open for the edges in which registers without a reset settle, and
those with a clear term (the configuration words and the bridge), which stay
open while their clear is high. A configuration write while a unit's gate
is closed lands in the fabric's configuration registers and reaches the
units at START, which opens every gate that copies it.

7.5 Clock gate checks
---------------------

Three checks hold the gating to this section.

=====================  =======================================================
Check                  Fails when
=====================  =======================================================
``gate-check``         any register common to this RTL and release 1.2's
                       differs in value after any clock edge of any of the
                       testbench's runs, both designs run in lockstep on the
                       same inputs
``activity-report``    the workload run fails, or a gate's enable duty
                       exceeds its bound in ``scripts/gate_duty.txt``
``gate-faults``        with one gate group held closed, every run passes, or
                       with one load gate group held open, every run passes,
                       or with one idle gate group held open, the workload
                       run keeps every duty within its bound
=====================  =======================================================

7.6 Clock tree
--------------

Each clock enters through one ``sg13g2_buf_16`` placed beside its pin on the
north edge, and the tree builder runs a buffered trunk from there to the
middle of the registers. Liberty allows eight loads on any net, the clock
included, so each leaf buffer drives at most eight flops within 60 um. The
sizes follow from the loads in the following table (slow corner).

=================  ======================================  ====================
Stage              Load                                    Cell
=================  ======================================  ====================
root               trunk wire to the middle of the         ``sg13g2_buf_16``
                   registers
trunk and branch   eight buffer inputs and up to 200 um    ``sg13g2_buf_8``
                   of wire
leaf               eight clock pins of 2.7 fF and the      ``sg13g2_buf_4``
                   wire of a 60 um cluster, about 45 fF
SRAM tap           the wire from the tap to the SRAM's     ``sg13g2_buf_16``
                   clock pin
=================  ======================================  ====================

Every clock gate is moved to the mean position of the clock pins it drives
before the tree is built, and its subtree is built below it. A gate whose
enable driver lies across an SRAM from that position stays where the placer
put it, beside its enable logic: the gate's setup check gives the enable one
period less the gated subtree's insertion, and an enable net that runs round
an SRAM then misses it. Such a gate drives its subtree through an
``sg13g2_buf_16`` beside it, since the gate's own cell is too weak for the
trunk to its registers. The tree builder
balances the gated subtrees against the free registers. The SRAM clock pins
are left off the tree, since the builder would otherwise balance them with
the gates against the registers. Once the tree stands, each SRAM joins the
leaf nearest its pin and then moves up the tree to the first tap that leads
the registers' mean arrival by 0.5 to 0.8 ns. Clock nets route on Metal3 to
Metal5, whose mean resistance is a third of Metal2's and where the clock
shares little capacity, so no non-default rule is needed. The tree uses no
dummy loads.

8. Floorplan
============

The outline is a rectangle with aspect ratio 1.6:1, long side east-west. The
core is sized so that the synthesized standard cells plus the SRAMs fill 52%
of it. The SRAMs take 470,730 um2.

::

   north  [ IFFT_PING  R0 ]  AXI pins  [ IFFT_PONG  R0 ]
   west   [TONE_A R0]                                      east
   iq_* ->  tone unit     register file and lanes     result streamer -> res_*
          [TONE_B MX]
   south    scan and BIST pins  [ COV  MX ]  [ MAG  MX ]

================  ==================================================  ===========
Macro             Place                                               Orientation
================  ==================================================  ===========
``u_ifft_ping``   north-west corner                                   R0
``u_ifft_pong``   north-east corner, at least 80 um from ping         R0
``u_tone_a``      west edge, upper of a face-to-face pair             R0
``u_tone_b``      west edge, lower of the pair                        MX
``u_cov``         south row, east of the scan and BIST pins            MX
``u_mag``         south row, east of ``u_cov``                         MX
================  ==================================================  ===========

Every SRAM's pins face the logic. Channels beside macros are at least 40 um.
The derived core and die sizes are recorded in section 11 from the first
synthesis.

Global placement binds four groups of cells to regions, given in the
following table. The east and west boxes keep the port registers beside
their pins, and the middle box keeps each timestamp stage within half the
block's width (1,018 um).

===============  ==============================================  ==============================================
Region           Box                                             Cells
===============  ==============================================  ==============================================
``iq_ports``     100 um along the west edge, between the tone    ``u_iq_input``
                 SRAMs less a 40 um channel
``east_ports``   80 by 302 um on the east edge, above            ``res_data``, ``res_valid``, ``res_last`` and
                 ``u_mag``'s channel                             ``ts_strobe`` registers, and the result stream
                                                                 cells that drive their D inputs
``ts_middle``    80 by 159 um west of ``u_ifft_pong``'s west     middle timestamp register
                 side, level with ``east_ports``
``rf_lanes``     under ``u_ifft_pong``, west of                  register file and both lanes
                 ``east_ports``, between the north and south
                 SRAMs less a 40 um channel
===============  ==============================================  ==============================================

9. Power grid
=============

The block's supply pins are its TopMetal1 straps and ring sides, and the
chip joins them from TopMetal2 (interface section 7). Signals route on
Metal1 to Metal5. Static IR drop is at most 3% per rail at the slow corner's
power, fed where the chip's TopMetal2 crosses the block's TopMetal1 straps.

The Metal1 rails climb straight to the TopMetal1 straps. A Metal5 strap
across the rows would cut the via stacks of the other net's rails beside it,
so Metal5 carries straps only in the ring and over the SRAMs, whose supply
pins run upright on Metal4. The grid as built (``flow/pdn.tcl``, run 16) is
given in the following table.

================  ==========================================================
Part              Build
================  ==========================================================
Rails             Metal1, 0.44 um, on the row edges, VDD and VSS alternating
                  every 3.78 um
TopMetal1 straps  2.2 um wide, north-south across the core and the ring, a
                  VDD and a VSS strap in every 37.8 um, 18.9 um apart, the
                  first (VSS) 13.6 um from the core's west edge
Via stacks        Via1 to Via4 with five cuts each and TopVia1 with two
                  cuts, at each crossing of a rail with a strap of its net
Ring              5.0 um wide, 2.0 um apart and 4.5 um outside the core,
                  Metal5 on the north and south sides and TopMetal1 on the
                  east and west sides, VDD outside
SRAM grid         Metal5 straps 2.2 um wide over each SRAM, a VDD and a VSS
                  strap in every 15 um, joined to the SRAM's Metal4 supply
                  pins below and the TopMetal1 straps above
================  ==========================================================

The strap pitch of 37.8 um puts straps of both nets into the 80 um gap
between ``u_cov`` and ``u_mag``, which holds rows. The width of 2.2 um takes
two TopVia1 cuts across the strap with the kit's enclosure, which needs at
least 2.10 um. Each stack lands 1.93 um wide pads on Metal2 to Metal5, so
each strap takes five or six Metal2 and Metal4 tracks along its length in
the rows, 551 of the 4,158 tracks across the core (13%) on each of the two
layers. On Metal3 and Metal5 a stack takes the track on its rail and the one
on each side for about 2.5 um.

Run 42 measured a static drop of 0.094% on VDD and 0.072% on VSS at the slow
corner's power on the four-path workload (58.3 mW), fed at the crossings of
TopMetal2 straps every 100 um (run 40: 0.102% and 0.101% at 57.9 mW). The
SRAMs enter that analysis as their
abstracts, which draw their current at their Metal4 supply pins, so the drop
inside them is not included and the figures are estimates there.

10. Timing budget
=================

All targets hold at the slow corner (1.08 V, 125 C) with 5% OCV. Hold is also
met at the fast corner (1.32 V, -40 C). The kit characterizes the SRAMs at
1.32 V and -55 C only, so sign-off's fast corner times the macros with that
view and the standard cells at -40 C. The typical corner uses the macros'
1.20 V, 25 C view, which matches the cells'.

======================================  ==============
Item                                    Budget
======================================  ==============
core clock period                       6.944 ns
fabric clock period                     13.888 ns
setup uncertainty, core / fabric        0.21 / 0.42 ns
hold uncertainty                        0.05 ns
west IQ input delay                     2.8 ns
east output and ``res_ready`` delay     3.5 ns
AXI4-Lite input and output delay        6.2 ns
SRAM clock tap ahead of registers       0.5 to 0.8 ns
timestamp latency                       8 core cycles
======================================  ==============

The SRAM read path and the lane's M1 stage have the least margin. Every input
port except ``res_ready``, ``axi_rready`` and ``axi_bready`` is registered at
its pin. The result and timestamp outputs on the east edge come from
registers held beside their pins (section 8). The AXI, BIST and scan outputs
come from registers that the placer puts beside their logic, up to 438 um
(``axi_rdata``), 998 um (``bist_dout``) and 1,275 um (``scan_out``) from
their pins in run 42, within their port budgets. The three
ready inputs act on their output registers in the same cycle, so that a
transfer completes on the edge at which valid and ready are both high. The
timestamp registers are spaced so that no stage spans more than half the
block width.

11. Implementation record
=========================

11.1 Lane count
---------------

The first synthesis (run 1 in ``runs/runs.csv``) gave 62,606 cells at two
lanes, 7,059 of them buffers, against about 32,000 planned. Each lane took
about 8,700 cells, and a third lane would also widen the register file by two
read ports and one write port. ``LANES`` is therefore 2, the value nearest
32,000 placed cells, and the planned size was corrected to about 64,000
cells. The first schedule at two lanes took 2,987 cycles from the last tone of
path 0 to its first result (bench run ``workload``, run 16). The paths of a
procedure are processed one after another, so counted from its own last
tone, path 3 of a four-path procedure waited for the other three and missed
9,000 cycles (finding 14 of the design review). Section 6.3 gives the schedule
that replaces it without a third lane, with the paths taken in the order of
their last tones (finding 15). On the RTL that follows it, the slowest path
of the four-path workload takes 8,541 cycles (bench run ``workload``).

11.2 Derived floorplan
----------------------

``flow/floorplan.tcl`` sizes the core from the synthesized netlist, leaving
out the buffers that synthesis inserts and the flow removes, with the 1.6:1
aspect ratio, and snaps it to the row grid. The die adds a margin of whole
sites and rows, about 20 um, on every side for the power ring. The following
figures are from run 16.

=======================================  ==================
Item                                     Value
=======================================  ==================
standard-cell area at the floorplan      823,251 um2
SRAM area                                470,730 um2
core                                     1,995.84 x 1,247.40 um
utilization at the floorplan             52.0%
die                                      2,036.16 x 1,292.76 um
channels beside macros                   at least 40 um
channel between the tone SRAMs           400 um
north pin gap between the IFFT buffers   at least 80 um
widest macro row with its end channels   1,729 um
=======================================  ==================

The tone SRAMs first stood 120 um apart. Both turn their pin edges into that
channel, and global routing overflowed there (run 8). At 280 and 400 um it
routed with no overflow, and 400 um also kept setup after the global-route
repair (runs 9 and 10).

11.3 RTL freeze and frozen outline
----------------------------------

The RTL is frozen at commit 7dd877c, the RTL of run 10. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. The outline is frozen with it, as the following table gives it.

=======================================  ==================
Item                                     Frozen value
=======================================  ==================
die                                      2,036.16 x 1,292.76 um
die area                                 2,632,266 um2
core                                     1,995.84 x 1,247.40 um
core origin in the die                   (20.16, 22.68) um
core aspect ratio                        1.600
utilization at the floorplan             52.0%
=======================================  ==================

The table first gave a die 2,035.68 um wide, taken from the core of run 7,
whose RTL synthesized to 823,130 um2. The frozen RTL synthesizes to
823,251 um2, which at 52% and 1.6:1 needs 4,157.01 sites across, so the
floorplan rounds the core up to 4,158 sites, 1,995.84 um. The database,
GDS and LEF view of run 16 are therefore all 2,036.16 um wide, and sign-off
measured a die area of 2,632,266 um2 on runs 10 and 16. The floorplan now
keeps this die whatever the synthesized area (``FROZEN_DIE``), since an area
about 6 um2 smaller would have narrowed the core by a site.

11.4 Repair on the routed database
----------------------------------

The repairs before routing time the wires with RC fitted to the sign-off
command's extraction (``flow/rc_fitted.tcl``). ``make eco`` then repairs the
routed database against the command's own extraction of it (``signoff run
--only parasitics``), one SPEF for each corner, so that the repair sees the
corner RC that sign-off times with. The flow's own extraction at nominal RC
reads setup better than sign-off's slow corner.

``flow/eco.tcl`` runs in rounds. The first round reads the routed database,
each further round the last round's result, each on a fresh extraction. A
round's repair times new and changed nets on placement estimates, and their
routed wires can come out slower, so a round's result is known clean only
when the next round finds nothing to mend on its extraction. The rounds
therefore go on until a round from the second on finds nothing to mend, up
to ``ECO_ROUNDS`` rounds (5); that round writes its input unchanged and a
``.clean`` marker. The first round does not end the rounds, since only
later rounds split the nets over the fan-out limit in any mode
(``ECO_WIDE_NETS``, step 7). If the last allowed round still mended
something, sign-off judges its result. Finishing starts from the last
round's result; when a round fails, it starts from the last database
written, and ``make signoff`` fails. A round takes these steps:

1. Reads the extraction at each corner and collects the nets under markers
   that the router left in the input.
2. Writes its input unchanged, with the ``.clean`` marker, when there is no
   router marker, no setup, hold, slew, capacitance or fan-out miss, no row
   segment beside an SRAM's side, no register over the clock slew limit of
   step 5, no port register over the aim of step 6 and, when step 7
   applies, no net over 8 loads.
3. Times every net that the repair makes or changes on placement estimates,
   every other net on the extraction. Without the estimates the repair
   times new fan-out buffers with no wire.
4. Cuts every row segment whose n-well faces an SRAM's top or bottom edge
   with less than the 1.80 um of rule NW.b1 between the n-wells
   (``flow/well_gap.tcl``; the floorplan cuts these already), and every row
   segment within 2.40 um of an SRAM's east or west side, where the rows
   begin 2.08 to 2.24 um away. A cell's n-well reaches 0.39 um past its edge
   and the SRAM's about 0.09 um past its box, so 1.80 + 0.39 + 0.09 =
   2.28 um is needed there. The cells on a cut segment are legalised again.
5. Repairs slew, capacitance and fan-out with no buffer below sg13g2_buf_4:
   a weak driver on a long estimated wire turns the longer routed wire into
   up to 0.4 ns of setup. Delay cells, which the design repair would take
   in place of the small buffers, are held back until the hold repair. Nets
   with slew violators and over 8 loads get a buffer for each group of
   loads by position, and clock buffers over fan-out 8 a twin for each
   further group of sinks. Registers whose clock slew exceeds sign-off's
   0.15 ns at a loaded corner get a buffer of their own on a clock trunk
   net, or, on a leaf net, one for each group within 80 um.
6. Sizes up the clock buffers of late port registers. The port paths are
   every input and output except the clocks (``clk_core``, ``clk_fabric``),
   the resets (``rst_core_n``, ``rst_fabric_n``), ``scan_en`` and
   ``test_mode``: the resets are timed by their own bound, and ``scan_en``
   and ``test_mode`` are held by case analysis. The scan ports are timed
   with a budget in the functional mode, so the first and last register of
   each scan chain are port registers. Sign-off holds each port register's
   clock to within 0.5 ns of its clock's mean at every corner; the repair
   aims at 0.40 ns. While a port register is over the aim, the nearest
   buffer with a larger size on its clock path, within three buffers of it,
   takes the next size. The next size of a weak leaf buffer or its parent
   takes 0.05 to 0.12 ns off. Clock gates and the tree's root keep theirs.
7. With ``ECO_WIDE_NETS`` set, splits by position every signal net over 8
   loads whatever the mode. The flow times its own mode with ``test_mode``
   low, where the core reset's shared test-mode selection drives a
   constant; sign-off's shift mode times its 15 loads against the fan-out
   limit of 8. Made in the first of several rounds, the split would change
   that round's repair and reroute, and the next round's reroute can cost
   setup.
8. Repairs the design again, buffers each SRAM output over its capacitance
   limit and each SRAM input over its slew limit beside the SRAM's edge,
   and sizes each driver still over a limit, other than on a clock net or
   an SRAM, to the next size of its cell.
9. Sizes every sg13g2_buf_1 or _2 other than a hold buffer on the worst 200
   paths with less than 0.3 ns of setup slack to sg13g2_buf_4, for the
   reason of step 5. Then repairs setup and hold with the flow's margins,
   0.10 and 0.05 ns. A hold margin of 0.15 ns inserts over ten times as
   many hold buffers and costs more setup than it gains.
10. Legalises with every unchanged cell locked, so that only new, resized
    and displaced cells move.
11. Routes again every net whose pins or cells changed and every net under
    a router marker. Other nets keep their wires, since routing all of them
    again lengthens nets and leaves slew and capacitance misses. Should the
    router refuse a kept wire (DRT-1010), the SRAM and port nets are routed
    again, then every signal net. Antennas are repaired in up to three
    rounds.
12. Places the fill cells and writes the database ahead of the flow's own
    extraction, which drops the router's patches that sign-off's routing
    check needs. Then reports slack on that extraction.
