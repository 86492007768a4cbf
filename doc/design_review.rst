.. ============================================================================
.. design_review.rst : review findings and the checks that cover them
.. ============================================================================

=====================================
Weevil-CSRE Design Review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. Each finding below was fixed in the plan.
The last column names the bench run (``+test=`` of ``tb/weevil_tb.sv``), the
assertion or the flow run that exercises it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A peer write waits in the core when ``rst_fabric_n`` pulses. The fabric
       copies of the toggles clear, the core later flips its acknowledge, and
       the next write after the reset is taken as done and lost.
     - high
     - Each reset reaches the other domain, and either clears both bridge
       halves and every waiting access. The ready outputs stay low meanwhile.
     - run ``resets``: each reset alone with a transfer in flight, then an
       access in the first cycle after release
   * - 2
     - Full-scale tones give R[0][0] of 7.65 x 10^9, which wraps a 32-bit
       accumulator. A butterfly with Q15 twiddles needs 2.59 x 10^9.
     - high
     - Saturating accumulate with sticky ``OVERFLOW``, Q14 phasors, and a
       covariance copy saturated to 12 bits, which bounds every sum.
     - run ``fullscale``: full-scale tones and IFFT inputs against the model,
       with saturating write-backs. A case that sets ``OVERFLOW`` cannot be
       built from the ports, because the bounds of specification section 3.3
       keep every accumulator below 2^31. It is listed as open.
   * - 3
     - ``res_ready`` low for 1,500 cycles while the next path runs. Its
       covariance phase rewrites ``u_cov`` inside the frame being sent.
     - high
     - Only the 72 unique entries are stored, so ``u_cov`` and ``u_mag`` hold
       two paths in halves. A half is held until every enabled consumer
       releases it.
     - run ``backpressure``: ``res_ready`` low 2,000 cycles mid-frame across
       four paths, and AXI readout racing the next path
   * - 4
     - Tones in step order land in the wrong IFFT bins when the channel order
       is shuffled.
     - high
     - ``iq_chan`` is recorded per step. The combine stores each product at
       bin c - 2, interpolates the gap and zero-fills to 128. Finding 14
       replaced the zero fill by zero loads of the bins that no step wrote.
     - run ``channels``: shuffled order with a single-path delay, peak in the
       expected bin
   * - 5
     - Two IFFT buffers with a 200 um gap and end channels need 1,849 um, wider
       than the 52% core.
     - high
     - The AXI gap shrinks to what its pins need (at least 80 um) and the
       buffers sit in the north corners, for a 1,649 um row.
     - flow run through placement from the synthesized netlist, with the
       floorplan check in CI (``make check-floorplan``)
   * - 6
     - The combine reads a tone SRAM every cycle while the last tone of the
       next path is written to it, so a tone is lost or a load is late.
     - medium
     - The load unit reads each tone word once and unpacks both halves. The
       tone unit writes through a one-word buffer in the next idle cycle.
     - run ``backpressure``: processing of path 0 overlaps the tones of paths
       1 to 3, with exact results
   * - 7
     - Offsets 2 to 6 all cross on a clean sequence, 18 cycles apart, so the
       strobe rises five times.
     - medium
     - Arming on ``iq_sync``, one strobe at the first crossing with fixed
       latency, final scores latched, ``NO_CROSS`` when nothing crosses.
     - run ``corr``: one strobe for five crossing offsets, none for none, the
       latency figure in every run with a strobe
   * - 8
     - ``bist_en`` rises while the tone unit writes, although the SRAM allows
       no access in the cycle before or after ``A_BIST_EN`` changes.
     - medium
     - ``bist_en`` passes two registers, the first blocking every enable, with
       one more blocked cycle after each change.
     - run ``bist`` with the assertion in ``bist_access`` that no enable is
       high next to a change of ``A_BIST_EN``

2. Second review
================

A second reading of the plan and the requirements found four more cases.
Each held for the plan and was fixed in the specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - A core reset alone clears the bridge while the AXI slave still owes a
       response, so ``RVALID`` never rises. The plan also asked for SLVERR and
       for low ready outputs in the same period.
     - high
     - The slave completes an accepted access with SLVERR when the bridge
       clear arrives, and accepts nothing new until four cycles after it ends.
     - run ``resets``: core reset with an AXI read waiting in the core
   * - 10
     - An asynchronous reset of one domain clears bridge flops that the other
       domain samples, inside its setup window.
     - high
     - Each domain samples both resets in flops and clears its bridge half,
       waiting accesses and every flop the other domain reads synchronously.
     - run ``resets``; the crossing check of the sign-off run after layout
   * - 11
     - With four paths the stream releases a half while firmware still reads
       it, or firmware releases a half the stream has not sent.
     - high
     - Separate stream and firmware hold bits per half, each with its enable.
       A half is reused only when every enabled consumer has released it.
     - run ``backpressure`` with both consumers enabled
   * - 12
     - A ready input registered at its pin reaches the output register a
       cycle late, so ``RVALID`` stays high after a completed transfer and the
       master takes a second response.
     - high
     - ``res_ready``, ``axi_rready`` and ``axi_bready`` are not registered and
       act on their output registers in the same cycle.
     - run ``axi`` with ``axi_rready`` held high over back-to-back reads

3. Cases found after the RTL freeze
===================================

The second review's case of tones arriving for the next procedure had no fix
in the specification when the RTL was frozen. The fix was written into
section 5.1 of the specification and section 5.4 of the interface, and a
reviewer with no part in it then worked concrete cases through the changed
sections against the requirements. That reading showed eight faults in the
first text, each fixed in the text before any RTL change: dropped tones
still fed the drift unit; the hold began at a store, which can come 31
cycles after the average, so a next-procedure tone could slip in; antennas
at or above NPATHS set ``TONE_DROP`` on every procedure; a short run during
the hold set ``SHORT_TONE``; neither edge of the hold was defined at the
pins; the step-71 tones were not limited to those since the latest
``START``; ``START``'s clear list and the core reset case left out
``TONE_DROP``; and peer writes for the next procedure were not covered. The
same reading found that the schedule misses the path latency of the
requirements, entered as finding 14, whose fix was written into section 6.3
of the specification before any RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - ``START`` while ``BUSY`` is ignored, but the radio delivers the next
       procedure's tones anyway. The tone unit writes them at the
       ``{path[0], step}`` words of paths that are not combined yet (path 3
       of a four-path procedure waiting on a held result half while
       ``res_ready`` is low), over their drift increments and over the
       channel table that all paths share.
     - high
     - Once every path of the armed procedure has had its step-71 tone
       judged, each further tone is dropped until ``BUSY`` falls, and one of
       a path below NPATHS sets the sticky ``TONE_DROP`` status bit.
       Firmware waits for ``BUSY`` low before the next peer writes and
       ``START``.
     - runs ``overrun`` (``res_ready`` held low while the next procedure's
       tones arrive) and ``hold`` (short runs, the slot after the last
       step-71 tone, and antennas at or above NPATHS during the hold)
   * - 14
     - With tones in step order and the paths of a four-path procedure
       processed one after another, path 3 waits for paths 0 to 2. Path 0
       takes 2,987 cycles from its last tone to its first result (bench
       workload, run 16), so path 3 ends about 4 x 2,987 - 3 x 18 cycles,
       about 11,900, after its last tone at ``TONE_LOG2`` = 0, against
       9,000 cycles at two lanes. The bench figure ``path_cycles``
       measures path 0 only.
     - high
     - The covariance accumulates a product that both of its sums hold once,
       with operand A doubled, and its recurrence loads only the words that
       a step adds. Loads of bins that no step wrote write zero, so the
       combine has no zero fill. A path takes 2,137 cycles from start to
       done, and path 3 of four ends about 8,541 cycles after its last tone.
     - the bench's four-path workload at ``TONE_LOG2`` = 0, slowest path
       (8,541 cycles)

A reviewer with no part in the revision of finding 14 then read the changed
sections of the specification and reworked its cycle counts, the doubled
first row of the covariance, the recurrence, the register-file and port use
and the zero loads. The counts held (2,137 cycles a path, 8,541 for the last
of four paths in ascending order). The reading found the four faults below,
each fixed in the text before the RTL followed it. The rule for zero loads
also had to cover the combine's loads of bins 20 and 24 for the gap, which
the zero fill had covered before.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The paths were processed in path order, but the link layer may
       present the antennas of a step in any order. With four paths and the
       step-71 tones in path order 3, 2, 1, 0 at ``TONE_LOG2`` = k, path 3
       waits for the three others, whose tones came after its own, and ends
       2,181 + 3 x 2,138 + 54 x 2^k cycles after its last tone: 9,027 at
       k = 3 and 15,507 at k = 7. Every four-path case sent ascending order.
     - high
     - Paths are processed in the order in which their step-71 tones are
       stored (a four-entry queue of path numbers), so the last path waits
       only for paths whose tones came earlier, and no path exceeds about
       8,541 cycles in any order. The result stream follows that order, as
       the interface now states, and the n-th path processed uses result
       half n[0], so that no order makes two consecutive paths share a half.
       With the half taken from p[0], an order such as 0, 2, 1, 3 would make
       path 2 wait for the half of path 0, whose release would then be due
       1,161 cycles after its ``PATH_DONE`` instead of 3,299. ``STATUS``
       gives the path being streamed and the path in each half.
     - run ``reverse`` (four paths, step-71 tones in order 3, 2, 1, 0,
       ``TONE_LOG2`` = 6): stream in the model's order and slowest path
       against the limit
   * - 16
     - The held wait added to the path time with no bound under which the
       latency limit still held. With ``FW_HOLD_EN`` and the half of path 1
       released 4,000 cycles after its ``PATH_DONE``, path 3 of four ends at
       9,242 cycles. The figure was also measured to the first result beat
       without saying that ``res_ready`` is high, so a stalled stream counted
       against a path that had finished in time.
     - medium
     - Specification section 6.3 gives the release time (3,299 cycles after
       ``PATH_DONE`` for no added wait, 459 cycles of added wait in all for
       the last of four paths) and counts the latency from the path's own
       last tone to its first result beat with ``res_ready`` high.
     - run ``workload`` (four paths, ``res_ready`` high), slowest path, and
       run ``backpressure`` for the held wait
   * - 17
     - The rule for zero loads named any load of a frame-0 bin that no step
       wrote. Frame 0 exists in both IFFT buffers, so read as written the
       later IFFT stages and the magnitudes would also have read zero.
     - low
     - The rule names the loads it covers: the gap loads of bins 20 and 24
       and the IFFT's stage-0 loads from frame 0 of ``u_ifft_ping``, and the
       covariance loads from frame 1.
     - runs ``workload`` (a channel that no step uses) and ``channels`` (a
       step lost to a short tone)
   * - 18
     - The fix of finding 4 still said that the combine zero-fills to 128.
     - low
     - The row of finding 4 notes the change of finding 14.
     - none, text only

4. Clock gating
===============

Clock gating by register group (specification section 7.4) changes the RTL
after its freeze, for power. A reviewer with no part in it read the gating
sections of the specification and the enable of every gate against the
requirements and the RTL of release 1.2, in ordinary operation, at resets
of either domain, configuration writes, START and ``res_ready`` low, scan
shift and capture, and against the timing budgets. The nine findings below
were fixed in the specification before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The gate tables named no parent, so a unit's load gates could be read
       as hanging under any idle gate of the unit. Under the sequencer's
       schedule gate, the phase accumulator never clears at the end of a
       path, and the next path starts with the last path's phase and bin
       marks. Under the tone unit's configuration gate, no tone is ever
       averaged.
     - high
     - Each table gives every gate's clock. Only the drift unit's and the
       correlator's unit gates and each lane's gate are parents, and a
       child's enable implies its parent's.
     - ``make gate-check``, all runs; runs ``workload`` and ``drift``
   * - 20
     - Three groups were placed under a unit gate that closes while they can
       still change: the drift rotation operands keep changing for up to 56
       cycles after a rotation, the correlator's previous sample follows
       samples while the correlator is idle, and the correlator's first
       stages load on every sample, tones included.
     - medium
     - The rotation operand gate and the previous-sample gate take the free
       clock, and the correlator's unit gate holds only the stage controls,
       stage 2 counts and the bank gates.
     - ``make gate-check``, runs ``drift`` and ``corr``
   * - 21
     - The drift unit's gate omitted the weights still shifting out. A core
       reset shorter than one cycle during a tone's product phase leaves the
       products loaded from non-zero weights, and the gate closes before they
       clear.
     - low
     - The enable also covers a non-zero weight and the cycle after one.
     - ``make gate-check``, run ``resets``
   * - 22
     - The SRAM capture look-ahead flops reset to 0. A core reset in the
       cycle after an SRAM read closes the capture gate, and the capture
       register keeps the older word, which then shows on ``bist_dout``.
     - medium
     - The SRAM wrappers' look-ahead flops have no reset, and the BIST
       read-out flops reset to 1, so that the gates open.
     - ``make gate-check``, runs ``resets`` and ``bist``
   * - 23
     - Five gates called load gates change only registers whose values are
       taken with a valid: the sequencer's and load/store's bus responses,
       load/store's window access registers and tone write data, and the
       result streamer's low magnitude word. Held open, every run passes.
     - medium
     - They are idle gates, with duty bounds.
     - ``make gate-faults``
   * - 24
     - Forcing a gate open or closed never finds an enable that misses a
       load in a rare cycle, such as a fabric clear of one core cycle at the
       bridge, or a reset inside a tone's product phase.
     - medium
     - ``make gate-check`` runs every testbench run on this RTL and on
       release 1.2's in lockstep and compares every register common to both
       after every edge.
     - ``make gate-check``, all runs
   * - 25
     - The specification said every enable is low after a reset except the
       new flops that reset to 1. The configuration words and the bridge
       gates stay open while their clear is high, which is how the
       configuration returns to its reset values after a fabric reset.
     - low
     - The text names the gates with a clear term.
     - run ``resets``
   * - 26
     - The enable of load/store's bus response gate was the response's
       three branch conditions, eight to nine levels deep from the bridge,
       and one branch cannot be reached from the AXI slave.
     - medium
     - The enable is the accept and issue flops alone (two levels), and the
       response keeps its branch conditions as a data select with a hold.
     - run ``axi``; gate enable setup at sign-off
   * - 27
     - Three enables cross the clock domains without being named, and the
       lane gate's enable was a 17-input OR from the sequencer, ahead of the
       register-file gate whose enable already ends the worst setup path.
     - low
     - The crossing enables are listed in the specification. The lane
       enable is registered one stage early, and ``wb_pick_q``, which
       starts the worst path, stays on the free clock.
     - gate enable setup at sign-off

Runs 44 and 45 then compared the unit gates ahead of their finer gates with
the finer gates beside them, on the free clock (specification section 7.4).
Beside them, the ``clk_core`` skew at the tree fell from 0.910 to 0.607 ns
at the slow corner, so no gate now stands ahead of another, and the parent
rule of finding 19 has no parent left to apply to. The gate check still
compares every register with release 1.2's.
