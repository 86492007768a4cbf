# Weevil-CSRE

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It averages the tones of each frequency step, corrects the
frequency drift, combines both sides' tones, and runs a 128-point inverse FFT
and a forward-backward covariance of order 16 on two complex multiply-accumulate
lanes. A correlator bank with an attack detector drives a fixed-latency
timestamp strobe. The block is hardened flat on IHP SG13G2 at 144 MHz, with an
AXI4-Lite slave at 72 MHz and six SRAMs.

![Placed layout, run 10](runs/placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

The RTL is frozen at commit 7dd877c, and the outline with it: die
2,035.68 x 1,292.76 um (2,631,646 um2), core 1,995.36 x 1,247.40 um
(specification section 11.3).

## Targets and results

The table gives each target of the specification against the measured
result and the run that made it. Runs are listed in `runs/runs.csv`. The
layout figures come from run 13 (RTL 7dd877c): run 10's routed database
repaired by the ECO, finished to GDS and judged by sign-off checks run
alone (`runs/eco_13.rst`). Power and IR drop come from the full
`make signoff RECORD=1` on run 10 (`runs/signoff_10.rst`,
`runs/signoff.csv`), the last full sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles | 2,987 cycles | bench, `+test=workload` |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every run | bench, every run with a strobe |
| Lanes | 2 to 3 | 2 | bench, `FIGURE lanes` |
| Core clock, setup at slow corner | 6.944 ns | WNS -2.20 ns, 126 endpoints | run 13, sign-off slack check |
| Recovery at slow corner | met | met | run 13, sign-off slack check |
| Hold at fast corner | met | WNS -0.018 ns, 1 endpoint | run 13, sign-off slack check |
| Fabric clock | 13.888 ns | included in the setup figure above | run 13, sign-off slack check |
| Port budgets (IQ 2.8, east 3.5, AXI 6.2 ns) | met | met, `sdc` and `clocks` pass | run 10 sign-off; `clocks` on run 13 |
| Outline | 1.6:1, 52% at the floorplan | core 1,995.36 x 1,247.40 um at 52.0% | run 10 |
| Static IR drop | 3% per rail | VDD 0.62%, VSS 0.18% | run 10, sign-off |
| Placed cells | about 32,000 (estimate) | 68,536 after the ECO | run 13 |

The block is not signed off. The misses of run 13 stand in
`signoff/pending`. Run 12, the same ECO with the flow's hold margin, reached
setup -1.62 ns at sign-off but lost the router's patches
(`runs/eco_12.rst`); `flow/eco.tcl` now combines run 12's margin with run
13's fix, and that combination has not been run.

The worst setup slack of each register-file port and of the lane bypass, on
run 13's layout with sign-off's slow-corner parasitics (`make rf-ports`),
is given below.

| Port | Bits | Slack |
|---|---|---|
| read port 0, lane 0 `rd_a_q` | 32 | -2.204 ns |
| read port 1, lane 0 `rd_b_q` | 32 | -1.527 ns |
| read port 2, lane 1 `rd_a_q` | 32 | -0.305 ns |
| read port 3, lane 1 `rd_b_q` | 32 | -0.217 ns |
| store port `store_q` | 64 | -0.383 ns |
| load port `load_q` | 32 | +0.239 ns |
| bypass, `wb_q` to `rd_*_q` | 128 | +1.215 ns |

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
(`.ci/run`) then runs the flow through placement, the floorplan check with
its self-test, and `signoff run --early` on the placed database. CI takes
about 40 minutes (40.8 on a clean clone of commit 84875c9), above the
20-minute aim, because placement with its timing repair takes about 27.

Icarus cannot parse some SystemVerilog of the RTL, so the four-state run
(`scripts/xcheck.sh`) simulates the RTL as yosys elaborates it, with processes
only and no optimization.

`make signoff` builds everything from the sources to GDS and the hand-off
views, runs `signoff run signoff/weevil_csre.toml`, and then the project's
own checks of what the command does not judge: the scan shift through all
eight chains of the final netlist (`scripts/scan_shift.sh`), the four-state
reset simulation, the floorplan and outline check on the final database,
and the register-file port report. It runs outside CI. At 12 threads the
flow to the routed database takes about two and a half hours (run 10), the
ECO 73 to 83 minutes (runs 12 and 13), finishing and the views 11 minutes,
and the sign-off command about two and a half hours (run 10), most of it in
DRC.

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
| `make eco` | repair on the routed database against sign-off's own extraction of it (`flow/eco.tcl`, specification section 11.4) |
| `make finish` | final database and GDS |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC |
| `make signoff` | all of the above, the sign-off command and the project's own checks |
| `make rf-ports` | worst setup slack of each register-file port and the bypass |
| `make power-sources` | regenerates `signoff/weevil_csre.power.toml`, the IR-drop feed points |
| `make scan-shift` | shifts a pattern through all eight scan chains of the final netlist |
| `make scan-shift-selftest` | shows that simulation failing on damaged netlists |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-selftest` | shows that check failing on bad inputs |
| `make ci-flow` | placement and the floorplan check, as CI runs them |
| `make picture` | draws `runs/placed.png` from the placed database |

Each stage keeps its database under `build/flow` and runs again only when the
content of its inputs changes.

## Status

Closed: the specification, the reference model, the whole RTL at full size,
the bench against the model, coverage, mutants, the four-state reset check,
the scan shift simulation, the constraints by mode, and the flow from the
sources to GDS. Sign-off passed lock, design, size, bench, coverage, mutants,
gatesim, equiv, structure, crossings, placement, macros, grid, routing,
antenna, power (53.6 mW), ir, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals on run 10 (`runs/signoff_10.rst`). On run
13's GDS, checks run alone passed routing, clocks, placement, macros, grid,
equiv, gatesim, structure, crossings, lvs, parasitics and corners
(`runs/eco_13.rst`).

Open:

- Setup, hold, slew and capacitance miss at sign-off, and 13 nets break the
  antenna rule (`signoff/pending`, run 13). The flow's layer RC estimates
  lie well below extraction, so the repairs before routing saw light loads
  and left chains of the smallest fan-out buffers on long wires
  (`runs/route_10.rst`). The ECO (`make eco`) now repairs against the
  sign-off command's own extraction of the routed database. In one round it
  took setup from -2.59 to -1.62 ns (run 12) or -2.20 ns (run 13, with a
  wider hold margin), and cleared recovery, fan-out, the lane select net
  that the design repair could not buffer, and the NW.b1 gaps. What is left
  comes from nets that the ECO adds or routes again after its repair: it
  times new nets without wire (EST-0027), and routing every SRAM net again
  brings antenna diodes. Next: estimated parasitics for new nets, a second
  round on fresh extraction, and fewer nets routed again.
- The full sign-off has not been rerun since run 10; run 13 was judged by
  checks run alone, and drc by the kit's n-well tables only (no violation).
  The combination in `flow/eco.tcl` now (run 12's hold margin, run 13's
  write order) has not been run.
- The rtl check finds no partner for 248 RTL registers that synthesis merged
  with equal ones (for example `axi_awready` with `axi_wready`, and upper
  bits of the lane accumulators), and reports those registers and the port
  as different. The final netlist is proved equal to the synthesized one
  (`equiv`), and the bench passes on both netlists (`gatesim`).
- The design holds about twice the 32,000 cells planned. Two lanes is the
  count nearest the plan (specification section 11.1).
- The power grid joins the Metal1 rails to TopMetal1 straps directly. Metal5
  straps stand only over the SRAMs, because across the rows they blocked the
  rails' vias and the grid generator stopped.
- The IR-drop figure assumes the chip's TopMetal2 straps every 100 um
  (interface section 7).
- No stimulus at the ports sets `OVERFLOW` (specification section 3.3), so
  the review's overflow case is not run.
- Four mutants survive the current draw of the mutation check, which passes
  its bars (27 of 30 and 19 of 20). None changes what the ports show under
  legal stimulus: a channel-table clock-gate clock inverted (the entry loads
  the same value half a cycle early, and the specification forbids a rewrite
  during a combine), a lost reset on a lane write-back control copy (its
  input is reset and it acts only with a valid operation), one level of a
  kept adder in the drift unit stuck at 0 (it needs values of 2^23 and more,
  which 12-bit tones never reach), and a load/store accept flag stuck at 1
  in the AXI offset-4 path (the request it copies is steady while an access
  is open).
- The LEF view is 2,036.16 um wide, 0.48 um wider than the die, because the
  abstract writer rounds up to the site grid.
