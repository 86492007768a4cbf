# Weevil-CSRE

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It averages the tones of each frequency step, corrects the
frequency drift, combines both sides' tones, and runs a 128-point inverse FFT
and a forward-backward covariance of order 16 on two complex multiply-accumulate
lanes. A correlator bank with an attack detector drives a fixed-latency
timestamp strobe. The block is hardened flat on IHP SG13G2 at 144 MHz, with an
AXI4-Lite slave at 72 MHz and six SRAMs.

![Layout of release 1.7 (run 54), Metal2 to Metal5](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Releases

Each release is named by its commit. Run records are in `runs/`, listed in
`runs/runs.csv`; each release's history is in its record and the commit
messages.

| Release | Commit | Layout | `make signoff` | `--release` | Change | Record |
|---|---|---|---|---|---|---|
| 1.7 | 24b6637 | run 54, from the sources | SIGNOFF PASS | SIGNOFF PASS | flow only: clock gates across an SRAM from their registers kept beside their enable logic; ECO with scan chain ends as port registers and rounds until one is clean; RTL of 1.6 | `runs/signoff_54.rst` |
| 1.6 | 56b7ff6 | run 53, ECO on run 52 | SIGNOFF PASS | SIGNOFF PASS | bridge's request valid to the core low while `bridge_clear` is high | `runs/signoff_53.rst` |
| 1.5 | 654da80 | run 52, ECO on run 51 | SIGNOFF PASS (outline check run after, d370e73) | SIGNOFF PASS | AXI slave passes an access to the bridge only after its handshake | `runs/signoff_52.rst` |
| 1.4 | bc9d33b | run 51 | SIGNOFF PASS | SIGNOFF PASS | reset clears, bridge registers and `STATUS.WAIT_HELD` for the reset bench | `runs/signoff_51.rst` |
| 1.3 | a2cf667 | run 48 | SIGNOFF PASS | SIGNOFF PASS | clock gating, planned clock tree, scan capture mode | `runs/signoff_48.rst` |
| 1.2 | cd9bdea | run 42 | SIGNOFF PASS | SIGNOFF PASS | placement regions, three ECO rounds, project checks; RTL of 1.1 | `runs/signoff_42.rst` |
| 1.1 | dd4075b | run 40 | SIGNOFF FAIL (electrical) | SIGNOFF FAIL (electrical) | revised path schedule, RTL mends for the rtl check | `runs/signoff_40.rst` |
| 1.0 | 9dabe42 | run 37 | SIGNOFF OPEN | SIGNOFF FAIL | first release | `runs/signoff_37.rst` |

Release 1.7 is commit 24b6637, the layout of run 54 and the views
written from it (`runs/signoff_54.rst`). Its RTL is release 1.6's
(56b7ff6). It changes only the flow. The clock tree plan
(`flow/clock_tree.tcl`, specification section 7.6) moves each clock gate
to the centre of its registers, except a gate whose enable driver lies
across an SRAM from that point: such a gate stays beside its enable logic
and drives its subtree through an `sg13g2_buf_16`. The ECO stage
(`flow/eco.tcl`, `make eco`, specification section 11.4) counts the first
and last register of each scan chain as port registers, since sign-off
times the scan ports with a budget in the functional mode and holds every
port register's clock to within 0.5 ns of its clock's mean, and its
rounds go on until one from the second on finds nothing to mend, up to
`ECO_ROUNDS` = 5. Release 1.7 is
the first layout of release 1.6's RTL made from the sources. Run 54 is
`make signoff RECORD=1` at the Makefile's default thread count
(`NUM_CORES` = 8, `SIGNOFF_JOBS` = 8) in a build folder that began empty:
synthesis to placement ran at e54c8bc, whose inputs to those stages equal
24b6637's, and were kept by their content stamps; every later stage ran at
24b6637. Its ECO ran four rounds. `make signoff` ended SIGNOFF PASS with 29 checks passed and every project check passed, and
the release run on its database (`signoff run --release` with the
record of 2f8d451) ended SIGNOFF PASS with 30 checks passed, record 21
of 21.

The RTL was frozen at commit 7dd877c, and the outline with it: die
2,036.16 x 1,292.76 um (2,632,266 um2), core 1,995.84 x 1,247.40 um
(specification section 11.3). Since then the RTL has changed only where a
report or a review finding named the cause:

- register-file read selects and core reset branches (run 16's worst
  setup and recovery paths);
- lane 0 without the operand-A bypass (run 18's 5.2 ns slew);
- the AXI ready registers (run 16's rtl check);
- the tone hold (review finding 13);
- release 1.1: the tone unit's run length and rounding decoded from one
  register and the Booth constant's bit 32 moved to the product (run 38's
  rtl check, `runs/rtl_38.rst`), and the revised path schedule (review
  findings 14 to 18, `runs/schedule_38.rst`);
- release 1.3: clock gates on every register group that holds its value in
  most cycles (specification section 7.4; run 43's power, `runs/power_43.rst`);
- release 1.4: the reset clears, the AXI slave's accept and bridge
  registers, the registers that feed the bridge's response, and
  `STATUS.WAIT_HELD` (reset bench, `runs/resets_50.rst`);
- release 1.5: the AXI slave's handshake register `u_axi_slave.handshake_q`;
  a bridged access takes one fabric cycle more (interface section 6.1);
- release 1.6: the bridge's request valid to the core low while
  `bridge_clear`, the clear's next value, is high.

## Targets and results

The table gives each target of the specification against the measured
result and the run that made it. The bench figures come from the sign-off
command's bench check in run 54, and the reverse run from the bench in run
53 on the same RTL. The
layout figures come from run 54, release 1.7 (`runs/signoff_54.rst`,
`runs/signoff.csv`). Earlier releases' figures are in their records in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles from a path's own last tone | slowest of four paths 8,541 cycles at `TONE_LOG2` = 0; 5,139 in the reverse run at `TONE_LOG2` = 6, tones 1,152 cycles apart | sign-off bench check `+test=workload`, run 54; `+test=reverse`, run 53 |
| Antenna paths in the workload | at least 4 | 4 | sign-off bench check `FIGURE paths`, run 54 |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every bench run with a strobe | sign-off bench check, run 54 |
| Lanes | 2 to 3 | 2, the count that the schedule is written for | sign-off bench check `FIGURE lanes`, run 54 |
| Core clock, setup at slow corner | 6.944 ns | WNS +0.117 ns | run 54, sign-off slack check |
| Recovery and removal | met | recovery +0.645 ns at slow, removal +0.251 ns at fast | run 54, sign-off slack check |
| Hold at fast and typical corners | met | +0.039 ns at fast, +0.109 ns at typical | run 54, sign-off slack check |
| Scan capture (`scan_en` low, `test_mode` high) | timed | setup +12.671 ns at slow, hold +0.039 ns at fast | run 54, sign-off slack check, mode `capture` |
| Fabric clock | 13.888 ns | included in the setup figure above | run 54, sign-off slack check |
| Port budgets (IQ 2.8, east 3.5, AXI 6.2 ns) | met | in the setup and hold figures above; port-register skew at slow `clk_core` 0.319 ns, `clk_fabric` 0.046 ns (limit 0.5) | run 54, sign-off `sdc` and `clocks` checks |
| Slew, capacitance and fan-out (8) limits | met | no pins over a limit in any mode; clock slew at most 99.4 ps at typical (limit 150) | run 54, sign-off electrical and clocks checks |
| East outputs from registers beside their pins | beside the pin | floorplan check (300 um bound): 68 of 68 items pass, east output registers at most 218.9 um from their pins | run 54, floorplan check |
| Timestamp stages | none over half the block's width (1,018 um) | spans of 105, 79, 786 and 132 um | run 54, floorplan check |
| Die area | at most 2,632,300 um2 | 2,632,266 um2, the frozen outline | outline of 7dd877c; run 54, sign-off goals |
| Core utilization, final database | no limit; reported | 62.8% with the SRAMs | run 54, sign-off |
| Power, four-path workload | at most 35 mW (goal of release 1.3) | 22.478 mW at the slow corner, 9.64 mW of it in the clock network | run 54, sign-off power check |
| Static IR drop | 3% per rail | 0.116%, an estimate (SRAM abstracts, section Status) | run 54, sign-off |
| Placed cells | about 64,000 (planned size, at most 1.5 times) | 65,501 | run 54, sign-off |

Power by part, by `make power-table` on sign-off's `power/instances.tsv`
of run 54. Earlier tables are in `runs/power_43.rst` (release 1.2's design
rebuilt), `runs/power_48.txt` and `runs/power_51.txt` to `runs/power_53.txt`.

| Part | Release 1.7, run 54 |
|---|---|
| clock buffers and inverters | 9.32 mW |
| flops and latches | 9.36 mW |
| logic | 2.80 mW |
| SRAMs | 0.67 mW |
| clock gates | 0.32 mW |
| total | 22.478 mW |

The four-path workload run lasts 268.5 us on the RTL of releases 1.5 and
1.6 (runs 52 and 53), which release 1.7 shares, against 258.5 us on
release 1.4's (run 51), since each bridged access takes one fabric cycle
more. Run 54's energy over it is 6,036 nJ.

Clock figures at the slow corner with sign-off's extraction (`make
tree-report`). Earlier releases' figures are in their records in `runs/`.

| Figure | Release 1.7, run 54 |
|---|---|
| routed clock wire | 106,789 um, 12.7 um a sink |
| tree power a sink | 1.14 uW |
| sinks behind a gate | 7,327 of 8,425 |
| `clk_core` insertion, least / median / most | 2.718 / 3.097 / 3.867 ns |
| `clk_core` port-register skew | 0.319 ns |
| worst sink clock slew at typical | 99.4 ps |

The plan's own aims for the tree, insertion under 2.0 ns and skew under
0.35 ns, are not reached: the gated branches are deeper than the free ones,
and the tree builder pads the free registers to them.

The worst setup slack of each register-file port and of the lane bypass, on
run 54's layout with sign-off's slow-corner parasitics (`make rf-ports`, run
by `make signoff`):

| Port | Bits | Slack |
|---|---|---|
| read port 0, lane 0 `rd_a_q` | 32 | +0.472 ns |
| read port 1, lane 0 `rd_b_q` | 32 | +1.026 ns |
| read port 2, lane 1 `rd_a_q` | 32 | +0.593 ns |
| read port 3, lane 1 `rd_b_q` | 32 | +1.034 ns |
| store port `store_q` | 64 | +0.382 ns |
| load port `load_q` | 32 | +1.346 ns |
| bypass, `wb_q` to `rd_*_q` | 128 | +2.977 ns |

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
(`make gate-faults`), runs the reset bench and its self-test, and runs the
four-state reset simulation with its self-test. The reset bench
(`tb/reset_tb.sv` by `scripts/reset_bench.sh`) applies reset pulses of 1
to 13 ns, resets in the setup window of a bridge or configuration edge, a
core reset during back-to-back reads, `STATUS.WAIT_HELD` around the held
check, `READ_LATCH`, and a write of `IRQ_ENABLE` or `CMD` cut by
`rst_fabric_n` in its ready cycle before the handshake, or by a
`rst_core_n` pulse that no core edge sees in any core cycle of its
transfer. Its self-test undoes five mends in a copy of the RTL and
requires their cases to fail.

CI (`.ci/run`) runs the test command and, side by side with it, the flow
through global placement with the floorplan check and its self-test and the
register copies check (`make ci-flow`), then `signoff run --early` on the
globally placed database. On a global placement the floorplan check leaves
legality and the supply grid to the detailed placement and says so. CI's
latest run took 17 minutes 29 seconds on a clean clone of commit aefedb0
(`runs/runs.csv`).

The mutants check's run with no mutant on fails on rare runs whatever the
design: the check's own Yosys read of the RTL can drop the CSR bank's
write-decode table, which it infers as a ROM, and an AXI write to 0x0004 is
then answered SLVERR. A run of the same files after it passes. Repeats of
the read and a sweep of 240 runs over start states and clock and reset edge
orders show no cause in the design or the bench (`runs/mutants_38.rst`).
`.ci/run` prints the machine, the tool versions, the compiler and the
compiler flags in its environment. When the test command fails, it prints
the md5 of the check's netlist and repeats each failed run of the check with
no mutant on once from its own command. The verdict stays the check's.

Icarus cannot parse some SystemVerilog of the RTL, so the four-state run
(`scripts/xcheck.sh`) simulates the RTL as yosys elaborates it, with processes
only and no optimization.

`make signoff` builds everything from the sources to GDS, runs `signoff run
signoff/weevil_csre.toml`, and beside it the project's own checks of what
the command does not judge: the scan shift through all eight chains of the
final netlist (`scripts/scan_shift.sh`), the four-state reset simulation,
the floorplan and outline check on the final database and the register
copies check. After the command it writes the hand-off views from the
command's own extraction, and runs the register-file port report and the
check of the views alone against the command's slack (`make views-check`,
with sign-off's reference register of each port budget at each corner).
Finishing ends with the final slack on the flow's own extraction at each
corner's RC (`flow/final_timing.tcl`). `make signoff` runs outside CI. Run
54 took 4 hours 15 minutes of stage time at 8 threads from an empty build folder to the end of the views
check (`runs/signoff_54.rst`).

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
| `make eco` | repair on the routed database against sign-off's own extraction of it, in rounds until one from the second on finds nothing to mend, at most `ECO_ROUNDS` (5 by default; `flow/eco.tcl`, specification section 11.4) |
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
content of its inputs changes. Without a variant the flow builds the layout
from the sources, release 1.7's. `FLOW_VARIANT=handshake` and
`FLOW_VARIANT=pulse` on `make eco`, `make finish`, `make signoff`, `make
views` and the reports of the final database take the layouts of releases
1.5 and 1.6, which start from `make handshake-eco` and `make pulse-eco`, in
place of the layout built from the sources. The variants make those
layouts only at their own commits, 654da80 and 56b7ff6, since the ECO
scripts that they run have changed since. Each variant's results are in
`build/flow/results/ihp-sg13g2/weevil_csre/<variant>`, and its views and
sign-off folders carry the suffix `_<variant>`. The netlist ECOs share
their cell, legalisation and routing steps (`flow/netlist_eco.tcl`).

## Status

Closed:

- The specification, the reference model, the whole RTL at full size, the
  bench against the model, coverage, mutants, the four-state reset check,
  the scan shift simulation, the constraints by mode, and the flow from the
  sources to GDS in one `make signoff`.
- The clock gating, the planned clock tree and the scan capture mode of
  release 1.3; the reset mends of releases 1.4 to 1.6, each with reset
  bench cases that fail on the RTL before it.
- The rtl check passes on the synthesized and the final netlists
  (`runs/rtl_38.rst`; run 54 on release 1.7's final netlist).
- Paths are processed in the order of their step-71 tones
  (`runs/schedule_38.rst`).
- The bits of every bus stand in order on their edge (`runs/pins_38.rst`);
  the fill holds decap cells (`runs/decap_37.rst`); the result and
  timestamp registers stand beside their east pins, and the timestamp
  stages are spaced across the block (specification section 8).
- The flow's final timing at each corner's RC and sign-off's agree on
  setup, and the hand-off views load alone in OpenSTA and give sign-off's
  slack (`make views-check`; the method is in `runs/views_33.rst`).

Open:

- The reset bench cuts writes of core registers only. A read cut the same
  way and a cut write of a configuration register are not tested: from the
  RTL, a read has no side effect and the fabric reset clears the
  configuration registers, so neither case would fail even on release
  1.4's RTL. The cut cases place the fall at 16 fixed times with AW and W
  presented together, in a zero-delay simulation. The setup-window cases
  drop the reset 0.1 ns before the edge and require the bridge registers'
  enables and data to hold still, also with zero delay; no simulation
  with cell delays and timing checks is run.
- The core-pulse cases cut only writes of `IRQ_ENABLE` and `START`, with
  AW and W together; cut writes of `IRQ_STATUS`, the `RELEASE` bits and
  tone writes through load/store take the same request gate but are not
  run. Each pulse keeps 0.2 ns from the core edges, in a zero-delay
  simulation at the bench's one clock relation (each fabric edge on a core
  edge). The bench records whether a cut write is answered OKAY or SLVERR
  but requires neither, since interface section 6.2 allows both.
- Release 1.6's request gate holds while every reset branch sees a pulse
  no earlier than `u_rst_core`'s first release register, which the clear
  samples. A branch that sees the pulse end before a core edge, while the
  sample misses the fall at that edge, leaves reset one edge before the
  clear rises. On run 53's database at the slow corner the reset tree
  reaches the sequencer's register branch when it reaches that register
  (1.78 ns from the port) and the load/store branch 0.95 ns later, so for
  these the window is the flops' own, a pulse near the reset pin's minimum
  width (0.18 ns at a sharp slew) ending at the edge. The channel table's
  branch sees the pulse 0.82 ns earlier but takes no bridged access. No
  simulation with cell delays covers it.
- A fall of `rst_fabric_n` inside the handshake register's setup window
  meets the master's valids as they drop, so that access may be
  transferred or not; a register that goes metastable has the rest of the
  fabric cycle to settle before the bridge reads it. No simulation with
  cell delays covers it.
- The sign-off mutants check leaves `csr_latch_valid` stuck at 1 alive on
  the RTL of releases 1.4 to 1.7 (runs 51 to 54). The reset bench's
  `read_latch` case kills it, but the mutants check runs only the main
  bench.
- `make gate-check` is not run by `make signoff`: it compares with release
  1.2's RTL, and releases 1.4 to 1.6 change the reset clears, `STATUS` and
  the bridged access's timing on purpose. It passes at commit a2cf667,
  where it shows that release 1.3's clock gating keeps release 1.2's
  function, and it needs the repository's history.
- The DRC of the sign-off command runs the kit's rules but not the density
  rules, so metal and active density are not judged. The TopMetal1 straps
  cover about 12% of the block, below the kit's minimum density for that
  layer, which the chip's fill must make up (run 42, `doc/integration.rst`).
- The clock tree misses the plan's own aims (insertion under 2.0 ns and
  skew under 0.35 ns at the slow corner): in run 54 `clk_core` reaches its
  sinks in 2.718 / 3.097 / 3.867 ns, and the port-register skew is
  0.319 ns against sign-off's 0.5 ns. The ECO sizes up the
  clock buffers of port registers more than 0.40 ns after their clock's
  mean.
- `make clock-report` stops on release 1.3's database (run 48) and is not
  run on later layouts: a gated register's clock arrives 3.93 ns after the
  edge at the slow corner, after half the period, which the report takes as
  an error. `make tree-report` gives the insertion delays instead, and the
  integration notes' clock table is run 42's.
- Mutants of the gated RTL survive sign-off's draw: a lane gate's clock
  inverted where it meets a channel-table gate and the correlator's
  `collecting_q` stuck at 1 in its unit gate's enable (runs 46, 48 and 51
  to 54), and lane 0's `wb_valid_q` stuck at 1 (run 46). The last two only open a gate in more cycles; the gate duty check of
  `make test` bounds those gates, but the mutants check does not run it.
- The AXI, BIST and scan outputs come from registers that the placer puts
  beside their logic, not beside their pins: up to 247.7 um (`axi_rdata`),
  707.9 um (`bist_dout`) and 1,302.0 um (`scan_out`) in run 54. They
  meet their port budgets there, but the plan puts every output register
  beside its pin.
- The hand-off SDC counts every port budget from one register for each
  clock, chosen over all corners, where sign-off chooses one at each
  corner. The views check judges the views with sign-off's choice and shows
  them as delivered beside it; on run 48's views, the views as delivered
  read every hold figure as sign-off did and setup within 1 ps.
- The clock ports tolerate `clk_fabric` from 0.063 ns early
  to 1.017 ns late against `clk_core` on run 54's database at
  the three corners (`make clock-offset`). The early limit is a hold
  path from `u_bridge/busy` into the enable of the bridge's request clock
  gate at the fast corner, and it is thin.
- The path-latency margin is 459 cycles. It holds when firmware releases a
  held result half within 3,299 cycles of `PATH_DONE` and `res_ready` is
  high while a path's first beat waits (specification section 6.3).
  Firmware speed is not measured, and no case combines a firmware hold with
  a path order other than ascending (`runs/schedule_38.rst`).
- The mutants check's own Yosys read of the RTL drops the CSR write-decode
  table on rare runs (section Tests). The cause inside the read is not
  known.
- The power grid joins the Metal1 rails to TopMetal1 straps directly. Metal5
  straps stand only over the SRAMs, because across the rows they block the
  rails' vias and the grid generator stops.
- The IR-drop figure assumes the chip's TopMetal2 straps every 100 um
  (interface section 7), and it rests on the SRAMs' abstracts, which draw
  their current at their Metal4 supply pins, so the drop inside the SRAMs
  is left out and the figure is an estimate there.
- No stimulus at the ports sets `OVERFLOW` (specification section 3.3), so
  the review's overflow case is not run.
- On release 1.2's RTL two mutants survive the draw of the mutation check,
  which passes its bars (29 of 30 and 19 of 20). Neither changes what the
  ports show under legal stimulus, and the check's proof does not settle
  either in its time; the table below gives the reasons.
- The Liberty views leave out the SDC's 5% derates, which
  `write_timing_model` does not carry. On run 42 their input setup and hold
  constraints read up to 0.16 ns and their output delays up to 0.17 ns
  optimistic at the slow corner (`res_ready`, `bist_dout[63]`; `make
  liberty-report`, the method is in `runs/views_33.rst`).
- The ECO's own before-and-after report in its log reads its after-figure
  on the flow's nominal extraction, which reads setup better than
  sign-off's slow corner. The repair itself reads sign-off's parasitics,
  and a round's result is judged by the next round's extraction.
- The clock tree plan keeps a gate beside its enable logic when the
  straight line from its enable driver to its registers' centre crosses an
  SRAM's box; a detour that other cells cause is not looked for. In run
  54's placement the drift unit straddles the tone_a SRAM, so some of its
  data paths also run round the SRAM; the ECO closed them (four rounds,
  `runs/signoff_54.rst`).
- In run 54 one clock tree buffer input, `clkbuf_leaf_75_clk_core_tree13274_regs/A`,
  reads 0.869 ns of slew at the slow corner and 0.711 ns at the typical
  (`make tree-report`). Sign-off's clock slew limit applies at the
  registers' clock pins, which read at most 0.149 ns at slow and 0.099 ns
  at typical, and its electrical check passes; the tree's own slew is not
  held to a limit of the plan. The routed clock wire is 106,789 um, 36%
  over run 53's 78,503 um on release 1.6's ECO layout; its cause is not
  measured.
- The order table of the bus pins stands in both `flow/pins.tcl` and the
  floorplan check, which must be edited together.
- The netlist ECOs' routing step (`flow/netlist_eco.tcl`) repeats the
  antenna rounds, fill and write at the end of `flow/eco.tcl`, which must
  be kept in step.

| Surviving mutant | Why no output changes |
|---|---|
| channel-table clock gate, clock inverted | The entry loads the same value half a cycle early, and the specification forbids a rewrite during a combine. |
| load/store AXI offset-4 flag loaded every cycle instead of on accept | The bridge loads its request only when the slave starts a core access, and the slave starts none before the previous one is answered, so the request is steady from accept to response. |
