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
layout figures come from run 10 (RTL 7dd877c), routed and written to GDS
without its ECO, and from `make signoff RECORD=1` on that layout
(`runs/signoff_10.rst`, `runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles | 2,987 cycles | bench, `+test=workload` |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every run | bench, every run with a strobe |
| Lanes | 2 to 3 | 2 | bench, `FIGURE lanes` |
| Core clock, setup at slow corner | 6.944 ns | WNS -2.59 ns, 295 endpoints | run 10, sign-off |
| Recovery at slow corner | met | WNS -1.09 ns, 759 endpoints | run 10, sign-off |
| Hold at fast corner | met | WNS -0.029 ns, 5 endpoints | run 10, sign-off |
| Fabric clock | 13.888 ns | included in the setup figure above | run 10, sign-off |
| Port budgets (IQ 2.8, east 3.5, AXI 6.2 ns) | met | met, `sdc` and `clocks` pass | run 10, sign-off |
| Outline | 1.6:1, 52% at the floorplan | core 1,995.36 x 1,247.40 um at 52.0% | run 10 |
| Static IR drop | 3% per rail | VDD 0.62%, VSS 0.18% | run 10, sign-off |
| Placed cells | about 32,000 (estimate) | 67,282 after routing | run 10 |

The block is not signed off. The last sign-off run ends with the misses
listed in `signoff/pending`.

The worst setup slack of each register-file port and of the lane bypass, on
run 10's layout with sign-off's slow-corner parasitics (`make rf-ports`),
is given below.

| Port | Bits | Slack |
|---|---|---|
| read port 0, lane 0 `rd_a_q` | 32 | -2.187 ns |
| read port 1, lane 0 `rd_b_q` | 32 | -1.829 ns |
| read port 2, lane 1 `rd_a_q` | 32 | -2.569 ns |
| read port 3, lane 1 `rd_b_q` | 32 | -2.186 ns |
| store port `store_q` | 64 | -2.593 ns |
| load port `load_q` | 32 | +0.040 ns |
| bypass, `wb_q` to `rd_*_q` | 128 | -0.430 ns |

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
about 40 minutes, above the 20-minute aim, because placement with its
timing repair takes about 27.

Icarus cannot parse some SystemVerilog of the RTL, so the four-state run
(`scripts/xcheck.sh`) simulates the RTL as yosys elaborates it, with processes
only and no optimization.

`make signoff` builds everything from the sources to GDS and the hand-off
views, runs `signoff run signoff/weevil_csre.toml`, and then the project's
own checks of what the command does not judge: the scan shift through all
eight chains of the final netlist (`scripts/scan_shift.sh`), the four-state
reset simulation, the floorplan and outline check on the final database,
and the register-file port report. It takes about six hours at 12 threads
and runs outside CI.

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
| `make eco` | timing repair on the extracted routed database (`flow/eco.tcl`) |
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
sources to GDS. Sign-off passes lock, design, size, bench, coverage, mutants,
gatesim, equiv, structure, crossings, placement, macros, grid, routing,
antenna, power (53.6 mW), ir, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions and goals on run 10 (`runs/signoff_10.rst`).

Open:

- Setup, recovery, hold, slew, capacitance and fan-out miss at sign-off
  (`signoff/pending`). The flow's layer RC estimates lie well below the
  extracted values, so the repairs before routing saw light loads and left
  chains of the smallest fan-out buffers on long wires (`runs/route_10.rst`).
  Run 10's ECO stopped in detailed routing with DRT-1010 on 31 nets that
  end on SRAM or port pins, so its GDS was written without the ECO, and
  `make signoff` failed on the ECO step. The ECO now routes the whole block
  again from its guides after the repair. On run 10's database that took
  setup from -1.85 to -0.64 ns and hold to +0.023 ns on the flow's
  extraction, with 4 antenna nets left (run 11, `runs/eco_11.rst`). It has
  not been finished to GDS or signed off.
- One lane-0 select net with 33 loads keeps a slew of 4.2 ns: the design
  repair fails to buffer its driver (RSZ-0075).
- The rtl check finds no partner for 248 RTL registers that synthesis merged
  with equal ones (for example `axi_awready` with `axi_wready`, and upper
  bits of the lane accumulators), and reports those registers and the port
  as different. The final netlist is proved equal to the synthesized one
  (`equiv`), and the bench passes on both netlists (`gatesim`).
- Four gated-clock buffers in the correlator bank drive 16 sinks against
  the limit of 8.
- DRC finds 197 NW.b1 violations (p-well under 1.8 um between n-wells)
  along the top edges of the tone SRAMs, where the rows beside them put
  their n-well too close. Every other rule passes.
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
