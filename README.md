# Weevil-CSRE

Weevil-CSRE is the Bluetooth LE channel-sounding ranging engine of a wireless
microcontroller. It averages the tones of each frequency step, corrects the
frequency drift, combines both sides' tones, and runs a 128-point inverse FFT
and a forward-backward covariance of order 16 on two complex multiply-accumulate
lanes. A correlator bank with an attack detector drives a fixed-latency
timestamp strobe. The block is hardened flat on IHP SG13G2 at 144 MHz, with an
AXI4-Lite slave at 72 MHz and six SRAMs.

![Layout of release 1.1 (run 40), Metal2 to Metal5](runs/final.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.
The integration notes for the chip are in `doc/integration.rst`.

## Releases

Each release is named by its commit. Run records are in `runs/`.

| Release | Commit | Layout | `make signoff` | `--release` |
|---|---|---|---|---|
| 1.1 | dd4075b | run 40 | SIGNOFF FAIL (electrical) | SIGNOFF FAIL (electrical) |
| 1.0 | 9dabe42 | run 37 | SIGNOFF OPEN | SIGNOFF FAIL |

Release 1.1 is the layout of run 40 and the hand-off views written from it
(`runs/signoff_40.rst`). Run 40 is `make signoff RECORD=1 SIGNOFF_JOBS=12
NUM_CORES=12` on commit dd4075b in the build folder of run 39, which had
built every stage from an empty folder on commit 76c1962 and stopped in
its second ECO round on a script error (`runs/signoff_39.rst`). The fix of
the ECO script changes only the ECO stage, so the stages up to detailed
route were kept by their content stamps, and the ECO, finishing, the
sign-off command and the views ran anew. The design, flow and sign-off
files of dd4075b and 76c1962 differ only in `flow/eco.tcl`. Later commits
change only documents, `runs/` and `signoff/pending`.

**Release 1.1 is not signed off.** Run 40's sign-off command ended
SIGNOFF FAIL with 29 checks passed and electrical failed, and the release
run on its database ended SIGNOFF FAIL on the same check alone. The rtl check and the goals passed, the path
latency among them. The one open item is a
port buffer of `res_data[19]` at 300.1 fF against its limit of 300 fF,
listed in `signoff/pending` with its cause (section Status).

Release 1.0 was the first release and is not signed off. `make signoff`
(run 37) ended SIGNOFF OPEN with the rtl check open against a 'tool:' row,
and the release run on its database ended SIGNOFF FAIL on that check
(`runs/signoff_37.rst`). The flow stages of run 37 ran on commit 31d1d03,
whose design, flow and sign-off files equal 9dabe42's.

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
18 (`runs/schedule_38.rst`).

## Targets and results

The table gives each target of the specification against the measured
result and the run that made it. Runs are listed in `runs/runs.csv`. The
layout figures come from run 39: `make signoff RECORD=1` at 12 threads with
an empty build folder, which built the design from the sources to GDS with
two ECO rounds, ran the whole sign-off command in both modes and wrote the
views (`runs/signoff_39.rst`, `runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Path processing at two lanes | at most 9,000 cycles from a path's own last tone | slowest of four paths 8,541 cycles (first schedule: 11,765); 5,139 with the step-71 tones in reverse path order | bench `+test=workload` and `+test=reverse`, run 39 |
| Antenna paths in the workload | at least 4 | 4 | bench `FIGURE paths`, run 39 |
| Timestamp latency | at most 8 cycles, fixed | 8 cycles in every run | bench, every run with a strobe |
| Lanes | 2 to 3 | 2 | bench, `FIGURE lanes` |
| Core clock, setup at slow corner | 6.944 ns | met, WNS +0.043 ns | run 39, sign-off slack check |
| Recovery and removal | met | met, +0.476 ns at slow, +0.358 ns at fast | run 39, sign-off slack check |
| Hold at fast and typical corners | met | met, +0.015 ns at fast, +0.087 ns at typical | run 39, sign-off slack check |
| Fabric clock | 13.888 ns | included in the setup figure above | run 39, sign-off slack check |
| Port budgets (IQ 2.8, east 3.5, AXI 6.2 ns) | met | met, `sdc` and `clocks` pass | run 39, sign-off |
| Slew and capacitance limits | met | slew met; capacitance one pin over, 300.1 fF against 300 fF on the `sg13g2_buf_1` that drives `res_data[19]` (open) | run 39, sign-off electrical check |
| Fan-out limit of 8 | met | met, no pin over in either mode | run 39, sign-off electrical check |
| Outline | 1.6:1, 52% at the floorplan | core 1,995.84 x 1,247.40 um, aspect 1.600; 53.2% at the floorplan, the frozen outline filled by the later RTL (52.0% at the freeze; the check allows 1.5 points) | run 39, floorplan check |
| Die area | at most 2,632,300 um2 | 2,632,266 um2 | run 39, sign-off goals |
| Core utilization, final database | no limit; reported | 57.4% of the core less the SRAMs, 65.5% with them | run 39, `make utilization` |
| Clock insertion delay and skew at slow corner | no limit; reported | `clk_core` 2.217 to 2.719 ns, skew 0.502 ns; `clk_fabric` 0.849 to 1.042 ns, skew 0.193 ns | run 39, `make clock-report` |
| Power, four-path workload | no limit; reported | 57.91 mW at the slow corner on the four-path workload, 30.25 mW of it in the clock network (run 37, one path: 53.38 mW) | run 39, sign-off power check |
| Static IR drop | 3% per rail | VDD 0.102%, VSS 0.101% | run 39, sign-off |
| Placed cells | about 64,000 (planned size, at most 1.5 times) | 68,113, the sign-off placement check's count after the ECO; 56,160 logic cells in the size check (at most 96,000) | run 39 |

The block is not signed off. Run 40 ended SIGNOFF FAIL: 29 checks passed
and electrical failed on one port buffer 0.1 fF over its capacitance
limit, now listed in `signoff/pending`. The release run on its database
ended SIGNOFF FAIL on the same item (section Releases), and the project's
views check failed on run 40 (section Status).

The worst setup slack of each register-file port and of the lane bypass, on
run 39's layout with sign-off's slow-corner parasitics (`make rf-ports`, run
by `make signoff`), is given below.

| Port | Bits | Slack |
|---|---|---|
| read port 0, lane 0 `rd_a_q` | 32 | +0.146 ns |
| read port 1, lane 0 `rd_b_q` | 32 | +0.099 ns |
| read port 2, lane 1 `rd_a_q` | 32 | +0.308 ns |
| read port 3, lane 1 `rd_b_q` | 32 | +0.243 ns |
| store port `store_q` | 64 | +0.204 ns |
| load port `load_q` | 32 | +1.019 ns |
| bypass, `wb_q` to `rd_*_q` | 128 | +3.765 ns |

The doubled operand A of the revised schedule adds a multiplexer ahead of
each lane's operand-A register, which took read port 0 from +1.562 ns in
run 37 to +0.146 ns.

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
through global placement with the floorplan check and its self-test and the
register copies check (`make ci-flow`), then `signoff run --early` on the
globally placed database. On a global placement the floorplan check leaves
legality and the supply grid to the detailed placement and says so. CI took
5 minutes 39 seconds on a clean clone of commit 274ef1d with an empty HOME
on an otherwise idle machine, and 9 minutes 34 seconds on commit e7502ae
beside run 39's routing. With the flow through the full placement it had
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
copies check. After the command it writes the hand-off views from the
command's own extraction, and runs the register-file port report and the
check of the views alone against the command's slack (`make views-check`).
It runs outside CI. Run 40 ran the ECO, finishing, the sign-off command and the views in run
39's build folder, where run 39 had built the stages up to detailed route
from an empty folder in 62 minutes at 12 threads. The two ECO rounds took
56 minutes, finishing 6, the sign-off command 38 (DRC 2,215 s) and the
views and checks after it 4 (`runs/signoff_40.rst`). Run 37 took 2 hours
52 minutes from an empty folder to the verdict.
Finishing ends with the final slack on the flow's own extraction at each
corner's RC (`flow/final_timing.tcl`).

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
| `make ci-flow` | global placement, the floorplan check with its self-test and the register copies check, as CI runs them |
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
sources to GDS. Run 40 built the revised RTL to GDS with two ECO rounds and ran the whole sign-off command in both modes: 29 checks passed and electrical failed on one pin (`runs/signoff_40.rst`). The rtl check, open since run 10 against
a 'tool:' row, passes on the synthesized and the final netlists: the flow
had named the flops of register arrays by their index in a word that the
memory optimizer had narrowed (`runs/rtl_38.rst`). The revised schedule
brings the slowest of four paths to 8,541 cycles from its own last tone,
and paths are processed in the order of their step-71 tones, so a reverse
order takes 5,139 (`runs/schedule_38.rst`). The bits of every bus stand in
order on their edge (`runs/pins_38.rst`), and the fill holds decap cells
(`runs/decap_37.rst`). The offset between the clock ports that the block
tolerates was measured on run 40's database (integration notes, section
4.1). The flow's final timing at each corner's RC and sign-off's agree on
setup, and the hand-off views load alone in OpenSTA and give sign-off's
slack within 2% (`make views-check`; the method is in `runs/views_33.rst`).

Open:

- The block is not signed off: the port buffer of `res_data[19]` is at
  300.1 fF against 300 fF (electrical, in `signoff/pending`). The 64
  `res_data` port registers and their buffers stand 950 to 1,760 um from
  their pins on the east edge, where the specification's timing plan puts
  a register beside each output pin, and the ECO's own check read no
  driver over its limit. Run 37 placed them alike.
- The views check failed on run 40 (`make signoff: failed: views_check`).
  Sign-off's setup figure at typical and fast is now recovery on the core
  reset synchronizer, which the check compares with the views' setup
  alone, and hold differs by 2 ps at typical and fast, with the views
  optimistic (`runs/signoff_40.rst`).
- No `make signoff` from an empty build folder has run on commit dd4075b.
  Run 40 kept run 39's stages up to detailed route, whose inputs have the
  same content.
- The DRC of the sign-off command ran 862 rules but not the density rules,
  so metal and active density are not judged. The TopMetal1 straps cover
  about 12% of the block, below the kit's minimum density for that layer,
  which the chip's fill must make up.
- Scan capture (`scan_en` low, `test_mode` high) is timed in no mode.
- The clock ports tolerate `clk_fabric` from 0.062 ns early to 0.751 ns
  late against `clk_core` on run 40's database (integration notes, section
  4.1). The early limit is a hold path of the fabric bridge at the fast
  corner and is thin. The typical corner was not measured.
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
- Two mutants survive the current draw of the mutation check, which passes
  its bars (29 of 30 and 19 of 20). Neither changes what the ports show
  under legal stimulus, and the check's proof does not settle either in its
  time; the table gives the reasons.
- The Liberty views leave out the SDC's 5% derates, which
  `write_timing_model` does not carry. On run 37 their input setup
  constraints read up to 0.14 ns and their output delays up to 0.18 ns
  optimistic at the slow corner (`make liberty-report`; the method is in
  `runs/views_33.rst`). It was not measured again.
- The ECO's own before-and-after report in its log reads its after-figure
  on the nominal extraction; the repair itself reads sign-off's parasitics.
- The order table of the bus pins stands in both `flow/pins.tcl` and the
  floorplan check, which must be edited together.

| Surviving mutant | Why no output changes |
|---|---|
| channel-table clock gate, clock inverted | The entry loads the same value half a cycle early, and the specification forbids a rewrite during a combine. |
| load/store AXI offset-4 flag loaded every cycle instead of on accept | The bridge loads its request only when the slave starts a core access, and the slave starts none before the previous one is answered, so the request is steady from accept to response. |
