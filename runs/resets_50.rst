.. ============================================================================
.. resets_50.rst : reset pulses, reset crossings and WAIT_HELD
.. ============================================================================

==============================================
Reset Pulses, Reset Crossings and WAIT_HELD
==============================================

Release 1.4 mends five faults of release 1.3's RTL and its sign-off
configuration, each with a case of the reset bench (``tb/reset_tb.sv``,
``scripts/reset_bench.sh``, a step of ``make test``). Run 50 lays out the
mended RTL (``runs/signoff_50.rst``).

1. Pulses that a sampling clock misses
======================================

Each ``reset_sync`` formed its synchronous clear from two flops that sampled
the raw reset port. A pulse between two edges of the sampling clock was never
seen by them, while the asynchronous domain reset acted on it. A short
``rst_fabric_n`` pulse therefore reset the AXI slave but left the
configuration registers as written, and left the bridge busy with the old
access's response toggle, which then answered the next access.

The clear now samples the synchronizer's first release register, which holds
the pulse until two edges after the port rises. Every pulse clears in full,
and the clear ends two edges later than before.

2. Ready after the core reset falls
===================================

The slave blocked new accesses only by the bridge clear, which follows the
core reset by two core-clock samples and a register. A fabric-clock
synchronizer of ``rst_core_n`` (``u_rst_core_in_fabric``), asserted at once,
now reaches the slave's ready registers. Only they read it. There is one
ready register for each direction (``axi_awready`` and ``axi_wready`` share
one), and the directions are exclusive, so a fall close to an edge leaves
the pins and the slave in step whichever value the register takes. The ready
registers are the slave's accept state, and the bridge state is a register of
its own.

3. Registers that feed the bridge
=================================

The bridge's registers have only a synchronous clear, but their gate enables
and data came from registers with an asynchronous reset: the slave's state
(request side), and the sequencer's and load/store's accept, issue and
response registers (response side). A reset falling in the setup window of
an edge could load part of a request or a response.

None of these registers has an asynchronous reset now. The slave's ready and
bridge registers are cleared by the fabric's sampled clear, the core's
accept, issue and response-valid registers by the bridge clear, and the
response data and the registers that select it are not cleared. The
configuration write enable and the read latch are formed from the same
registers. The slave gives no answer while the fabric's clear is high, so an
access cut by a fabric reset gets no response in any position: the master
is reset with the slave. No other register that the other domain reads, or
that opens a gate in front of such a register, has an asynchronous reset.

A zero-delay simulation takes every flop's inputs from before the edge, so
the bench models the setup window: the reset port falls 0.1 ns before an
edge, and the bench compares each bridge register's enable and data input
and the configuration write's enable and data at the fall and just before
the edge. A change inside the window fails the case.

4. WAIT_HELD in the held-check slot
===================================

``STATUS.WAIT_HELD`` was the sequencer's held state, which the schedule
passes through in the held-check slot of every path, held or not. It is now
set only while the held state waits on a hold bit of its half.

5. Crossing entries
===================

The reset entry of ``signoff/weevil_csre.toml`` lists the four
synchronizers by domain. The entry for the ports sampled as data is gone,
since the clears sample release registers of their own domain.
``signoff run --only crossings`` on run 50's placed database passed 6 of 6
items, before the whole sign-off ran on its final database.

Bench
=====

The bench's seven cases on release 1.3's RTL (commit a2cf667) and on the
mended RTL (commit d3ce7cf), each run with ``scripts/reset_bench.sh`` and
``--rtl`` for the older copy:

=====================  ==========================================  ========
Case                   Release 1.3                                 Mended
=====================  ==========================================  ========
``pulse_config``       FAIL: after a 1.0 ns ``rst_fabric_n`` pulse  PASS
                       ``CFG_PROC`` reads 0x0000_0203
``pulse_bridge``       FAIL: ``AWREADY`` 3.6 fabric cycles after    PASS
                       a 3 ns pulse, with no bridge clear
``core_reset_ready``   FAIL: ``ARREADY`` raised 8.9 ns after        PASS
                       ``rst_core_n`` fell
``setup_window_resp``  FAIL: ``bus_resp_valid`` fell inside the     PASS
                       setup window of the bridge's edge
``setup_window_req``   FAIL: ``req_valid`` fell inside the setup    PASS
                       window of the bridge's edge
``wait_held``          FAIL: ``STATUS`` 0x0000_0003 1,148 cycles    PASS
                       after the step-71 tone, both holds clear
``read_latch``         PASS                                        PASS
=====================  ==========================================  ========

``read_latch`` was added for a mutant that the sign-off mutants check left
alive on the mended RTL (``csr_latch_valid`` stuck at 1): it fills ``u_cov``
words through the BIST port and reads offset 4 after another bridged access.
It fails on a copy with that mutant and passes on both RTLs above. The
intermediate commit b9af203, which lacked the slave's silence during the
fabric's clear, failed ``pulse_bridge`` with a write response and no write
waiting. ``scripts/reset_bench_selftest.sh`` (a step of ``make test``)
undoes the clear's sampling, the ``WAIT_HELD`` term and the latch valid in a
copy of the RTL and requires ``pulse_config``, ``wait_held`` and
``read_latch`` to fail on it. The bench runs in about 90 s, 80 s of it the
build.

``pulse_bridge`` places 190 pulses of 3 to 12 ns, 0 to 18 core cycles after
an access's valid rises, with both resets and both first accesses. On the
mended RTL 108 cut accesses were answered and 82 were dropped by a fabric
reset, and every later access was answered in full. On release 1.3's RTL the
accesses cut by a core pulse all ended OKAY, since its bridge clear missed
the pulse; that cannot be told from the pins, so the case fails there on the
acceptance that follows the missed clear.

Other checks on the mended RTL
==============================

On commit b9af203, before d3ce7cf changed only the slave's answer during
the fabric's clear: the main bench's twelve runs passed on the RTL;
``signoff run --only lock,design,bench,coverage,mutants`` passed 5 checks in
6 min 24 s, the mutants check with three survivors (a lane gate's clock
inverted at a channel-table gate and ``collecting_q`` stuck at 1 in the
correlator's unit enable, as in run 48, and the new ``csr_latch_valid``
stuck at 1, which ``read_latch`` now kills outside that check); ``make
activity-report`` held all 178 gates within their duty bounds; ``make
gate-faults`` caught 110 of 110 faults. On d3ce7cf the twelve runs and the
four-state check passed again. CI on a clean clone of d7eedc9 passed
``make test`` (10 steps, the reset bench and its self-test among them) and
``make ci-flow``.

``make gate-check`` compares every register with release 1.2's RTL after
every edge. Release 1.4 lengthens every synchronous clear by two edges and
changes ``STATUS``, so the comparison no longer holds and ``make signoff``
no longer runs it; it was not run on this RTL.
