# Weevil-CSRE

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It averages the tones of each frequency step, corrects the
frequency drift, combines both sides' tones, and runs a 128-point inverse FFT
and a forward-backward covariance of order 16 on two complex multiply-accumulate
lanes. A correlator bank with an attack detector drives a fixed-latency
timestamp strobe. The block is hardened flat on IHP SG13G2 at 144 MHz, with an
AXI4-Lite slave at 72 MHz and six SRAMs.

![Placed layout](runs/placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## Targets and results

The table gives each target of the specification against the measured result
and the run that made it. Runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles | 2,987 cycles | bench, `+test=workload` |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every run | bench, every run with a strobe |
| Lanes | 2 to 3 | 2 | bench, `FIGURE lanes` |
| Placed cells | about 32,000 (estimate) | 62,610 | run 7 |
| Core clock, slow corner, after placement | 6.944 ns | WNS -0.10 ns, TNS -0.58 ns | run 7 |
| Fabric clock, after placement | 13.888 ns | met | run 7 |
| Outline | 1.6:1, 52% at the floorplan | core 1,995.4 x 1,247.4 um at 52.0% | run 7 |
| Static IR drop | 3% per rail | not run yet | |
| Hold at the fast corner | met | not judged before the clock tree | |

The block is not signed off. Routing, the clock tree, GDS and the full
sign-off run come next.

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
with `tests/cases/`, runs `signoff` on the lock, design, bench and mutants, and
runs the four-state reset simulation with its self-test. CI (`.ci/run`) then
runs the flow through placement, the floorplan check with its self-test, and
`signoff run --early` on the placed database.

Icarus cannot parse some SystemVerilog of the RTL, so the four-state run
(`scripts/xcheck.sh`) simulates the RTL as yosys elaborates it, with processes
only and no optimization.

## Make targets

| Target | Does |
|---|---|
| `make test` | the test command |
| `make synth` | synthesis, `build/flow/results/.../1_synth.odb` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | global and detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-selftest` | shows that check failing on bad inputs |
| `make ci-flow` | placement and the floorplan check, as CI runs them |
| `make picture` | draws `runs/placed.png` from the placed database |

Each stage keeps its database under `build/flow` and runs again only when the
content of its inputs changes.

## Status

Closed: the specification, the reference model, the whole RTL at full size,
the bench against the model, mutants, the four-state reset check, the
constraints by mode and the flow through placement.

Open:

- The clock tree and global route were tried once (run 8). Detailed routing,
  GDS, the hand-off views and the full sign-off run in both modes have not
  been run, so nothing is signed off. Slack after placement uses placement
  parasitics and ideal clocks.
- The design holds about twice the 32,000 cells planned. Two lanes is the
  count nearest the plan (specification section 11.1).
- After placement, 39 pins exceed the slew limit, 33 of them on one net in
  lane 0 that the fan-out repair left alone (run 7).
- The power grid joins the Metal1 rails to TopMetal1 straps directly. Metal5
  straps stand only over the SRAMs, because across the rows they blocked the
  rails' vias and the grid generator stopped.
- No stimulus at the ports sets `OVERFLOW` (specification section 3.3), so
  the review's overflow case is not run.
- Four mutants survive the current draw of the mutation check, which passes
  its bars: a channel-table clock-gate input inverted, a lost reset on a lane
  write-back control copy, one level of a kept adder in the drift unit stuck
  at 0, and a load/store accept flag stuck at 1 in the AXI offset-4 path.
  The first changes nothing at the ports in zero-delay simulation. The others
  want better tests, which are not written yet.
- The first global route (run 8) stopped with 2,002 overflows, most of them
  in the channel between the tone SRAMs.

Figures come from commit 87bccd8 (the RTL of run 7, unchanged since) and
the bench and mutation runs of `make test` on commit 7d9b2ae.
