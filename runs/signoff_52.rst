.. ============================================================================
.. signoff_52.rst : run 52, sign-off of release 1.5
.. ============================================================================

==========================================
Run 52: Sign-off of Release 1.5
==========================================

Fault
=====

Release 1.4 took the AXI slave's ready and bridge registers off the
asynchronous reset. ``bridge_req_valid`` was ``accept && !local_access``,
high for the whole ready cycle, so it stayed high after ``rst_fabric_n``
fell. The master drops its valids at the fall (the AMBA AXI protocol
specification, section A3.1.2), so no handshake took place, but the
bridge's fabric half took the request at the edge that ends the ready
cycle. The core half raised ``bus_req_valid_q`` at the next core edge.
The clear from ``u_rst_fabric_in_core`` takes two core samples and a
register, so for a fall in the second core cycle of the ready cycle it
reached the core half and the sequencer one core cycle too late, and the
write acted. Every access that passes the bridge was exposed: ``CMD``
(``START`` and the ``RELEASE`` bits), ``IRQ_STATUS``, ``IRQ_ENABLE``, tone
writes through load/store, and reads.

Mend
====

``u_axi_slave.handshake_q`` samples the valid pins at the edge that ends
the ready cycle (write ready with ``axi_awvalid`` and ``axi_wvalid``, or
read ready with ``axi_arvalid``). It has no asynchronous reset and is
cleared by the fabric's sampled clear. The bridge request is now
``handshake_q && bridge_q``, one fabric cycle after the handshake, so an
access whose ready cycle the fabric reset cuts short never reaches the
bridge. No asynchronous reset reaches a bridge gate enable or bridge data,
and the ready registers keep their core-reset term. Each bridged access
takes one fabric cycle more. Interface section 6.1 and specification
section 7.2 give the behaviour.

The reset bench's cases ``cut_write`` and ``cut_start`` cut a write of
``IRQ_ENABLE`` (0x5, then 0xA) or of ``START`` at 16 fall times, 0.3 to
6.6 ns into each core cycle of the ready cycle, each with a control run
whose write completes before the same reset.

=====================  =====================================  ==============
Case                   Release 1.4's RTL                      This RTL
=====================  =====================================  ==============
``cut_write``          8 of 16 falls fail, every one in the   16 of 16 pass
                       second core cycle (``IRQ_ENABLE``
                       reads 0xA)
``cut_start``          8 of 16 falls fail, every one in the   16 of 16 pass
                       second core cycle (``STATUS`` reads
                       0x1)
=====================  =====================================  ==============

The bench's self-test undoes the mend in a copy and requires both cases to
fail. On the mended RTL, sign-off's lock, design, bench, coverage and
mutants checks passed (mutants with the three survivors of run 51), and
the four-state reset check passed.

Run
===

Release 1.5's layout is release 1.4's with the register added by ECO.
``make signoff FLOW_VARIANT=handshake RECORD=1 SIGNOFF_JOBS=12
NUM_CORES=12`` on commit 654da80, 2026-12-25 from 09:06 UTC. ``make
handshake-base`` built release 1.4 at bc9d33b in a folder of its own; that
folder was a copy of run 51's, whose content stamps matched, so every
stage up to 1.4's timing ECO is run 51's (and run 50's up to detailed
route). ``make handshake-eco`` then changed 1.4's final routed database:

============================================  =====================  ==================
Cell                                          Master                 Place (um)
============================================  =====================  ==================
``u_axi_slave/handshake_valids_and``          ``sg13g2_and2_1``      (994.56, 1243.62)
``u_axi_slave/handshake_taken``               ``sg13g2_a22oi_1``     (1002.24, 1247.40)
``u_axi_slave/handshake_clear``               ``sg13g2_nor2_1``      (1005.12, 1247.40)
``u_axi_slave/handshake_q$_SDFF_PP0_``        ``sg13g2_sdfrbpq_1``   (996.96, 1243.62)
``u_axi_slave/handshake_tie_hi``              ``sg13g2_tiehi``       (1005.12, 1239.84)
``u_axi_slave/handshake_request``             ``sg13g2_and2_1``      (974.40, 1175.58)
============================================  =====================  ==================

The register stands beside ``awvalid_q`` on its clock leaf
(``clknet_5_31__leaf_clk_fabric_tree13183_regs``, 5 sinks now) and joins
scan chain 7 ahead of it. The valid pins are tapped behind the hold delay
cells of their pin registers. The clear comes from ``net7947``, the copy of
``fabric_clear`` nearest to the pin registers with room under the fan-out
limit (driver 123.0 um away). ``bridge_req_valid``'s two loads in
``u_bridge`` moved to the new AND gate; its two loads in the slave keep the
old term, renamed ``u_axi_slave/bridge_req_accept``. Only the six new
cells moved in legalisation, and 17 nets were routed again (11 lost their
wires; 6 were new). Detailed route went from 1,206 violations to 0 in five
passes, with no antenna violation (10 min of the stage's 14).

=======================================  ==========  =========
Stage                                    Ended       Minutes
=======================================  ==========  =========
Start (release 1.4's stages kept)        09:06       0
Handshake ECO                            09:20       14
ECO, first round                         09:24       4
ECO, second round                        09:29       5
ECO, third round                         09:33       4
Finishing                                09:44       11
Sign-off command                         10:47       63
Views and project checks                 10:57       10
=======================================  ==========  =========

The whole ``make signoff`` took 111 min at 12 threads; the sign-off
command's DRC took 3,808 s, and CI ran beside it.

Each timing ECO round read sign-off's extraction of its input, found
setup +0.292 ns and hold +0.045 ns with no router marker, slew, capacitance
or fan-out item, no late port register and nothing else to mend, and wrote
its input unchanged.

Result
======

The sign-off command ended **SIGNOFF PASS**, 29 checks passed, not
applicable: frozen, rebuilt, levels, faults and record (figures written to
``runs/signoff.csv``). Its equiv check proved the final netlist equal to
the patched synthesized netlist, and its rtl check proved it equal to
release 1.5's RTL. Of the project's checks after it, the scan shift of all
eight chains (chain 7 now 459 flops), the four-state reset check, the
register copies check, ``make rf-ports`` and ``make views-check`` (9
sessions) passed. The floorplan and outline check did not run: it looked
for the floorplan database in the variant's results, which hold none, so
``make signoff`` ended ``failed: outline``. With the variant pointed at
release 1.4's floorplan (commit d370e73) the check passed on run 52's
final database, 68 of 68, with 8,406 of 8,406 scan flops in chains.

============================================  ============  ============
Item                                          Run 51        Run 52
============================================  ============  ============
setup, func, slow                             +0.290 ns     +0.292 ns
hold, func, fast                              +0.044 ns     +0.045 ns
hold, func, typ                               +0.079 ns     +0.079 ns
recovery, func, slow                          +0.341 ns     +0.341 ns
removal, func, fast                           +0.322 ns     +0.322 ns
capture, setup and recovery, slow             +12.334 ns    +12.334 ns
capture, hold, fast                           +0.044 ns     +0.045 ns
``clk_core`` port-register skew, slow         0.361 ns      0.361 ns
``clk_fabric`` port-register skew, slow       0.040 ns      0.040 ns
worst clock slew at typical                   88.4 ps       88.4 ps
power, four-path workload                     22.821 mW     22.431 mW
workload energy                               5,898 nJ      6,023 nJ
static IR drop                                0.068%        0.068%
DRC items                                     0             0
placed cells                                  65,648        65,654
registers                                     8,455         8,456
utilization with the SRAMs                    63.0%         63.0%
============================================  ============  ============

The workload run lasts 268.5 us against run 51's 258.5 us, because every
bridged access takes one fabric cycle more, so the average power fell by
1.7% while the energy rose by 2.1% (``runs/power_52.txt``). The
port-register count of ``clk_fabric`` is 110, the handshake register among
them. Register-file ports (``make rf-ports``): read ports +0.917, +1.000,
+1.381 and +0.898 ns, store +0.916, load +2.090 and bypass +3.561 ns.

The release run, ``signoff run signoff/weevil_csre.toml --release -j 10
-D results=... -D layout=...`` on run 52's database from 10:58 to 11:32
(DRC 1,575 s), ended **SIGNOFF PASS** with 30 checks passed, record 21 of
21 against ``runs/signoff.csv``. ``make clock-offset FLOW_VARIANT=handshake``
gives the same limits as run 51: ``clk_fabric`` from 0.080 ns early to
0.977 ns late against ``clk_core``.

Mutants: 29 of 30 caught in the whole draw and 18 of 20 in the control
draw, with run 51's three survivors (a lane gate's clock inverted at a
channel-table gate, ``collecting_q`` stuck at 1, and ``csr_latch_valid``
stuck at 1, which the reset bench's ``read_latch`` case kills).

