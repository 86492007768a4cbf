# Weevil-CSRE

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It averages the tones of each frequency step, corrects the
frequency drift, combines both sides' tones, and runs a 128-point inverse FFT
and a forward-backward covariance of order 16 on two complex multiply-accumulate
lanes. A correlator bank with an attack detector drives a fixed-latency
timestamp strobe. The block is hardened flat on IHP SG13G2 at 144 MHz, with an
AXI4-Lite slave at 72 MHz and six SRAMs.

![Final layout of run 16, Metal2 to Metal5](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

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
layout figures come from run 16: `make signoff RECORD=1` on commit dae8825
with an empty build folder, which built the design from the sources to GDS
with one ECO round and ran the whole sign-off command in both modes
(`runs/signoff_16.rst`, `runs/signoff.csv`). Run 16 reproduced run 15's
layout: the same repair counts and sign-off figures (`runs/eco_15.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles | 2,987 cycles | bench, `+test=workload` |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every run | bench, every run with a strobe |
| Lanes | 2 to 3 | 2 | bench, `FIGURE lanes` |
| Core clock, setup at slow corner | 6.944 ns | WNS -0.967 ns, 126 endpoints, TNS -45.7 ns | run 16, sign-off slack check |
| Recovery at slow corner | met | WNS -0.197 ns, 22 endpoints | run 16, sign-off slack check |
| Hold at fast corner | met | WNS -0.109 ns, 37 endpoints (typ -0.041 ns, 10) | run 16, sign-off slack check |
| Fabric clock | 13.888 ns | included in the setup figure above | run 16, sign-off slack check |
| Port budgets (IQ 2.8, east 3.5, AXI 6.2 ns) | met | met, `sdc` and `clocks` pass | run 16, sign-off |
| Slew and capacitance limits | met | 11 pins over the slew limit (3.60 ns), 6 over capacitance (618 fF) | run 16, sign-off electrical check |
| Outline | 1.6:1, 52% at the floorplan | core 1,995.84 x 1,247.40 um at 52.0% | run 16, floorplan check |
| Power, bench workload | no limit; reported | 53.63 mW at the slow corner, 29.8 mW of it in the clock network | run 16, sign-off power check |
| Static IR drop | 3% per rail | VDD 0.11%, VSS 0.18% | run 16, sign-off |
| Placed cells | about 32,000 (estimate) | 67,547, the sign-off placement check's count after the ECO | run 16 |

The block is not signed off: run 16 ended SIGNOFF OPEN, and its misses stand
in `signoff/pending` with their causes.

The worst setup slack of each register-file port and of the lane bypass, on
run 16's layout with sign-off's slow-corner parasitics (`make rf-ports`,
run by `make signoff`), is given below.

| Port | Bits | Slack |
|---|---|---|
| read port 0, lane 0 `rd_a_q` | 32 | -0.967 ns |
| read port 1, lane 0 `rd_b_q` | 32 | -0.523 ns |
| read port 2, lane 1 `rd_a_q` | 32 | -0.644 ns |
| read port 3, lane 1 `rd_b_q` | 32 | -0.752 ns |
| store port `store_q` | 64 | -0.535 ns |
| load port `load_q` | 32 | +0.697 ns |
| bypass, `wb_q` to `rd_*_q` | 128 | +1.865 ns |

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
(`.ci/run`) runs the test command and, side by side with it, the flow through
placement with the register copies check, the RTL against netlist
simulation, the floorplan check and its self-test (`make ci-flow`), then
`signoff run --early` on the placed database. CI took 23.8 and 36.9
minutes on clean clones of commits dae8825 and 293806f with an empty HOME,
above the 20-minute aim, because placement with its timing repair takes
most of it.

Icarus cannot parse some SystemVerilog of the RTL, so the four-state run
(`scripts/xcheck.sh`) simulates the RTL as yosys elaborates it, with processes
only and no optimization.

`make signoff` builds everything from the sources to GDS and the hand-off
views, runs `signoff run signoff/weevil_csre.toml`, and then the project's
own checks of what the command does not judge: the scan shift through all
eight chains of the final netlist (`scripts/scan_shift.sh`), the four-state
reset simulation, the floorplan and outline check on the final database,
the register-file port report, and the check of the hand-off views alone
against the sign-off command's slack (`make views-check`). It runs outside
CI. In run 16, at 12 threads and 12 sign-off jobs on an empty build folder,
the flow to the routed database took 1 hour 48 minutes, the ECO 50
minutes, finishing and the views 7 minutes, the sign-off command 2 hours
11 minutes (most of it in DRC), and the project's own checks 8 minutes,
5 hours 4 minutes in all. The views now also take the sign-off command's
extraction, 10 of 19 minutes when they were made again from run 16's
database at two threads.

## Make targets

| Target | Does |
|---|---|
| `make test` | the test command |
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
| `make clock-report` | insertion delay and skew of each clock at its registers and port registers |
| `make copies` | every register copied for fan-out and every core reset branch in the synthesized netlist, with its loads, against `scripts/register_copies.txt` |
| `make copies-selftest` | shows that check failing on a netlist with two copies merged |
| `make rtl-vs-netlist` | both lanes and the tone unit of the RTL and of the synthesized netlist (`COMPARE_NETLIST`) simulated side by side, every output and `m2_rows_q`, `ac_product_q` and `tone_event` compared each cycle; `make rtl-vs-netlist-selftest` shows it failing on a netlist with one gate changed |
| `make power-sources` | regenerates `signoff/weevil_csre.power.toml`, the IR-drop feed points |
| `make scan-shift` | shifts a pattern through all eight scan chains of the final netlist |
| `make scan-shift-selftest` | shows that simulation failing on damaged netlists |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-selftest` | shows that check failing on bad inputs |
| `make ci-flow` | placement, the register copies check, the RTL against netlist simulation and the floorplan check, as CI runs them |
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
sources to GDS with one ECO round. Run 16 ran the whole sign-off command on
the result in both modes (`runs/signoff_16.rst`); it passed lock, design,
size, bench, coverage, mutants, gatesim, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and goals, and left rtl,
slack and electrical open against `signoff/pending`. The scan shift,
four-state reset and floorplan checks passed on the final netlist and
database. Run 16 came before the tone hold of review finding 13. The bench
covers the hold with two runs: `overrun` delivers the next procedure's tones
while path 3 waits behind a held result half, and `hold` sends short runs, a
tone in the slot after the last step-71 tone, and tones of antennas at or
above NPATHS during the hold (specification section 5.1).

Open:

- Setup, recovery, hold, slew and capacitance miss at sign-off
  (`signoff/pending`, run 16). The flow's layer RC lies below sign-off's
  extraction on this block's long, crowded wires: fitted to run 16's
  final database, sign-off's slow corner holds 1.30 times the capacitance
  that the platform's layer values give, and Metal5 2.38 times, since the
  platform gives Metal5 half the value of the other layers
  (`runs/rc_fit_16.rst`). The repairs before routing
  therefore saw light loads and left chains of the smallest fan-out buffers
  on long wires. The ECO repairs against sign-off's own extraction and took
  setup from -2.59 to -0.97 ns in one round, but the flow's extraction after
  it reads 0.5 ns better than sign-off's, so one round stops short. A
  second round, run as a probe on run 16's first round, took setup to
  -0.450 ns (39 endpoints) and cleared recovery and hold, with 14 pins over
  the slew limit and 3 over capacitance (`runs/eco_17.rst`); `make eco` now
  runs both rounds, and that flow has not been run to GDS. Next: the fitted
  capacitances of `flow/rc_fitted.tcl` in the flow from placement on
  (`runs/grt_18.rst`, with the former fit: with them
  setup reads -1.60 ns at global route, where the flow can still act), and
  fewer nets routed again by the ECO.
- Run 16's worst setup path started at the lane select register
  `u_sequencer/read_pick[4]`, each of whose bits drove 32 multiplexer gates,
  and its worst recovery path at the core reset branch that drove 691 reset
  pins. The register file now registers each read port's select beside its
  multiplexer in two kept copies, each driving 16 gates, and the core reset
  has 15 branches of 18 to 504 reset pins (specification sections 6.2 and
  7.2, `make copies`). Synthesis gives 64,832 cells, 55,947 without ABC's
  buffers, against 64,463 and 55,612 before. These changes have not been
  through placement and routing yet.
- The rtl check, run on the synthesized netlist of this RTL, pairs every
  register but four bits that synthesis removed since
  `flow/register_arrays.tcl` keeps the names of register-array elements, and
  `axi_awready` now has a register of its own. It still calls 632 next
  states different: the lanes' `m2_rows_q` and `ac_product_q` and the tone
  unit's `tone_event.i` and `.q`. The project's stand-in,
  `make rtl-vs-netlist`, simulates both lanes and the tone unit of the RTL
  and of the synthesized netlist side by side and found every output and
  every bit of those registers that keeps a flop of its name equal in every
  cycle, 2,000 cycles a lane and 10,000 for the tone unit, so the row in
  `signoff/pending` marks the miss as the command's fault.
- The sign-off command's DRC ran 862 rules with no violation but did not
  run the density rules, so metal and active density are not judged.
- The floorplan stage does not cut the rows beside the tone SRAMs' n-well
  edges; the ECO does (specification section 11.4).
- The design holds about twice the 32,000 cells planned. Two lanes is the
  count nearest the plan (specification section 11.1).
- The power grid joins the Metal1 rails to TopMetal1 straps directly. Metal5
  straps stand only over the SRAMs, because across the rows they blocked the
  rails' vias and the grid generator stopped.
- The IR-drop figure assumes the chip's TopMetal2 straps every 100 um
  (interface section 7).
- No stimulus at the ports sets `OVERFLOW` (specification section 3.3), so
  the review's overflow case is not run.
- Two mutants survive the current draw of the mutation check, which passes
  its bars (29 of 30 and 19 of 20). Neither changes what the ports show
  under legal stimulus: a channel-table clock-gate clock inverted (the entry
  loads the same value half a cycle early, and the specification forbids a
  rewrite during a combine), and a load/store accept flag stuck at 1 in the
  AXI offset-4 path (the request it copies is steady while an access is
  open).
- The Liberty views leave out the SDC's 5% derates, which
  `write_timing_model` does not carry. On run 16 their input setup and hold
  constraints read up to 0.17 ns optimistic at the slow corner, and a top
  that derates delays does not mend them (`make liberty-report`).
- CI takes 24 to 37 minutes against the 20-minute aim.

| Surviving mutant | Why no output changes |
|---|---|
| channel-table clock gate, clock inverted | The entry loads the same value half a cycle early, and the specification forbids a rewrite during a combine. |
| load/store AXI offset-4 flag loaded every cycle instead of on accept | The bridge loads its request only when the slave starts a core access, and the slave starts none before the previous one is answered, so the request is steady from accept to response. |
