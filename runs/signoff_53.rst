.. ============================================================================
.. signoff_53.rst : run 53, sign-off of release 1.6
.. ============================================================================

==========================================
Run 53: Sign-off of Release 1.6
==========================================

Fault
=====

A ``rst_core_n`` pulse that no ``clk_core`` edge sees is held by the
release registers of ``u_rst_core`` until the second core edge after the
fall. That is also the edge at which the sampled clear ``core_clear``, and
with it ``bridge_clear``, first rises. The three register copies of the
clear (``proc_clear_q``, ``core_half_clear_q`` and
``fabric_half_clear_q``) rise one edge later. For that one cycle the core
ran out of reset while a bridge request was live and no clear had reached
its request gates. With the pulse in the core cycle that ends at fabric
edge H+1, where H is the handshake edge:

=====  ===================================================================
Edge   Signals
=====  ===================================================================
c1     The release registers are still low. The bridge's fabric half takes
       the request (``busy_q``).
c2     The core leaves reset and ``bridge_clear`` rises.
       ``bus_req_valid_q`` rises, since ``next_clear`` was 0 before c2.
c3     The clear copies rise. The sequencer takes the write
       (``write_irq_enable_q``), since its request was gated only by
       ``proc_clear_q``, which was 0 before c3.
c4     ``IRQ_ENABLE`` is written. The fabric half then sees the clear and
       answers SLVERR.
=====  ===================================================================

A pulse that a core edge sees releases the core one edge after the copies
rise, so the write is dropped. Every bridged access that changes core
state took the same path: ``CMD`` (``START`` and the ``RELEASE`` bits),
``IRQ_STATUS``, ``IRQ_ENABLE`` and peer-half tone writes through
load/store. Release 1.4's RTL failed the same way one fabric cycle
earlier, since its bridge took the request in the ready cycle.

Mend
====

The bridge's core-side valid is now ``bus_req_valid_q && !next_clear``
(``rtl/fabric_bridge.sv``), where ``next_clear`` is ``bridge_clear``, the
value the copies take at the next edge. It is low from the edge at which
the clear's samples rise, which is never later than the core's release,
until the copies fall. Neither the sequencer nor load/store, the only
readers of the valid, can therefore take a request in any cycle of a core
or fabric reset. ``bridge_clear`` is formed from the samplers' flops,
which have no asynchronous reset, so no asynchronous reset reaches a
bridge gate enable or bridge data. The fabric side is unchanged: no ready
rises at a fabric edge after ``rst_core_n`` falls, and an access whose
handshake had not taken place when ``rst_fabric_n`` fell never reaches the
core. The valid register and the bridge's own loads keep
``bus_req_valid_q``, so the response path and the scan chain are as
before.

The reset bench's cases ``core_pulse_write`` and ``core_pulse_start`` cut
a write of ``IRQ_ENABLE`` (0xA after 0x5) or a ``START`` with a pulse that
no core edge sees: 39 pulses in each core cycle from H-2 to H+16 (nine
fall phases from 0.2 to 5.5 ns, widths from 1 ns to 0.2 ns short of the
next edge), 741 in all, and two control pulses in each cycle that one and
six core edges see. After each pulse ``IRQ_ENABLE`` must read 0, or
``STATUS.BUSY`` and ``IRQ_STATUS`` must read 0 twice, 40 core cycles
apart. The bench counts the core edges that see the reset low and fails a
run whose pulse is not placed as intended.

======================  ====================================  ======================
Case                    Release 1.5's RTL (1d05004)           This RTL
======================  ====================================  ======================
``core_pulse_write``    fails: all 39 pulses in cycle H+1,    741 of 741 and 38 of
                        answered SLVERR, ``IRQ_ENABLE``       38 controls read 0
                        reads 0xA
``core_pulse_start``    fails: all 39 pulses in cycle H+1,    741 of 741 and 38 of
                        answered SLVERR, ``BUSY`` reads 1     38 controls read 0
======================  ====================================  ======================

On this RTL 468 of the 741 cut writes are answered OKAY and 273 SLVERR
(cycles H-2 to H+4 SLVERR, H+5 on OKAY), as interface section 6.2 allows.
The bench's self-test undoes the mend too and requires both cases to fail.
``make test`` passed on commit 56b7ff6 (21 min), with sign-off's lock,
design, bench, coverage and mutants checks.

Run
===

Release 1.6's layout is release 1.5's with one gate added by ECO. ``make
signoff FLOW_VARIANT=pulse RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12``,
2026-12-25 from 12:56 UTC, on commit ff91ac7; the checkout moved to
56b7ff6, which adds only the reset bench's cases, before finishing. The
build folder was a copy of run 52's. Release 1.4's stages (``make
handshake-base``) kept their content stamps, so they are run 51's.
Release 1.5's handshake ECO and its three timing ECO rounds ran again,
because the two netlist ECOs now share ``flow/netlist_eco.tcl`` and
``scripts/netlist_eco.py``. They gave run 52's result: the same six cells
in the same places, the same patched netlist byte for byte, 1,206 router
violations to 0, and rounds with nothing to mend at setup +0.292 ns and
hold +0.045 ns. ``make pulse-eco`` then changed 1.5's final routed
database:

==================================  =====================  ==================
Cell                                Master                 Place (um)
==================================  =====================  ==================
``u_bridge/bus_req_valid_gate``     ``sg13g2_nor2b_1``     (886.56, 631.26)
==================================  =====================  ==================

The gate takes ``bridge_clear`` on A and the valid register on B_N. It
stands midway between the two loads that moved to it: a ``nand2`` of the
sequencer's request at (926.88, 635.04) um and an inverter of load/store's
at (845.28, 627.48) um. The register, renamed
``u_bridge/bus_req_valid_q$_SDFF_PP0_`` in the database, the netlist and
the chain record, keeps its load in ``u_bridge`` and the scan input of
``u_proc/u_load_store/axi_wait_q[3]``. Three nets were routed again (two
lost their wires, one was new). Detailed route went from 954 violations to
0 in five passes, with no antenna violation.

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start (release 1.4's stages kept)        12:56       0
Handshake ECO (release 1.5)              13:13       17
Release 1.5's three ECO rounds           13:24       11
Pulse ECO                                13:37       13
ECO, three rounds                        13:50       13
Finishing                                14:01       11
Sign-off command                         15:11       70
Views and project checks                 15:14       3
=======================================  ==========  =========

The whole ``make signoff`` took 138 min at 12 threads; the sign-off
command's DRC took 3,777 s. ``make test`` ran beside the handshake ECO, and
CI beside finishing and the sign-off command.

Each of the three timing ECO rounds read sign-off's extraction of its
input, found setup +0.289 ns and hold +0.046 ns with nothing to mend, and
wrote its input unchanged. Before finishing, ``signoff run --only
equiv,rtl`` on the pulse ECO's database passed both checks (equiv 37 s,
rtl 447 s).

Result
======

The sign-off command ended **SIGNOFF PASS**, 29 checks passed, not
applicable: frozen, rebuilt, levels, faults and record (figures written to
``runs/signoff.csv``). Its equiv check proved the final netlist equal to
the patched synthesized netlist, and its rtl check proved it equal to
release 1.6's RTL. Every project check after it passed: the scan shift of
all eight chains, the four-state reset check, the floorplan and outline
check (68 of 68), the register copies check, ``make rf-ports`` and ``make
views-check`` (9 sessions).

============================================  ============  ============
Item                                          Run 52        Run 53
============================================  ============  ============
setup, func, slow                             +0.292 ns     +0.289 ns
hold, func, fast                              +0.045 ns     +0.046 ns
hold, func, typ                               +0.079 ns     +0.079 ns
recovery, func, slow                          +0.341 ns     +0.341 ns
removal, func, fast                           +0.322 ns     +0.322 ns
capture, setup and recovery, slow             +12.334 ns    +12.335 ns
capture, hold, fast                           +0.045 ns     +0.046 ns
``clk_core`` port-register skew, slow         0.361 ns      0.361 ns
``clk_fabric`` port-register skew, slow       0.040 ns      0.039 ns
worst clock slew at typical                   88.4 ps       88.4 ps
power, four-path workload                     22.431 mW     22.431 mW
workload energy                               6,023 nJ      6,023 nJ
static IR drop                                0.068%        0.068%
DRC items                                     0             0
placed cells                                  65,654        65,655
registers                                     8,456         8,456
utilization with the SRAMs                    63.0%         63.0%
============================================  ============  ============

The workload run is as long as run 52's (268.5 us), since the gate adds no
cycle to an access. Power by part is in ``runs/power_53.txt``. ``clk_core``
reaches its sinks in 2.478 to 3.630 ns (median 3.006) at the slow corner
(``make tree-report`` with sign-off's extraction). Register-file ports
(``make rf-ports``): read ports +0.917, +1.000, +1.382 and +0.897 ns, store
+0.916, load +2.090 and bypass +3.562 ns. ``make clock-offset
FLOW_VARIANT=pulse`` gives the limits of runs 51 and 52: ``clk_fabric``
from 0.080 ns early to 0.977 ns late against ``clk_core``.

The release run, ``signoff run signoff/weevil_csre.toml --release -j 10
-D results=... -D layout=...`` on run 53's database at commit 8166a28
(which adds the record of figures) from 15:16 to 15:52 (DRC 1,753 s),
ended **SIGNOFF PASS** with 30 checks passed, record 21 of 21 against
``runs/signoff.csv``.

Mutants: 29 of 30 caught in the whole draw and 18 of 20 in the control
draw, with the three survivors of runs 51 and 52 (a lane gate's clock
inverted at a channel-table gate, ``collecting_q`` stuck at 1, and
``csr_latch_valid`` stuck at 1, which the reset bench's ``read_latch`` case
kills).

Not covered
===========

The core-pulse cases run in zero-delay simulation, with every pulse at
least 0.2 ns from a core edge, at the bench's one clock relation. The mend
holds while no reset branch sees a pulse earlier than ``u_rst_core``'s
first release register, which the clear samples. On run 53's routed
database at the slow corner with sign-off's extraction, ``rst_core_n``
reaches that register 1.78 ns after the port, the sequencer's register
branch at 1.78 ns and the load/store branch at 2.73 ns. The channel
table's branch sees it at 0.96 ns but takes no bridged access. For the
branches that take a request the window is therefore the flops' own: a
pulse near the reset pin's minimum width (0.18 ns at a sharp slew at the
slow corner) that ends at a core edge. No simulation with cell delays
covers it.
