# Weevil-CSRE

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It averages the tones of each frequency step, corrects the
frequency drift, combines both sides' tones, and runs a 128-point inverse FFT
and a forward-backward covariance of order 16 on two complex multiply-accumulate
lanes. A correlator bank with an attack detector drives a fixed-latency
timestamp strobe. The block is hardened flat on IHP SG13G2 at 144 MHz, with an
AXI4-Lite slave at 72 MHz and six SRAMs.

![Layout of release 1.0 (run 37), Metal2 to Metal5](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Release 1.0

Release 1.0 is the layout of run 37, one `make signoff RECORD=1
SIGNOFF_JOBS=12 NUM_CORES=12` from an empty build folder at 12 threads
(`runs/signoff_37.rst`). The release commit is 9dabe42: the sign-off
command, the project's own checks, the hand-off views and the release run
ran on its checkout. The flow stages of the same run ran on commit 31d1d03,
whose design, flow and sign-off files equal 9dabe42's (9dabe42 changed only
`.ci/run`). Later commits up to the tag `v1.0` change only documents and
`runs/`.

**The block is not signed off.** `make signoff` ended SIGNOFF OPEN: 28
checks passed, and the rtl check stands open against its 'tool:' row in
`signoff/pending`. `signoff run signoff/weevil_csre.toml --release` on run
37's database ended SIGNOFF FAIL: 29 checks passed and rtl failed, since a
release does not honour a pending row. The rtl item and what stands in for
it are described under Status.

The RTL is frozen at commit 7dd877c, and the outline with it: die
2,036.16 x 1,292.76 um (2,632,266 um2), core 1,995.84 x 1,247.40 um
(specification section 11.3). Since then the RTL has changed only where a
report or a review finding named the cause: the register-file read
selects and the core reset branches, for run 16's worst setup and
recovery paths; lane 0 without the operand-A bypass, for run 18's 5.2 ns
slew; the AXI ready registers, for run 16's rtl check; and the tone hold
of review finding 13. Runs 1 to 18 predate these changes.

## Targets and results

The table gives each target of the specification against the measured
result and the run that made it. Runs are listed in `runs/runs.csv`. The
layout figures come from run 37, the run of release 1.0: `make signoff
RECORD=1` at 12 threads with an empty build folder (flow stages on commit
31d1d03, sign-off and views on 9dabe42, RTL 44574dc), which built the design
from the sources to GDS with two ECO rounds, ran the whole sign-off command
in both modes and wrote the views (`runs/signoff_37.rst`,
`runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles | slowest of four paths: 8,541 cycles on the revised schedule (review findings 14 and 15); the first schedule measured 11,765 (bench on d308881) and is in run 37's layout | bench, `+test=workload` |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every run | bench, every run with a strobe |
| Lanes | 2 to 3 | 2 | bench, `FIGURE lanes` |
| Core clock, setup at slow corner | 6.944 ns | met, WNS +0.118 ns | run 37, sign-off slack check |
| Recovery and removal | met | met, +1.052 ns at slow, +0.209 ns at fast | run 37, sign-off slack check |
| Hold at fast and typical corners | met | met, +0.047 ns at fast, +0.104 ns at typical | run 37, sign-off slack check |
| Fabric clock | 13.888 ns | included in the setup figure above | run 37, sign-off slack check |
| Port budgets (IQ 2.8, east 3.5, AXI 6.2 ns) | met | met, `sdc` and `clocks` pass | run 37, sign-off |
| Slew and capacitance limits | met | met, no pin over | run 37, sign-off electrical check |
| Fan-out limit of 8 | met | met, no pin over in either mode | run 37, sign-off electrical check |
| Outline | 1.6:1, 52% at the floorplan | core 1,995.84 x 1,247.40 um, aspect 1.600; 53.0% at the floorplan, the frozen outline filled by the later RTL (52.0% at the freeze; the check allows 1.5 points) | run 37, floorplan check |
| Die area | at most 2,632,300 um2 | 2,632,266 um2 | run 37, sign-off goals |
| Core utilization, final database | no limit; reported | 57.3% of the core less the SRAMs, 65.4% with them | run 37, `make utilization` |
| Clock insertion delay and skew at slow corner | no limit; reported | `clk_core` 2.243 to 2.957 ns, skew 0.714 ns; `clk_fabric` 0.808 to 0.973 ns, skew 0.165 ns | run 37, `make clock-report` |
| Power, bench workload | no limit; reported | 53.38 mW at the slow corner, 29.05 mW of it in the clock network | run 37, sign-off power check |
| Static IR drop | 3% per rail | VDD 0.089%, VSS 0.107% | run 37, sign-off |
| Placed cells | about 64,000 (planned size, at most 1.5 times) | 67,945, the sign-off placement check's count after the ECO; 55,953 logic cells in the size check (at most 96,000) | run 37 |

The block is not signed off. Run 37 ended SIGNOFF OPEN: 28 checks passed,
and the rtl check stays open against its 'tool:' row in `signoff/pending`.
The release run on its database ended SIGNOFF FAIL on the rtl check alone
(section Release 1.0).

The worst setup slack of each register-file port and of the lane bypass, on
run 37's layout with sign-off's slow-corner parasitics (`make rf-ports`, run
by `make signoff`), is given below.

| Port | Bits | Slack |
|---|---|---|
| read port 0, lane 0 `rd_a_q` | 32 | +1.562 ns |
| read port 1, lane 0 `rd_b_q` | 32 | +0.435 ns |
| read port 2, lane 1 `rd_a_q` | 32 | +0.730 ns |
| read port 3, lane 1 `rd_b_q` | 32 | +0.648 ns |
| store port `store_q` | 64 | +0.118 ns |
| load port `load_q` | 32 | +1.726 ns |
| bypass, `wb_q` to `rd_*_q` | 128 | +3.493 ns |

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
mutants, and runs the four-state reset simulation with its self-test. CI
(`.ci/run`) runs the test command and, side by side with it, the flow
through global placement with the register copies check, the RTL against
netlist simulation, the floorplan check and its self-test (`make ci-flow`),
then `signoff run --early` on the globally placed database. On a global
placement the floorplan check leaves legality and the supply grid to the
detailed placement and says so. CI took 6 minutes 20 seconds on a clean
clone of commit 9b4da48 with an empty HOME on an otherwise idle machine,
8 minutes 17 seconds on commit 9dabe42 beside run 37's placement and
global route, and 12 minutes 54 seconds on commit a2fa12b beside a 12-job
sign-off run; with the flow through the full placement it had taken 23.8
and 36.9 minutes.

CI failed once, on commit 2567972, whose design and bench files equal
those of a2fa12b, whose CI passed: in the mutants check, the run with no
mutant on (`+test=workload` on the RTL as Yosys reads it) answered a
configuration write with SLVERR at cycle 44. The same run passed in every
repeat on this machine, at CI's own checkout path too, and its cause is not
known (`runs/signoff_37.rst`). `.ci/run` prints the compiler, the compiler
flags in its environment and the tool versions, builds with the tools' own
flags, and on such a failure repeats the run once from its own command,
leaving the verdict as it was.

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
check of the views alone against the command's slack (`make views-check`).
It runs outside CI. In run 37, at 12 threads and 12 sign-off jobs on an
empty build folder, the flow to the routed database took 55 minutes, two
ECO rounds 44 minutes, finishing with the final timing 6 minutes and the
sign-off command 67 minutes (DRC 4,029 s), 2 hours 52 minutes from the
empty folder to the verdict; the project's own checks ran beside the
command, and the views, the register-file report and the views check took
5 minutes more, 2 hours 57 minutes in all (`runs/signoff_37.rst`).
Finishing ends with the final slack on the flow's own extraction at each
corner's RC (`flow/final_timing.tcl`), which read run 37's sign-off setup
slack to the ps.

## Make targets

| Target | Does |
|---|---|
| `make test` | the test command |
| `make phase-report` | cycles of every path and phase of the workload on the RTL at two lanes, with each lane's issue share and the load and store ports' shares and word counts |
| `make synth` | synthesis, `build/flow/results/.../1_synth.odb` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | global and detailed placement, with timing repair |
| `make cts` | clock tree, SRAM clock taps and timing repair |
| `make grt` | global route with repair and antenna diodes |
| `make route` | detailed route with antenna repair and fill |
| `make eco` | repair on the routed database against sign-off's own extraction of it, in `ECO_ROUNDS` rounds (2 by default; `flow/eco.tcl`, specification section 11.4) |
| `make finish` | final database and GDS |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, netlist, Liberty and the sign-off command's SPEF at three corners, and a plain SDC of each mode |
| `make views-check` | times the views alone in OpenSTA against the sign-off report's slack |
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
| `make copies` | every register copied for fan-out and every core reset branch in the synthesized netlist, with its loads, against `scripts/register_copies.txt` |
| `make copies-selftest` | shows that check failing on a netlist with two copies merged |
| `make power-sources` | regenerates `signoff/weevil_csre.power.toml`, the IR-drop feed points |
| `make scan-shift` | shifts a pattern through all eight scan chains of the final netlist |
| `make scan-shift-selftest` | shows that simulation failing on damaged netlists |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-selftest` | shows that check failing on bad inputs |
| `make ci-flow` | global placement, the register copies check, the RTL against netlist simulation and the floorplan check, as CI runs them |
| `make picture` | draws `runs/placed.png` from the placed database |
| `make picture-units` | draws `runs/units_<UNITS_RUN>.png`, the cells of `UNITS_DB` by unit, and prints each unit's spread |
| `make picture-units-selftest` | shows that picture failing when a unit matches no cell |
| `make picture-final` | draws `runs/final.png`, Metal2 to Metal5 of the final GDS |

Each stage keeps its database under `build/flow` and runs again only when the
content of its inputs changes.

## Status

Closed: the specification, the reference model, the whole RTL at full size,
the bench against the model, coverage, mutants, the four-state reset check,
the scan shift simulation, the constraints by mode, and the flow from the
sources to GDS. Run 37, one `make signoff` from an empty build folder,
built the current RTL and ran the whole sign-off command in both modes
(`runs/signoff_37.rst`): it passed lock, design, size, bench, coverage,
mutants, gatesim, equiv, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals, and left rtl open
against its 'tool:' row. The scan shift simulation, the four-state reset
check and the floorplan check passed on its final netlist and database.
Setup, recovery, hold, slew and capacitance, open since run
10, are met at every corner: the register-file read selects in kept copies
beside their multiplexers, the core reset in 15 branches, lane 0 without the
operand-A bypass, wire RC fitted to sign-off's extraction from the floorplan
on, 20% slew and capacitance margins in the design repair, the register file
and lanes bound under u_ifft_pong, and an ECO that keeps the wires of
unchanged SRAM and port nets left the ECO 0.239 ns to mend, against 2.593
ns in run 16 (`runs/route_32.rst`). The flow's final timing at each corner's
RC and sign-off's agree on setup to the ps, and a second RC fit on run 33
agrees with the first within 5% on every layer. The hand-off views of run
37 load alone in OpenSTA and give sign-off's slack within 2% in six
sessions, one a mode and corner (`make views-check`; the method is in
`runs/views_33.rst`). The bench covers the tone hold of review finding 13
with two runs: `overrun` delivers the next procedure's tones while path 3
waits behind a held result half, and `hold` sends short runs, a tone in the
slot after the last step-71 tone, and tones of antennas at or above NPATHS
during the hold (specification section 5.1).

Open:

- The block is not signed off: the rtl check is open (next item), and the
  release run fails on it, since a release honours no pending row.
- The rtl check calls 632 next states different on the synthesized netlist
  of the current RTL: the lanes' `m2_rows_q` and `ac_product_q` and the tone
  unit's `tone_event.i` and `.q`, although every register has a partner
  since `flow/register_arrays.tcl` keeps the names of register-array
  elements. The row in `signoff/pending` marks it as the command's fault,
  and `make rtl-vs-netlist` stands in: it simulates the RTL lanes and tone
  unit beside their synthesized netlists from one reset on random legal
  inputs and finds every output and register bit equal in every cycle.
  Run 37 ran the check again with signoff 1.6d and got the same 632 of
  8,700.
- CI failed once, on commit 2567972, in the mutants check's run with no
  mutant on, and that failure was not repeated here (section Tests). Its
  cause is not known.
- The revised schedule of review findings 14 and 15 brings the slowest
  path of the four-path workload to 8,541 cycles on the RTL, against
  9,000. It has been synthesized but not laid out, so the layout of run 37
  still holds the first schedule.
- The sign-off command's DRC ran 862 rules with no violation but did not
  run the density rules, so metal and active density are not judged. The
  TopMetal1 straps cover about 12% of the block, below the kit's minimum
  density for that layer, which the chip's fill must make up.
- Scan capture (`scan_en` low, `test_mode` high) is timed in no mode.
- The offset between the two clock ports that the block tolerates has not
  been measured, since the paths between the domains lie inside it.
- The power grid joins the Metal1 rails to TopMetal1 straps directly. Metal5
  straps stand only over the SRAMs, because across the rows they blocked the
  rails' vias and the grid generator stopped.
- The IR-drop figure assumes the chip's TopMetal2 straps every 100 um
  (interface section 7).
- No stimulus at the ports sets `OVERFLOW` (specification section 3.3), so
  the review's overflow case is not run.
- Two mutants survive the current draw of the mutation check, which passes
  its bars (29 of 30 and 19 of 20). Neither changes what the ports show
  under legal stimulus, and the check's proof does not settle either in its
  time; the table gives the reasons.
- The Liberty views leave out the SDC's 5% derates, which
  `write_timing_model` does not carry. On run 37, as on run 33, their input setup
  constraints read up to 0.14 ns and their output delays up to 0.18 ns
  optimistic at the slow corner, and a top that derates delays does not
  mend them (`make liberty-report`; the method is in `runs/views_33.rst`).
- The ECO's own before-and-after report in its log reads its after-figure
  on the nominal extraction, which stands above sign-off's slow corner; the
  repair itself reads sign-off's parasitics, and finishing reports the
  final slack at each corner's RC.
- The IR figure rests on the SRAMs' abstracts, which draw their current
  at their Metal4 supply pins, so the drop inside the SRAMs is left out and
  the figure is an estimate there. `make power-sources` on run 37's
  database wrote `signoff/weevil_csre.power.toml` unchanged.

| Surviving mutant | Why no output changes |
|---|---|
| channel-table clock gate, clock inverted | The entry loads the same value half a cycle early, and the specification forbids a rewrite during a combine. |
| load/store AXI offset-4 flag loaded every cycle instead of on accept | The bridge loads its request only when the slave starts a core access, and the slave starts none before the previous one is answered, so the request is steady from accept to response. |
