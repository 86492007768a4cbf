# Weevil-CSRE

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It averages the tones of each frequency step, corrects the
frequency drift, combines both sides' tones, and runs a 128-point inverse FFT
and a forward-backward covariance of order 16 on two complex multiply-accumulate
lanes. A correlator bank with an attack detector drives a fixed-latency
timestamp strobe. The block is hardened flat on IHP SG13G2 at 144 MHz, with an
AXI4-Lite slave at 72 MHz and six SRAMs.

![Layout of release 1.6 (run 53), Metal2 to Metal5](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Releases

Each release is named by its commit. Run records are in `runs/`.

| Release | Commit | Layout | `make signoff` | `--release` |
|---|---|---|---|---|
| 1.6 | 56b7ff6 | run 53, ECO on run 52 | SIGNOFF PASS | SIGNOFF PASS |
| 1.5 | 654da80 | run 52, ECO on run 51 | SIGNOFF PASS (outline check run after, d370e73) | SIGNOFF PASS |
| 1.4 | bc9d33b | run 51 | SIGNOFF PASS | SIGNOFF PASS |
| 1.3 | a2cf667 | run 48 | SIGNOFF PASS | SIGNOFF PASS |
| 1.2 | cd9bdea | run 42 | SIGNOFF PASS | SIGNOFF PASS |
| 1.1 | dd4075b | run 40 | SIGNOFF FAIL (electrical) | SIGNOFF FAIL (electrical) |
| 1.0 | 9dabe42 | run 37 | SIGNOFF OPEN | SIGNOFF FAIL |

**Release 1.6 is signed off.** It is commit 56b7ff6, the layout of run 53
and the views written from it (`runs/signoff_53.rst`). It mends one fault
of release 1.5: a `rst_core_n` pulse that no core edge sees released the
core at the edge at which the clear's samples rose, one edge before the
clear's register copies, so a bridged write cut by the pulse still acted
in the core after the reset (`IRQ_ENABLE` kept the cut write, a cut
`START` ran a procedure). The bridge's request valid to the core is now
also low while `bridge_clear`, the copies' next value, is high
(`rtl/fabric_bridge.sv`), so no core unit takes a request in any cycle of
a reset. The reset bench's `core_pulse_write` and `core_pulse_start`
cases fail on release 1.5's RTL at every pulse in the core cycle that ends
one fabric edge after the handshake and pass on release 1.6's.

Release 1.6's layout is release 1.5's with one gate added by ECO. `make
signoff FLOW_VARIANT=pulse` makes release 1.5's layout in the same build
folder (`make pulse-base`, which is `make eco FLOW_VARIANT=handshake` on
release 1.4's layout), adds a `sg13g2_nor2b_1` to the routed database that
1.5's timing ECO wrote, between the valid register and its loads in the
sequencer and load/store (`flow/pulse_eco.tcl`), makes the same change in
1.5's netlist and scan chain record (`scripts/netlist_eco.py pulse`), and
then runs the timing ECO rounds, finishing, the whole sign-off command,
the views and the project's checks on that variant.

Run 53 is `make signoff FLOW_VARIANT=pulse RECORD=1 SIGNOFF_JOBS=12
NUM_CORES=12` on ff91ac7, its checkout moved before finishing to 56b7ff6,
which adds only the reset bench's cases, in a copy of run 52's folder.
Release 1.4's stages kept their content stamps (run 51's). Release 1.5's
ECO and its timing rounds ran again, since the two ECOs now share their
scripts, and gave run 52's cells, places and slack. The pulse ECO added
one gate and routed three nets again, and the three timing ECO rounds
found nothing to mend (setup +0.289 ns, hold +0.046 ns on sign-off's
extraction). The sign-off command ended SIGNOFF PASS with 29 checks passed
and `signoff/pending` empty, its rtl check proving the final netlist equal
to release 1.6's RTL, and every project check passed. The release run on
run 53's database, at 8166a28, which adds the record of figures, ended
SIGNOFF PASS with 30 checks passed, record 21 of 21.

**Release 1.5 is signed off**, and its RTL has the core reset fault that
release 1.6 mends. It is commit 654da80, the layout of run 52
and the views written from it (`runs/signoff_52.rst`). It mends one fault
of release 1.4: an AXI access whose ready cycle `rst_fabric_n` cut short
before the handshake still reached the core, so a cut write of
`IRQ_ENABLE` took effect and a cut `START` started a procedure. The slave
now passes an access to the bridge only in the fabric cycle after its
handshake, from a register that samples the valid pins
(`u_axi_slave.handshake_q`), so every bridged access takes one fabric
cycle more (interface section 6.1). The reset bench's `cut_write` and
`cut_start` cases fail on release 1.4's RTL at every fall in the second
core cycle of the ready cycle and pass on release 1.5's.

Release 1.5's layout is release 1.4's with the register added by ECO. `make
signoff FLOW_VARIANT=handshake` at 654da80 builds release 1.4 at bc9d33b in
a folder of its own (`make handshake-base`), adds the register, its four
gates and its tie cell to the routed database that 1.4's timing ECO wrote,
beside the valid pin registers and on their clock leaf and scan chain
(`flow/handshake_eco.tcl`), makes the same change in 1.4's synthesized
netlist and scan chain record (`scripts/handshake_eco.py` at 654da80,
`scripts/netlist_eco.py handshake` since), and then runs the timing ECO
rounds, finishing, the whole sign-off command, the views and the
project's checks on that variant. Release 1.6's layout starts from the
same steps.

Run 52 is `make signoff FLOW_VARIANT=handshake RECORD=1 SIGNOFF_JOBS=12
NUM_CORES=12` on 654da80, with release 1.4's folder copied from run 51's,
whose content stamps matched, so 1.4's stages are run 51's. The ECO added
six cells and routed 17 nets again, and the three timing ECO rounds found
nothing to mend (setup +0.292 ns, hold +0.045 ns on sign-off's
extraction). The sign-off command ended SIGNOFF PASS with 29 checks passed
and `signoff/pending` empty, its rtl check proving the final netlist equal
to release 1.5's RTL. `make signoff` itself ended failed on one project
check, the floorplan and outline check, which looked for a floorplan
database in the variant's folder; with the variant pointed at its base's
floorplan (d370e73) the check passed on run 52's database, 68 of 68. Every
other project check passed. The release run on run 52's database ended
SIGNOFF PASS with 30 checks passed, record 21 of 21.

**Release 1.4 is signed off**, and its RTL has the handshake fault that
release 1.5 mends. It is commit bc9d33b, the layout of run 51
and the views written from it (`runs/signoff_51.rst`). It mends five
faults of release 1.3 around the resets (`runs/resets_50.rst`): a reset
pulse shorter than a clock period was missed by the synchronous clears, so
the configuration and the bridge kept their state while the AXI slave
restarted; the slave raised its ready for up to two fabric edges after
`rst_core_n` fell; registers with an asynchronous reset fed the enables
and data of the bridge's registers, so a reset close to an edge could load
part of a request or a response; `STATUS.WAIT_HELD` read 1 in every path's
held-check slot; and the crossing entries of the sign-off configuration
misdescribed the reset samplers. The reset bench (`tb/reset_tb.sv`) fails
on release 1.3's RTL in six of its seven cases and passes on release
1.4's.

Run 51 is `make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12` on bc9d33b
in a copy of run 50's build folder. Every stage is stamped with a hash of
its inputs' content, so the stages from synthesis to detailed route are run
50's, made from an empty folder at 12 threads on files equal to bc9d33b's;
the ECO, finishing, the sign-off command, the views and the project's
checks ran on bc9d33b. It ended SIGNOFF PASS with 29 checks passed and
`signoff/pending` empty, every project check passed, and the release run
on its database ended SIGNOFF PASS with 30 checks passed, record 21 of 21. A run of bc9d33b from an empty
folder in one piece has not been made.

Run 50, the first layout of release 1.4's RTL (`runs/signoff_50.rst`),
failed the sign-off clocks check: the result stream's registers in the east
port box had their clock 0.504 ns after `clk_core`'s mean at the slow
corner, against at most 0.5 ns, behind a leaf and a branch buffer that
each drove wire from 466 um west of the box. The ECO now sizes up the
clock buffers of every port register more than 0.40 ns after its clock's
mean (specification section 11.4), and run 51 reads 0.361 ns. Run 50's
third ECO round also stopped on a script error in its branch for a round
with nothing to mend; that branch now ends by `exit 0`.

**Release 1.3 is signed off**, and its RTL has the reset faults that
release 1.4 mends. It is commit a2cf667, the layout of run 48
and the views written from it (`runs/signoff_48.rst`). It recovers power:
on release 1.2's four-path workload 94% of the 58.3 mW went into the clock
tree and the flops' clock pins (run 43, `runs/power_43.rst`). Release 1.3
gates every register group that holds its value in most cycles
(specification section 7.4: 178 gates, 7,326 of 8,421 clock sinks behind
a gate), builds the clock tree from a plan sized by its loads
(`flow/clock_tree.tcl`, section 7.6), and times scan capture as a mode of
its own (`flow/weevil_csre_capture.sdc`). Run 48 read 22.888 mW against the
goal of at most 35 mW. Function is release 1.2's: the bench, and
`make gate-check`, which runs every bench run on both RTLs in lockstep and
compares every common register after every edge.

Run 48 is `make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12` from an empty
build folder, one command from the sources to the views. It started on
commit 31660f7; while global route ran, its checkout moved to a2cf667, which
changes only `flow/eco.tcl` (a rule from run 46's DRC) and documents. The ECO
and all later stages ran on a2cf667, and the stages before read no file that
differs between the two commits. A run from an empty folder on a2cf667
without that move has not been made. It ended SIGNOFF PASS with 29 checks
passed and `signoff/pending` empty, every project check passed, and the
release run on its database ended SIGNOFF PASS with 30 checks passed,
record 21 of 21. Run 46, the first full run of the gated design, failed
setup, clock slew, one SRAM input slew and one DRC item; their causes and
the ECO fixes are in `runs/signoff_46.rst`.

Release 1.2 stays the signed-off release of cd9bdea and builds from that
commit. It is the layout of run 42 and the hand-off views written from it
(`runs/signoff_42.rst`). Run 42 is `make signoff RECORD=1 SIGNOFF_JOBS=12
NUM_CORES=12` from an empty build folder. The flow stages up to detailed route ran
on commit 3a662ab, whose design and flow files equal cd9bdea's but for the
ECO's: the ECO script of 01093d2 ran its first two rounds under the
Makefile's two rounds of then. The second round left setup at -0.008 ns on
sign-off's extraction, so `make eco` now runs three rounds (cd9bdea). The
third round ran by the same commands as the Makefile's, its stamp was
written as the Makefile computes it, and `make signoff` went on from there
on cd9bdea: finishing, the whole sign-off command in both modes, the views
and the project's checks. The design, flow and sign-off files of the
release are those of cd9bdea; later commits change only documents, `runs/`
and the record of figures (`runs/signoff.csv`).

**Release 1.2 is signed off.** Run 42's sign-off command ended
SIGNOFF PASS with 29 checks passed and none open, and the release run on
its database ended SIGNOFF PASS with 30 checks passed, the record of
figures among them (section Status).

Release 1.1 (run 40) was not signed off: one port buffer of `res_data[19]`
stood at 300.1 fF against its limit of 300 fF, because the result port
registers sat about 1,050 um from their pins (`runs/signoff_40.rst`).
Release 1.0 was the first release and is not signed off. `make signoff`
(run 37) ended SIGNOFF OPEN with the rtl check open against a 'tool:' row,
and the release run on its database ended SIGNOFF FAIL on that check
(`runs/signoff_37.rst`).

The RTL was frozen at commit 7dd877c, and the outline with it: die
2,036.16 x 1,292.76 um (2,632,266 um2), core 1,995.84 x 1,247.40 um
(specification section 11.3). Since then the RTL has changed only where a
report or a review finding named the cause: the register-file read selects
and the core reset branches, for run 16's worst setup and recovery paths;
lane 0 without the operand-A bypass, for run 18's 5.2 ns slew; the AXI
ready registers, for run 16's rtl check; the tone hold of review finding 13;
the tone unit's run length and rounding decoded from one register and the
Booth constant's bit 32 moved to the product, for run 38's rtl check
(`runs/rtl_38.rst`); and the revised path schedule of review findings 14 to
18 (`runs/schedule_38.rst`). Releases 1.1 and 1.2 share the RTL; 1.2
changes the placement regions, the ECO and the project's checks. Release
1.4 changes the reset clears, the AXI slave's accept and bridge registers,
the registers that feed the bridge's response, and `STATUS.WAIT_HELD`, for
the reset bench's cases (`runs/resets_50.rst`). Release 1.5 adds the AXI
slave's handshake register, for the reset bench's cut-write cases
(`runs/signoff_52.rst`). Release 1.6 gates the bridge's request valid to
the core with the clear's next value, for the reset bench's core-pulse
cases (`runs/signoff_53.rst`).

## Targets and results

The table gives each target of the specification against the measured
result and the run that made it. Runs are listed in `runs/runs.csv`. The
layout figures come from run 53, release 1.6, `make signoff
FLOW_VARIANT=pulse RECORD=1` at 12 threads: release 1.5's layout of run 52
with the bridge's gate added by ECO, three timing ECO rounds, the whole
sign-off command in its three modes and the views (`runs/signoff_53.rst`,
`runs/signoff.csv`). Release 1.5's figures (run 52) are in
`runs/signoff_52.rst`, release 1.4's (run 51) in `runs/signoff_51.rst`,
release 1.3's (run 48) in
`runs/signoff_48.rst` and release 1.2's (run 42) in `runs/signoff_42.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles from a path's own last tone | slowest of four paths 8,541 cycles at `TONE_LOG2` = 0; 5,139 in the reverse run at `TONE_LOG2` = 6, tones 1,152 cycles apart | bench `+test=workload` and `+test=reverse`, run 53 |
| Antenna paths in the workload | at least 4 | 4 | bench `FIGURE paths`, run 53 |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every run | bench, every run with a strobe |
| Lanes | 2 to 3 | 2, the count that the schedule is written for | bench, `FIGURE lanes` |
| Core clock, setup at slow corner | 6.944 ns | met, WNS +0.289 ns (run 52: +0.292 ns) | run 53, sign-off slack check |
| Recovery and removal | met | met, recovery +0.341 ns at slow, removal +0.322 ns at fast | run 53, sign-off slack check |
| Hold at fast and typical corners | met | met, +0.046 ns at fast, +0.079 ns at typical (run 52: +0.045, +0.079) | run 53, sign-off slack check |
| Scan capture (`scan_en` low, `test_mode` high) | timed | met at every corner: setup +12.335 ns at slow, hold +0.046 ns at fast, recovery +12.335 ns | run 53, sign-off slack check, mode `capture` |
| Fabric clock | 13.888 ns | included in the setup figure above | run 53, sign-off slack check |
| Port budgets (IQ 2.8, east 3.5, AXI 6.2 ns) | met | met, `sdc` and `clocks` pass; port-register skew at most 0.361 ns at slow (limit 0.5; runs 51 and 52: 0.361, run 50: 0.504) | run 53, sign-off |
| Slew and capacitance limits | met | met, no pin over in any mode; clock slew at most 88.4 ps at typical (limit 150) | run 53, sign-off electrical and clocks checks |
| Fan-out limit of 8 | met | met, no pin over in any mode | run 53, sign-off electrical check |
| East outputs from registers beside their pins | beside the pin | within the floorplan check's 300 um | run 53, floorplan check |
| Timestamp stages | none over half the block's width (1,018 um) | spans of 117, 157, 744 and 114 um | run 53, floorplan check |
| Die area | at most 2,632,300 um2 | 2,632,266 um2, the frozen outline | run 53, sign-off goals |
| Core utilization, final database | no limit; reported | 63.0% with the SRAMs (run 52: 63.0%) | run 53, sign-off |
| Power, four-path workload | at most 35 mW (goal of release 1.3) | 22.431 mW at the slow corner, 9.61 mW of it in the clock network (run 52: 22.431 and 9.61 mW; run 51: 22.821 mW over a workload run 3.9% shorter) | run 53, sign-off power check |
| Static IR drop | 3% per rail | 0.068% (run 52: 0.068%) | run 53, sign-off |
| Placed cells | about 64,000 (planned size, at most 1.5 times) | 65,655 (run 52: 65,654) | run 53, sign-off |

Power by part, by `make power-table` on sign-off's `power/instances.tsv`
(run 43 is release 1.2's design rebuilt, `runs/power_43.rst`; run 48 is
release 1.3, `runs/power_48.txt`; run 51 is release 1.4,
`runs/power_51.txt`; run 52 is release 1.5, `runs/power_52.txt`; run 53 is
release 1.6, `runs/power_53.txt`, equal to run 52's within 1 uW by part):

| Part | Before, run 43 | Release 1.3, run 48 | Release 1.4, run 51 | Release 1.5, run 52 |
|---|---|---|---|---|
| clock buffers and inverters | 30.40 mW (2,820 cells, 2,444 `sg13g2_buf_16`) | 9.40 mW (2,732 cells, 2 `sg13g2_buf_16`, 2,215 `_8`, 515 `_4`) | 9.37 mW (2,739 cells) | 9.29 mW (2,739 cells) |
| flops and latches | 24.02 mW | 9.55 mW | 9.55 mW | 9.37 mW |
| logic | 2.93 mW | 2.90 mW | 2.88 mW | 2.77 mW |
| SRAMs | 0.70 mW | 0.70 mW | 0.70 mW | 0.67 mW |
| clock gates | 0.20 mW (110) | 0.32 mW (178) | 0.32 mW (178) | 0.31 mW (178) |
| total | 58.26 mW | 22.89 mW | 22.82 mW | 22.43 mW |

The workload run of releases 1.5 and 1.6 lasts 268.5 us against release
1.4's 258.5 us, since each bridged access takes one fabric cycle more from
release 1.5 on, so their average power is lower and their energy 2.1%
higher (6,023 nJ against 5,898).

Clock figures at the slow corner with sign-off's extraction (`make
tree-report`):

| Figure | Before, run 43 | Release 1.3, run 48 | Release 1.4, run 51 | Release 1.5, run 52 | Release 1.6, run 53 |
|---|---|---|---|---|---|
| routed clock wire | 143,048 um, 17.1 um a sink | 76,053 um, 9.0 um a sink | 78,500 um, 9.3 um a sink | 78,508 um, 9.3 um a sink | 78,503 um, 9.3 um a sink |
| tree power a sink | 3.65 uW | 1.15 uW | 1.15 uW | 1.14 uW | 1.14 uW |
| sinks behind a gate | 3,680 of 8,380 | 7,326 of 8,421 | 7,325 of 8,422 | 7,325 of 8,423 | 7,325 of 8,423 |
| `clk_core` insertion, least / median / most | 2.48 / - / 2.93 ns | 2.635 / 3.058 / 4.301 ns | 2.478 / 3.006 / 3.630 ns | 2.477 / 3.006 / 3.630 ns | 2.478 / 3.006 / 3.630 ns |
| `clk_core` port-register skew | 0.132 ns (run 42) | 0.442 ns | 0.361 ns | 0.361 ns | 0.361 ns |
| worst sink clock slew at typical | 87.9 ps (run 42) | 100.5 ps | 88.4 ps | 88.4 ps | 88.4 ps |

The plan's own aims for the tree, insertion under 2.0 ns and skew under
0.35 ns, are not reached: the gated branches are deeper than the free ones,
and the tree builder pads the free registers to them.

The block is signed off. Run 53 ended SIGNOFF PASS: 29 checks passed and
`signoff/pending` is empty. The release run on its database ended SIGNOFF
PASS with 30 checks passed, record 21 of 21 (section Releases). The
project's own checks passed on the final netlist and database
(`runs/signoff_53.rst`).

The worst setup slack of each register-file port and of the lane bypass, on
run 53's layout with sign-off's slow-corner parasitics (`make rf-ports`, run
by `make signoff`), is given below.

| Port | Bits | Slack |
|---|---|---|
| read port 0, lane 0 `rd_a_q` | 32 | +0.917 ns |
| read port 1, lane 0 `rd_b_q` | 32 | +1.000 ns |
| read port 2, lane 1 `rd_a_q` | 32 | +1.382 ns |
| read port 3, lane 1 `rd_b_q` | 32 | +0.897 ns |
| store port `store_q` | 64 | +0.916 ns |
| load port `load_q` | 32 | +2.090 ns |
| bypass, `wb_q` to `rd_*_q` | 128 | +3.562 ns |

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command (`signoff help`)
- OpenROAD-flow-scripts with OpenROAD and yosys (with `read_slang`)
- Verilator and Icarus Verilog
- KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`
- Python 3 (the model uses the standard library; its self-checks use NumPy)

## Tests

The test command, which CI runs, is

    make test

It checks the reference model, regenerates the bench cases and compares them
with `tests/cases/`, runs `signoff` on the lock, design, bench, coverage and
mutants, runs the workload with every clock gate's duty held to its bound
(`make activity-report`), holds every gate group open and closed in turn
(`make gate-faults`), runs the reset bench (`tb/reset_tb.sv` by
`scripts/reset_bench.sh`: reset pulses of 1 to 13 ns, resets in the setup
window of a bridge or configuration edge, a core reset during back-to-back
reads, `STATUS.WAIT_HELD` around the held check, `READ_LATCH`, and a write
of `IRQ_ENABLE` or `CMD` cut by `rst_fabric_n` in its ready cycle before the
handshake, or by a `rst_core_n` pulse that no core edge sees in any core
cycle of its transfer) and its self-test, which undoes five mends in a copy
of the RTL and requires their cases to fail, and runs the four-state reset simulation
with its self-test. CI
(`.ci/run`) runs the test command and, side by side with it, the flow
through global placement with the floorplan check and its self-test and the
register copies check (`make ci-flow`), then `signoff run --early` on the
globally placed database. On a global placement the floorplan check leaves
legality and the supply grid to the detailed placement and says so. CI took
5 minutes 39 seconds on a clean clone of commit b3e501e with an empty HOME
on an otherwise idle machine, and 10 minutes 30 seconds on commit cd9bdea
beside run 42's sign-off command and a release run, and 12 minutes 14
seconds on commit fd2ec25, with the gate duty and gate fault checks, beside
other runs. With the reset bench it took 19 minutes 15 seconds on commit
3496a9f beside run 51's third ECO round, and 19 minutes 36 seconds on
commit 654da80, with the cut-write cases, beside run 52's sign-off
command, and 22 minutes 50 seconds on commit 56b7ff6, with the core-pulse
cases, beside run 53's finishing and sign-off command. With the flow through the full placement it had
taken 23.8 and 36.9 minutes.

CI failed once, on commit 2567972, in the mutants check's run with no
mutant on: an AXI write to 0x0004 was answered SLVERR at cycle 44. The
same line came back once here, and in that run the check's own Yosys read
of the RTL had dropped the CSR bank's write-decode table, which it infers
as a ROM; the next run of the same files passed. Repeats of the read and a
sweep of 240 runs over start states and clock and reset edge orders found
no cause in the design or the bench (`runs/mutants_38.rst`). The check
therefore fails on rare runs whatever the design. `.ci/run` prints the
compiler, the compiler flags in its environment, the tool versions and the
md5 of the check's netlist, and on such a failure repeats the run once from
its own command, leaving the verdict as it was.

Icarus cannot parse some SystemVerilog of the RTL, so the four-state run
(`scripts/xcheck.sh`) simulates the RTL as yosys elaborates it, with processes
only and no optimization.

`make signoff` builds everything from the sources to GDS, runs `signoff run
signoff/weevil_csre.toml`, and beside it the project's own checks of what
the command does not judge: the scan shift through all eight chains of the
final netlist (`scripts/scan_shift.sh`), the four-state reset simulation,
the floorplan and outline check on the final database and the register
copies check. The gate check (`make gate-check`), which runs every bench
run on the RTL and on release 1.2's in lockstep and compares every common
register after every edge, showed that release 1.3's clock gating kept
release 1.2's function; it passes at commit a2cf667 and needs the
repository's history. Release 1.4 changes the reset clears and `STATUS` on
purpose, so `make signoff` no longer runs it. After the command it writes the hand-off views from the
command's own extraction, and runs the register-file port report and the
check of the views alone against the command's slack (`make views-check`).
The views check times the views with the reference register of each port
budget that sign-off chose at that corner, since the hand-off SDC takes one
register for every corner, and shows the views as delivered beside it.
It runs outside CI. Run 53 took 138 minutes at 12 threads from release
1.4's kept stages to the end of the views check: release 1.5's handshake
ECO and timing rounds 28 minutes, the pulse ECO 13, three timing ECO
rounds with nothing to mend 13, finishing 11, the sign-off command 70
(DRC 3,777 s) and the views and checks 3 (`runs/signoff_53.rst`). Run 52
took 111 minutes from the same start: the handshake ECO 14 minutes, three
timing ECO rounds 13, finishing 11, the sign-off command 63 (DRC 3,808 s)
and the views and checks 10 (`runs/signoff_52.rst`). Run 51 took 3 hours 28 minutes from run 50's detailed
route to the end of the views check at 12 threads: three ECO rounds 124
minutes, finishing 10, the sign-off command 70 (DRC 3,601 s) and the views
and checks 4 (`runs/signoff_51.rst`); run 50 had taken 1 hour 53 minutes
from an empty folder to the end of detailed route. Run 48 took 3 hours from an empty folder to the end of the views check at 12 threads: synthesis to global route 37 minutes, detailed route 36, three ECO rounds 66, finishing 5, the sign-off command 35 (DRC 1,736 s) (`runs/signoff_48.rst`). Run 42 took 4 hours 25 minutes from an empty folder to
the end of the views check at 12 threads, with a stop of 22 minutes after
the second ECO round: synthesis to global route 17 minutes, detailed route
87 (two router markers held it), three ECO rounds 64, finishing 6 each
time, the sign-off command 43 (DRC 2,594 s) and the views and checks after
it 10 (`runs/signoff_42.rst`). Run 40's detailed route took 38 minutes.
Finishing ends with the final slack on the flow's own extraction at each
corner's RC (`flow/final_timing.tcl`).

## Make targets

| Target | Does |
|---|---|
| `make test` | the test command |
| `make phase-report` | cycles of every path and phase of the workload on the RTL at two lanes, with each lane's issue share and the load and store ports' shares and word counts |
| `make activity-report` | share of workload cycles in which each register group takes a new value, and each clock gate's duty against its bound in `scripts/gate_duty.txt` |
| `make activity-report-selftest` | shows that report failing on bad inputs and a bound below a duty |
| `make gate-check` | every bench run on this RTL and release 1.2's in lockstep, every common register compared after every edge |
| `make gate-check-selftest` | shows that check failing on an RTL copy with one register changed |
| `make gate-faults` | every clock gate group held closed and held open (`scripts/gate_faults.txt`), each of which must fail a run or its duty bound |
| `make gate-faults-selftest` | shows an idle gate held open caught by its duty, and the check failing on a loose bound and on a pattern that matches no gate |
| `make synth` | synthesis, `build/flow/results/.../1_synth.odb` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | global and detailed placement, with timing repair |
| `make cts` | clock tree by `flow/clock_tree.tcl`, SRAM clock taps and timing repair |
| `make grt` | global route with repair and antenna diodes |
| `make route` | detailed route with antenna repair and fill |
| `make eco` | repair on the routed database against sign-off's own extraction of it, in `ECO_ROUNDS` rounds (3 by default; `flow/eco.tcl`, specification section 11.4) |
| `make finish` | final database and GDS |
| `make handshake-base` | release 1.4's layout at `HANDSHAKE_BASE` (bc9d33b) through its ECO, in `build/base_bc9d33b`, kept by its stamps once built |
| `make handshake-eco FLOW_VARIANT=handshake` | release 1.5's handshake register added to that layout's routed database (`flow/handshake_eco.tcl`) and to its synthesized netlist and scan chain record (`scripts/netlist_eco.py handshake`) |
| `make pulse-base` | release 1.5's layout through its timing ECO (`make eco FLOW_VARIANT=handshake`) in the same build folder |
| `make pulse-eco FLOW_VARIANT=pulse` | release 1.6's gate of the bridge's request valid added to that layout's routed database (`flow/pulse_eco.tcl`) and to its synthesized netlist and scan chain record (`scripts/netlist_eco.py pulse`) |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, netlist, Liberty and the sign-off command's SPEF at three corners, and a plain SDC of each mode |
| `make views-check` | times the views alone in OpenSTA against the sign-off report's slack, judged with sign-off's reference registers at each corner and shown as delivered |
| `make views-check-selftest` | shows that check failing on damaged copies of the views |
| `make liberty-report` | Liberty views against full timing at ports of each interface |
| `make signoff` | everything from the sources to the views, the sign-off command and the project's own checks |
| `make rf-ports` | worst setup slack of each register-file port and the bypass |
| `make rc-fit` | regenerates `flow/rc_fitted.tcl`, wire capacitance fitted to sign-off's extraction of a routed database (`RC_RUN`; `RC_PREVIOUS` compares with an earlier fit) |
| `make rc-fit-selftest` | shows the fit comparison failing on bad tables |
| `make read-wires` | read-select and read-data wire lengths of each register-file read port, from `WIRES_DB` |
| `make utilization` | core utilization of the final database, with and without the SRAMs |
| `make pin-report` | signal pins by edge with layer and position, and the SRAM boxes, on the final database |
| `make clock-report` | insertion delay and skew of each clock at its registers and port registers |
| `make tree-report` | clock tree cells by size and level, sinks behind gates, routed clock wire, insertion delay, skew, worst clock slew and the clock group's power of `TREE_DB` at three corners |
| `make power-table` | sign-off's power by part, tree level, gate and unit, from `POWER_DIR/instances.tsv` and the tree of `TREE_DB` |
| `make clock-offset` | worst slack of each check between `clk_core` and `clk_fabric` at three corners, the clock-port offset the block tolerates |
| `make copies` | every register copied for fan-out and every core reset branch in the synthesized netlist, with its loads, against `scripts/register_copies.txt` |
| `make copies-selftest` | shows that check failing on a netlist with two copies merged |
| `make power-sources` | regenerates `signoff/weevil_csre.power.toml`, the IR-drop feed points |
| `make scan-shift` | shifts a pattern through all eight scan chains of the final netlist |
| `make scan-shift-selftest` | shows that simulation failing on damaged netlists |
| `make check-floorplan` | holds the placed design to the floorplan, pin, port-register, timestamp and scan targets |
| `make check-floorplan-selftest` | shows that check failing on bad inputs |
| `make ci-flow` | global placement, the floorplan check with its self-test and the register copies check, as CI runs them |
| `make picture` | draws `runs/placed.png` from the placed database |
| `make picture-units` | draws `runs/units_<UNITS_RUN>.png`, the cells of `UNITS_DB` by unit, and prints each unit's spread |
| `make picture-units-selftest` | shows that picture failing when a unit matches no cell |
| `make picture-final` | draws `runs/final.png`, Metal2 to Metal5 of the final GDS |

Each stage keeps its database under `build/flow` and runs again only when the
content of its inputs changes. `FLOW_VARIANT=pulse` on `make eco`, `make
finish`, `make signoff`, `make views` and the reports of the final database
takes release 1.6's layout, which starts from `make pulse-eco`, in place of
the layout built from the sources. `FLOW_VARIANT=handshake` does the same
for release 1.5's layout, which starts from `make handshake-eco`; its
sign-off compares it with release 1.5's RTL, so it signs off only at
commit 654da80. Each variant's results are in
`build/flow/results/ihp-sg13g2/weevil_csre/<variant>`, and its views and
sign-off folders carry the suffix `_<variant>`. The netlist ECOs share
their cell, legalisation and routing steps (`flow/netlist_eco.tcl`).


## Status

Closed: the specification, the reference model, the whole RTL at full size,
the bench against the model, coverage, mutants, the four-state reset check,
the scan shift simulation, the constraints by mode, and the flow from the
sources to GDS, the clock gating and the planned clock tree of release 1.3,
and the scan capture mode, release 1.4's reset mends, release 1.5's
handshake register and release 1.6's gate of the bridge's request valid.
Run 51 (with run 50's stages to detailed route) built release 1.4 from the
sources to GDS with three ECO rounds, run 52 added release 1.5's register
to it by ECO, and run 53 added release 1.6's gate to run 52's layout by ECO
and ran the whole sign-off command in its three modes: SIGNOFF PASS with 29
checks passed, power 22.431 mW against the 35 mW goal
(`runs/signoff_53.rst`). The rtl check passes on the synthesized and the
final netlists (`runs/rtl_38.rst`, and run 53 on release 1.6's). The revised schedule brings the
slowest of four paths to 8,541 cycles from its own last tone, and paths are
processed in the order of their step-71 tones. The reverse run, at
`TONE_LOG2` = 6 with the last tones 1,152 cycles apart, takes 5,139
(`runs/schedule_38.rst`). The bits of every bus stand in order on
their edge (`runs/pins_38.rst`), and the fill holds decap cells
(`runs/decap_37.rst`). The result and timestamp registers stand beside
their east pins and the timestamp stages are spaced across the block
(specification section 8), which cleared run 40's capacitance item. The
flow's final timing at each corner's RC and sign-off's agree on setup, and
the hand-off views load alone in OpenSTA and give sign-off's slack
(`make views-check`; the method is in `runs/views_33.rst`).

Open:

- Release 1.6's layout is an ECO on release 1.5's (run 53), which is an
  ECO on release 1.4's (runs 52 and 51). `make signoff` without a variant
  builds release 1.6's RTL from the sources; that run has not been made,
  so no layout of release 1.5 or 1.6 from its sources exists.
- Run 51, the base of runs 52 and 53, took its stages up to detailed route from run
  50 by their content stamps (run 50 started on d3ce7cf and its checkout
  moved to d7eedc9 during detailed route; neither move changed a stage's
  input). A `make signoff` from an empty folder on bc9d33b in one piece has
  not run.
- The reset bench cuts writes of core registers only. A read cut the same
  way and a cut write of a configuration register are not tested: from the
  RTL, a read has no side effect and the fabric reset clears the
  configuration registers, so neither would show at the ports on release
  1.4's RTL either. The cut cases place the fall at 16 fixed times with AW
  and W presented together, in a zero-delay simulation.
- The core-pulse cases cut only writes of `IRQ_ENABLE` and `START`, with
  AW and W together; cut writes of `IRQ_STATUS`, the `RELEASE` bits and
  tone writes through load/store take the same request gate but are not
  run. Each pulse keeps 0.2 ns from the core edges, in a zero-delay
  simulation at the bench's one clock relation (each fabric edge on a core
  edge). The bench records whether a cut write is answered OKAY or SLVERR
  but requires neither, since interface section 6.2 allows both.
- The mend holds while every reset branch sees a pulse no earlier than
  `u_rst_core`'s first release register, which the clear samples. A branch
  that sees the pulse end before a core edge, while the sample misses the
  fall at that edge, leaves reset one edge before the clear rises. On run
  53's database at the slow corner the reset tree reaches the sequencer's
  register branch when it reaches that register (1.78 ns from the port)
  and the load/store branch 0.95 ns later, so for these the window is the
  flops' own, a pulse near the reset pin's minimum width (0.18 ns at a
  sharp slew) ending at the edge. The channel table's branch sees the
  pulse 0.82 ns earlier but takes no bridged access. No simulation with
  cell delays covers it.
- A fall of `rst_fabric_n` inside the handshake register's setup window
  meets the master's valids as they drop, so that access may be
  transferred or not; a register that goes metastable has the rest of the
  fabric cycle to settle before the bridge reads it. No simulation with
  cell delays covers it.
- The sign-off mutants check leaves `csr_latch_valid` stuck at 1 alive on
  the RTL of releases 1.4 to 1.6 (commit b9af203, runs 51 to 53). The reset bench's `read_latch` case
  kills it, but the mutants check runs only the main bench.
- The setup-window cases of the reset bench model the window in a
  zero-delay simulation, by dropping the reset 0.1 ns before the edge and
  requiring the bridge registers' enables and data to hold still; no
  simulation with cell delays and timing checks was run.
- `make gate-check` is no longer run: it compares with release 1.2's RTL,
  and releases 1.4 to 1.6 change the reset clears, `STATUS` and the
  bridged access's timing on purpose.
- The DRC of the sign-off command ran the kit's rules but not the density
  rules, so metal and active density are not judged. The TopMetal1 straps
  cover about 12% of the block, below the kit's minimum density for that
  layer, which the chip's fill must make up.
- The clock tree misses the plan's own aims (insertion under 2.0 ns and
  skew under 0.35 ns at the slow corner): `clk_core` reaches its sinks in
  2.478 to 3.630 ns, and the port-register skew is 0.361 ns against
  sign-off's 0.5 ns after the ECO sized up six clock buffers of late port
  registers (runs 51 to 53).
- `make clock-report` stops on release 1.3's database (not tried on
  releases 1.4 to 1.6): a gated register's
  clock arrives 3.93 ns after the edge at the slow corner, after half the
  period, which the report takes as an error. `make tree-report` gives the
  insertion delays instead, and the integration notes' clock table stays
  run 42's.
- Mutants of the gated RTL survive sign-off's draw: a lane gate's clock
  inverted where it meets a channel-table gate (runs 46, 48 and 51 to 53), the
  correlator's `collecting_q` stuck at 1 in its unit gate's enable (runs 46,
  48 and 51 to 53), and lane 0's `wb_valid_q` stuck at 1 (run 46). The last two only
  open a gate in more cycles; the gate duty check of `make test` bounds
  those gates, but the mutants check does not run it.
- The AXI, BIST and scan outputs come from registers that the placer puts
  beside their logic, not beside their pins: up to 361.5 um (`axi_rdata`),
  709.8 um (`bist_dout`) and 1,367.6 um (`scan_out`) in runs 51 to 53
  (run 48: 331, 805 and 1,348 um). They meet
  their port budgets, but the plan puts every output register beside its
  pin.
- The hand-off SDC counts every port budget from one register for each
  clock, chosen over all corners, where sign-off chooses one at each
  corner. The views check passed on runs 51 to 53 in its nine sessions; in run 48
  the views as delivered read every hold figure as sign-off did and setup
  within 1 ps (run 42: hold within 2.2 ps, optimistic at the fast corner;
  `make views-check`).
- The clock ports tolerate `clk_fabric` from 0.080 ns early to 0.977 ns
  late against `clk_core` on run 53's database at the three corners, as on
  runs 51 and 52 (`make clock-offset`; run 48: 0.054 and 0.858 ns). The early limit is a
  hold path into the sequencer's configuration copy at the fast corner and
  is thin.
- The path-latency margin is 459 cycles. It holds when firmware releases a
  held result half within 3,299 cycles of `PATH_DONE` and `res_ready` is
  high while a path's first beat waits (specification section 6.3).
  Firmware speed is not measured, and no case combines a firmware hold with
  a path order other than ascending.
- The mutants check's own Yosys read of the RTL dropped the CSR
  write-decode table in one run here, and CI failed once the same way
  (`runs/mutants_38.rst`). The cause inside the read is not known.
- The power grid joins the Metal1 rails to TopMetal1 straps directly. Metal5
  straps stand only over the SRAMs, because across the rows they blocked the
  rails' vias and the grid generator stopped.
- The IR-drop figure assumes the chip's TopMetal2 straps every 100 um
  (interface section 7), and it rests on the SRAMs' abstracts, which draw
  their current at their Metal4 supply pins, so the drop inside the SRAMs
  is left out and the figure is an estimate there.
- No stimulus at the ports sets `OVERFLOW` (specification section 3.3), so
  the review's overflow case is not run.
- On release 1.2's RTL two mutants survived the draw of the mutation
  check, which passed its bars (29 of 30 and 19 of 20). Neither changes what the ports show
  under legal stimulus, and the check's proof does not settle either in its
  time; the table gives the reasons.
- The Liberty views leave out the SDC's 5% derates, which
  `write_timing_model` does not carry. On run 42 their input setup and hold
  constraints read up to 0.16 ns and their output delays up to 0.17 ns
  optimistic at the slow corner (`res_ready`, `bist_dout[63]`; `make
  liberty-report`, the method is in `runs/views_33.rst`).
- The ECO's own before-and-after report in its log reads its after-figure
  on the nominal extraction; the repair itself reads sign-off's parasitics.
  In run 42 the second round read +0.281 ns setup there, and sign-off read
  -0.008 ns on the same database, which the third round repaired.
- The order table of the bus pins stands in both `flow/pins.tcl` and the
  floorplan check, which must be edited together.
- The netlist ECOs' routing step (`flow/netlist_eco.tcl`) repeats the
  antenna rounds, fill and write at the end of `flow/eco.tcl`, which must
  be kept in step.

| Surviving mutant | Why no output changes |
|---|---|
| channel-table clock gate, clock inverted | The entry loads the same value half a cycle early, and the specification forbids a rewrite during a combine. |
| load/store AXI offset-4 flag loaded every cycle instead of on accept | The bridge loads its request only when the slave starts a core access, and the slave starts none before the previous one is answered, so the request is steady from accept to response. |
