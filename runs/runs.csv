run,stage,rtl,cells,buffers,tie_cells,std_area_um2,core_um,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,gpl_congestion,drc_violations,result
1,synth,2c4ff52 with edits,62606,7059,29,852945,,,,,,,,six RTL files still being written
1,place,2c4ff52 with edits,68674,8447,4811,988659,1964.6 x 1228.5,60.5,-6.70,-4940.19,-0.47,1.17,,placed; check_floorplan 65 passed
2,synth,fdce9a8,56675,6584,29,789726,,,,,,,,
2,place,fdce9a8,,,,,1918.1 x 1202.0,,,,,,,stopped in global placement: check_setup found 4 unconstrained reset synchronizer inputs
3,synth,9b7a956,56675,6584,29,789726,,,,,,,,same netlist as run 2
3,place,9b7a956,62499,7993,4526,919939,1918.1 x 1202.0,60.3,-5.44,-1918.91,-19.37,1.16,,placed; check_floorplan 65 passed; scan_en hold multicycle counted in core cycles
4,place,9b7a956,62499,7993,4526,919939,1918.1 x 1202.0,60.3,-5.44,-1918.91,-0.60,1.16,,placed; check_floorplan 65 passed; scan_en hold multicycle fixed
5,synth,13a0aa3 with edits,65150,9186,32,892422,,,,,,,,
5,place,13a0aa3 with edits,63679,8063,1543,979140,1982.4 x 1239.8,59.0,-6.13,-817.98,-0.45,1.14,,placed; 3667 tie cells merged; make ci-flow passed
5,place repair,13a0aa3 with edits,63908,8173,1543,983733,1982.4 x 1239.8,59.2,-0.16,-3.71,0.00,,,ORFS place_repair_timing on run 5: 280 cells resized; 133 buffers and 119 hold buffers added
6,synth,95aed20,63326,9091,32,890700,,,,,,,,
6,place,95aed20,61654,7680,1508,986146,1984.8 x 1243.6,59.0,0.00,0.00,0.01,1.15,,placed and repaired; -1.59 ns before the repair; make ci-flow passed
6,cts trial,95aed20,65708,10144,1508,1120307,1984.8 x 1243.6,64.5,0.02,0.00,0.03,,,flow/post_cts.tcl: SRAM clocks 0.51 to 0.56 ns ahead; 1292 hold buffers; above the 64000-cell ceiling
7,place,87bccd8,62610,8853,,,1995.4 x 1247.4,59.0,-0.10,-0.58,,,,placed and repaired after the RTL timing fixes; 9 endpoints miss; 39 pins over the slew limit
8,grt,009c074,,,,,1988.6 x 1243.6,,-1.15,-74.24,,,,"clock tree then global route; route stopped with 2002 overflows (GRT-0116), most in the channel between the tone SRAMs"
9,synth,7dd877c,64463,8851,,,,,,,,,,per-branch core reset synchronizers
9,place,7dd877c,62616,,,,1995.4 x 1247.4,59.1,0.003,,,,,tone channel 280 um
9,cts,7dd877c,65446,,,,1995.4 x 1247.4,63.8,0.114,0.00,0.050,,,1374 hold buffers
9,grt,7dd877c,,,,,1995.4 x 1247.4,,-0.026,,,,,no overflow in 378 s; stopped during hold repair
10,place,7dd877c,62612,,,,1995.8 x 1247.4,59.1,-0.005,,,,,tone channel 400 um
10,cts,7dd877c,65375,,,,1995.8 x 1247.4,63.7,0.108,0.00,0.050,,,1446 hold buffers
10,grt,7dd877c,67262,,,,1995.8 x 1247.4,64.8,0.102,0.00,-0.099,,,no overflow in 194 s; hold -0.10 after antenna diodes
10,route,7dd877c,67282,,,,1995.8 x 1247.4,65,-1.846,-155.73,-0.046,,,0 router and antenna violations; slack from the flow's extraction
10,eco,7dd877c,,,,,1995.8 x 1247.4,,-0.002,,0.050,,,repair on extracted parasitics; detailed route stopped with DRT-1010 on 31 nets; not applied
10,finish,7dd877c,67282,,,,1995.8 x 1247.4,65,,,,,197,GDS from the routed database without the ECO
11,eco,7dd877c,,,,,1995.8 x 1247.4,,-0.640,-4.164,0.023,,,full reroute after the ECO repair on run 10's routed database; 4 antenna nets left; not finished to GDS
12,eco,7dd877c,,,,,1995.8 x 1247.4,,-1.616,-16.68,-0.081,,,ECO on sign-off's parasitics of run 10's routed database (commit 74de117); sign-off checks run alone on its GDS; routing check failed on minimum area where extraction had dropped the router's patches; 3 antenna nets; NW.b1 cleared
13,eco,7dd877c,68536,,,,1995.8 x 1247.4,65.6,-2.204,-94.12,-0.018,,,ECO as run 12 with the database written before extraction and a 0.15 ns hold margin (commit 84875c9; 1040 hold buffers); sign-off checks run alone on its GDS: routing lvs equiv gatesim pass; 13 antenna nets
14,eco,7dd877c,,,,,1995.8 x 1247.4,,-1.040,-2.57,-0.118,,,run 12's ECO with the database written first (commit 9b84924); flow's extraction only; stopped in finishing; no sign-off check
15,eco,7dd877c,,,,,1995.8 x 1247.4,,-0.967,-45.67,-0.109,,,ECO with placement estimates for new nets (commit 3ca8913); sign-off checks run alone on its GDS: antenna and routing pass; slew 11 pins; capacitance 6 pins; full sign-off stopped in drc by a machine restart
16,route,7dd877c,67282,,,,1995.8 x 1247.4,65,,,,,,make signoff RECORD=1 at commit dae8825 from an empty build folder at 12 threads; detailed route equal to run 10 (19649 violations after the first pass and 0 at the end)
16,eco,7dd877c,,,,,1995.8 x 1247.4,,-0.455,-6.956,-0.141,,,one ECO round with counts equal to run 15; slack from the flow extraction
16,signoff,7dd877c,67547,,,1146797,1995.8 x 1247.4,,-0.967,-45.67,-0.109,,0,full sign-off in both modes: SIGNOFF OPEN with 26 passed and rtl slack electrical open; drc 0 violations in 7855 s (runs/signoff_16.rst)
16,views,7dd877c,67547,,,1146797,1995.8 x 1247.4,65.0,-0.967,,-0.109,,,hand-off views made again from the final database with commit f753685; views check within 2 ps of sign-off in both modes at three corners (views record of run 16)
17,eco,7dd877c,,,,,1995.8 x 1247.4,,-0.450,-6.46,0.046,,,second ECO round on run 16 first-round database (probe at 3 threads); sign-off checks run alone on the database: recovery and hold met; slew 14 pins; capacitance 3 pins; antenna pass; no GDS (runs/eco_17.rst)
18,grt,7dd877c,,,,,1995.8 x 1247.4,,-1.60,-4.75,,,,placement to global route with wire capacitance fitted to run 16 extraction (probe; scripts/rc_fit.py); slack on the fitted RC; repair stopped with RSZ-0062 (runs/grt_18.rst)
19,grt,7dd877c,,,,,1995.8 x 1247.4,,,,,,,timing-driven global placement with the first fitted RC (probe): 0 buffers removed; wire +10% at global route; stopped with GRT-0116 at 20 overflow beside the tone SRAM pin rows (runs/grt_19_20.rst)
20,grt,d2803d2,,,,,1995.8 x 1247.4,,,,,,,lane 0 without operand-A bypass and the tone hold; 20% slew and capacitance margins; first fitted RC (probe): stopped with GRT-0116 at 8 overflow beside u_tone_a's pin row (runs/grt_19_20.rst)
21,ci-flow,7dd877c,,,,,1995.8 x 1247.4,,,,,,,CI flow through global placement at 4 threads with the early sign-off run: 16 min 48 s; floorplan check 62 passed with legality and the grid left to the detailed placement; early sign-off lock sdc constrained exceptions passed
22,function,d2803d2,,,,,,,,,,,,tone hold and lane change: lock design bench (14 of 14 items with the overrun run) coverage and mutants (27 of 30 and 19 of 20) passed
23,grt,d2803d2,,,,,1995.8 x 1247.4,,0.116,,,,,committed RC fit and 20% repair margins; placement and clock tree closed in the flow's timing; global route stopped after 45 extra iterations with overflow in the west margin beside u_tone_a; Metal2 at 0.50 routed the same database with none (runs/grt_23.rst)
24,grt,8a72ce1,,,,,1995.8 x 1247.4,,,,,,,register-file read-select copies and reset branches merged; stopped in placement to take the Metal2 change
25,grt,ccebc37,,,,,1995.8 x 1247.4,,0.136,,,,,all RTL changes since the freeze with the floorplan row cut and Metal2 at 0.50: placement and clock tree closed in the flow's timing; global route overflowed beside u_tone_a on the iq_chan nets whose registers sat above the SRAM; stopped (runs/grt_25.rst)
27,ci,e6933cd,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 13 min 45 s beside other runs; make test 15 passed; floorplan check on the global placement; early sign-off passed lock sdc constrained exceptions
26,place,44574dc,,,,,1995.8 x 1247.4,,,,,,,IQ port registers bound beside the west pins: global placement held them; detailed placement stopped with DPL-0008 (7 of them outside the region after the improvement pass); the region is now released ahead of detailed placement
28,grt,44574dc,,,,,1995.8 x 1247.4,,-0.221,-0.2,,,,all RTL and flow changes: global route with no overflow; route repair to -0.221 ns on 1 endpoint (chan_q); the hold repair's incremental route stopped with GRT-0232 beside u_tone_a and u_ifft_ping; placement inflated cells 54% (runs/grt_28.rst)
29,ci,ee07769,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 14 min 27 s beside a 12-thread flow run; make test 15 model checks and 5 sign-off checks passed; ci-flow with the copies check and rtl-vs-netlist passed; early sign-off passed
30,grt,44574dc,,,,,1995.8 x 1247.4,,-0.062,-0.06,0.050,,,register file and lanes bound under u_ifft_pong: no overflow; setup +0.110 ns after the route repair and -0.062 ns on 1 recovery endpoint after antenna repair; hold met; no slew or capacitance violation (runs/grt_30.rst)
31,ci,f499fa4,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME with the placement regions: passed in 13 min 18 s beside two flow runs
32,route,44574dc,,,,,1995.8 x 1247.4,,-0.239,-0.613,0.001,,0,detailed route of run 30 in 62 min: 0 violations and 0 antenna violations; the first ECO round read -0.239 ns on sign-off's slow parasitics and repaired to +0.123 ns setup and +0.050 ns hold before its reroute; the machine stopped during the second detailed route (runs/route_32.rst)
33,signoff,44574dc,67940,,,1157057,1995.8 x 1247.4,57.3,0.118,0,0.047,,0,make finish and make signoff RECORD=1 from an empty build folder in 2 h 47 min: SIGNOFF FAIL; 27 checks pass; setup recovery hold slew and capacitance met at every corner; DRC 0; electrical fails on one fan-out pin in shift mode (u_rst_core/_23_ 15 loads); rtl open on its tool row; flow's final timing equals sign-off's setup (runs/signoff_33.rst)
33,ci,d505aae,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 7 min 55 s beside a 12-thread flow run
34,eco,44574dc,,,,,1995.8 x 1247.4,,-0.242,-0.242,0.050,,,ECO with nets over the fan-out limit split in the first round: 4 buffers on 2 reset nets; the second round's reroute left a register-file clock gate at -0.242 ns on the flow's slow-corner extraction; not signed off (runs/eco_34.rst)
35,eco,44574dc,,,,,1995.8 x 1247.4,,0.118,0,0.047,,0,"ECO with the fan-out split in its last round, from run 33's detailed route: 4 buffers on 2 reset nets; final setup +0.118 ns and hold +0.050 ns on the flow's corner extraction; sign-off's electrical slack routing antenna and placement checks pass every item (runs/eco_34.rst)"
35,ci,a2fa12b,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 12 min 54 s beside a 12-job sign-off run
35,signoff,44574dc,67945,,,1157100,1995.8 x 1247.4,57.3,0.118,0,0.047,,0,make signoff RECORD=1 on run 35: SIGNOFF OPEN; 28 checks pass; rtl open on its tool row; fan-out met (runs/signoff_35.rst)
36,signoff,44574dc,,,,,1995.8 x 1247.4,,,,,,,make signoff RECORD=1 from an empty build folder on commit 2567972 on an earlier machine: the layout of run 35 again; that machine was replaced before the run's records were committed and its figures are not given (runs/signoff_37.rst)
36,ci,2567972,,,,,,,,,,,,.ci/run in CI: failed after 287 s: the mutants check's run with no mutant on answered a configuration write with SLVERR at cycle 44; the design and bench files equal a2fa12b's whose CI passed; not repeated here (runs/signoff_37.rst)
37,ci,9dabe42,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 8 min 17 s beside run 37's placement and global route
37,signoff,44574dc,67945,,,1157099,1995.8 x 1247.4,57.3,0.118,0,0.047,,0,make signoff RECORD=1 from an empty build folder in 2 h 57 min (flow on 31d1d03; sign-off and views on 9dabe42 with equal design and flow files): SIGNOFF OPEN; 28 checks pass; rtl open on its tool row; DRC 862 rules 0 violations (runs/signoff_37.rst)
37,release,44574dc,67945,,,1157099,1995.8 x 1247.4,57.3,0.118,0,0.047,,0,signoff run --release on run 37's database and commit 9dabe42: SIGNOFF FAIL; 29 checks pass; rtl fails since a release honours no pending row; DRC ran 590 rules without the kit's extra rules (runs/signoff_37.rst)
37,ci,9b4da48,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME on an otherwise idle machine: passed in 6 min 20 s
38,synth,9f6f5e8,,,,,,,,,,,,"rtl check on the synthesized netlist: 632 of 8,700 next states differ (run 37's netlist), 28 with the arrays mapped without the memory optimizer, 4 with the tone unit's single register, 0 with the Booth constant's bit 32 moved to M2 (runs/rtl_38.rst)"
38,place,1b6ad7d,,,,,,,-0.005,-0.007,-0.035,,,"bus pins in bit order on commit dab1e20's netlist: make place, setup -0.005 ns against -0.003 ns before, wire +0.57%, clock-tree repair +0.103 / +0.050 ns; floorplan check 66 passed (runs/pins_38.rst)"
38,bench,ca1e46d,,,,,,,,,,,,"four-path workload: slowest path 11,765 cycles on the first schedule (ac7d346), 8,541 on the revised one, reverse path order 5,139 (10fa427); phase report per schedule (runs/schedule_38.rst)"
38,probe,dab1e20,,,,,,,,,,,0,"run 37's final database refilled with 63,413 decap cells: drc 862 rules 0 markers, lvs, routing, placement and grid pass (runs/decap_37.rst)"
38,test,ac7d346,,,,,,,,,,,,"make test: the mutants check's no-mutant run failed once with CI's line (write 0x0004 answered SLVERR at cycle 44), its Yosys read had dropped the CSR write-decode table; the next make test passed (runs/mutants_38.rst)"
38,ci,e7502ae,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 9 min 34 s beside run 39's global and detailed route
39,signoff,76c1962,,,,,1995.8 x 1247.4,,0.073,,0.050,,,"make signoff RECORD=1 from an empty build folder: the second ECO round stopped on a script error (wide_nets called before its definition); sign-off on the first round's database failed electrical (fan-out 15 in shift mode, 300.1 fF) and clocks (468.7 ps clock slew at typical), 26 checks passed including rtl on the final netlist; stopped in the DRC (runs/signoff_39.rst)"
40,signoff,dd4075b,68113,,,,1995.8 x 1247.4,57.4,0.043,0,0.015,,0,"make signoff RECORD=1 in run 39's build folder with its stages up to detailed route kept, ECO to views in 1 h 44 min: SIGNOFF FAIL; 29 checks pass including rtl and goals (path cycles 8,541); electrical fails on 300.1 fF against 300 on the res_data[19] port buffer; views check fails (runs/signoff_40.rst)"
40,release,dd4075b,68113,,,,1995.8 x 1247.4,57.4,0.043,0,0.015,,0,signoff run --release on run 40's database: SIGNOFF FAIL; 29 checks pass; electrical fails on the same item; DRC ran 590 rules without the kit's extra rules (runs/signoff_40.rst)
40,ci,274ef1d,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME on an otherwise idle machine: passed in 5 min 39 s
41,grt,36a6726,,,,,1995.8 x 1247.4,,,,,,,"make signoff RECORD=1 from an empty build folder with the east port registers and the middle timestamp register in strips as tall as the east pin region: placement met setup (+0.001 ns after its repair) but global route overflowed (14 in total beside u_tone_a and u_ifft_ping's south-east corner, GRT-0116) with 6.41e6 um of wire against run 40's 5.71e6, because the middle strip stood empty across the core (runs/units_41.png); stopped"
42,place,3a662ab,,,,,1995.8 x 1247.4,,,,,,,"first attempt of run 42 with an east box of 33 rows and a middle box of 10 rows: global placement stopped at once (GPL-0301), since the placer counts 9,696 um2 of dummy cells into every region"
42,signoff,cd9bdea,68220,,,1162325,1995.8 x 1247.4,57.6,0.108,0,0.020,,0,"make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 from an empty build folder with the east port box 80 x 302 um and the middle timestamp box 80 x 159 um: global route 5.70e6 um with no overflow; detailed route 87 min (two Metal2 markers until its antenna reroute); ECO rounds 1 and 2 left setup -0.008 ns on sign-off's extraction; round 3 (make eco of cd9bdea) repaired it; SIGNOFF PASS, 29 checks passed, setup +0.108 ns, hold +0.020 ns at fast, electrical met (runs/signoff_42.rst)"
42,ci,cd9bdea,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME: passed in 10 min 30 s beside run 42's sign-off command and a release run
42,release,cd9bdea,68220,,,1162325,1995.8 x 1247.4,57.6,0.108,0,0.020,,0,"signoff run --release -j 4 on run 42's database, started before run 42's sign-off command had written its figures to runs/signoff.csv: SIGNOFF FAIL on record alone (excepted_endpoints 7196 against run 40's recorded 7192); 29 checks passed"
42,release,cd9bdea,68220,,,1162325,1995.8 x 1247.4,57.6,0.108,0,0.020,,0,"signoff run --release -j 10 on run 42's database after its record was written: SIGNOFF PASS, 30 checks passed, record 21 of 21; DRC 590 rules without the kit's extra rules, density not checked; 19.5 min (runs/signoff_42.rst)"
42,ci,b3e501e,,,,,,,,,,,,.ci/run on a clean clone with an empty HOME on an otherwise idle machine: passed in 5 min 39 s
43,route,a349f6b,,,,,,,,,,,,"make signoff SIGNOFF_JOBS=12 NUM_CORES=12 of release 1.2 from an empty build folder; its routed database ahead of the ECO judged by signoff --only power,timing,crossings: power 58.263 mW at the slow corner, 94% in the clock tree (2,444 sg13g2_buf_16, 30.40 mW) and the flops (24.02 mW); detailed route again held two Metal2 markers for about 40 iterations (runs/power_43.rst)"
43,cts,a349f6b,,,,,,,,,,,,"twelve clock tree trials on run 43's placed database, tree stage and global route at NUM_CORES=4: buffers sized from their loads halve the clock group's estimate (34.9 to 16.7 mW); skew 0.456 to 0.563 ns and insertion 2.71 to 2.80 ns median at the slow corner; no global-route overflow (runs/tree_43.rst)"
44,grt,9112bfb,,,,1566401,,63,0.100,,0.050,,,"gated RTL with the clock tree plan, unit gates ahead of their finer gates, to global route at NUM_CORES=6 from an empty build folder: setup met after repair, no overflow, 5.72e6 um; clk_core 3.09 to 4.00 ns with 0.910 ns skew at slow; 1,731 hold buffers after the tree (runs/gating_44.rst)"
45,grt,768039e,,,,1558096,,63,0.059,,0.050,,,"as run 44 with the finer gates on the free clock and a buffer beside each SRAM clock pin: setup met after repair, no overflow, 5.71e6 um; clk_core 2.90 to 3.59 ns with 0.687 ns skew at slow; 1,319 hold buffers; SRAM pins 0.50 to 0.63 ns ahead (runs/gating_44.rst)"
43,signoff,fd2ec25,,,,,,,0.108,,0.020,,,"signoff run --only timing,crossings with the capture mode on run 43's final database of release 1.2: SIGNOFF PARTIAL, 9 checks passed; capture hold +0.020 ns at fast, recovery +12.618 ns at slow (runs/capture_43.rst)"
45,ci,fd2ec25,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside other runs: passed in 12 min 14 s, make test 16 of 16 steps with the gate duty and gate fault checks"
46,finish,f84977e,,,,,1995.8 x 1247.4,,,,,,,"make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 from an empty build folder on the gated design with the planned clock tree: global route 5.71e6 um with no overflow, detailed route 34 min (clean at its 10th iteration; the Metal2 markers of runs 42 and 43 gone), three ECO rounds 66 min; stopped at finishing on STA-1650, since six SRAM clock nets were named with their module path twice (runs/signoff_46.rst)"
46,signoff,f84977e,,,,,1995.8 x 1247.4,,-0.366,,,,,"signoff run -j 8 by hand on run 46's final database: SIGNOFF FAIL; power 22.856 mW on the four-path workload at slow (goal 35, run 43 58.263); failed slack (setup -0.366 ns at a register-file gate enable), clocks (31 registers up to 508 ps of clock slew at typical on detoured leaf nets) and electrical (one SRAM BIST input 0.483 ns against 0.476); the other checks passed (runs/signoff_46.rst)"
46,eco,f84977e,,,,,,,0.240,,,,,"the fixed ECO of 31660f7 on run 46's third-round input, stopped ahead of routing: 19 buffers on 13 slow leaf nets, one at the SRAM input, 38 fan-out buffers sized to sg13g2_buf_4; its own view of setup went from -1.230 to +0.240 ns (runs/signoff_46.rst)"
46,ci,f84977e,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 46: passed in 12 min 45 s"
48,signoff,a2cf667,65514,,,1092218,1995.8 x 1247.4,62.8,0.195,0,0.039,,0,"make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 from an empty build folder; started on 31660f7, checkout moved to a2cf667 (only flow/eco.tcl and documents differ) during global route; three ECO rounds with the new rules; SIGNOFF PASS, 29 checks passed, power 22.888 mW (goal 35), setup +0.195 ns, hold +0.039 ns at fast, clock slew 100.5 ps; every project check passed (runs/signoff_48.rst)"
48,release,a2cf667,65514,,,1092218,1995.8 x 1247.4,62.8,0.195,0,0.039,,0,"signoff run --release -j 10 on run 48's database with its record: SIGNOFF PASS, 30 checks passed, record 21 of 21; 18 min (runs/signoff_48.rst)"
48,ci,c83b207,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME on an otherwise idle machine: passed in 11 min 40 s"
49,grt,b9af203,,,,,,,,,,,,"make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 from an empty build folder; stopped in global route when the first reset bench showed that a fabric reset could answer a cut access after its release (mended in d3ce7cf); crossings 6 of 6 on its placed database"
50,ci,f5bd600,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 50: make test passed (10 steps), make ci-flow failed on the register copies check (u_rst_core.release_q[0] drives 2 loads, limit 1); limit raised in d7eedc9"
50,ci,d7eedc9,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 50's detailed route: passed in 21 min 23 s"
50,eco,d7eedc9,,,,,,,,,,,,"make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 from an empty build folder, started on d3ce7cf, checkout moved to d7eedc9 (tests, copies list, documents) during detailed route; global route no overflow, detailed route 0 violations (70 min with two antenna rounds); ECO input on sign-off extraction: round 1 setup -0.152 hold -0.015, round 2 setup +0.141 hold -0.003, round 3 setup +0.292 hold +0.044 (written unchanged); ECO ended 01:09; sign-off command running at this commit: clocks FAILED on clk_core port-register skew 0.5036 ns (limit 0.5) at slow; slack passed (setup +0.292, hold +0.044 fast); other ended checks passed (runs/signoff_50.rst)"
50,signoff,d7eedc9,,,,,,,,,,,0,"signoff run --only drc,lvs,ir,goals,rtl,mutants -j 3 on run 50's final database: drc 0 items, lvs, ir 0.068%, rtl, mutants (29/30, 18/20) passed; goals failed for want of figures that --only left out (runs/signoff_50.rst)"
51,ci,3496a9f,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 51's third ECO round: passed in 19 min 15 s"
51,signoff,bc9d33b,65648,,,1096565,1995.8 x 1247.4,63.0,0.290,0,0.044,,0,"make signoff RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 on bc9d33b in a copy of run 50's build folder (stages to detailed route kept by content stamps); three ECO rounds with the port-register clock rule (6 clock buffers sized up); SIGNOFF PASS, 29 checks passed, port-register skew 0.361 ns at slow (run 50: 0.504), power 22.821 mW, setup +0.290 ns, hold +0.044 ns at fast; every project check passed (runs/signoff_51.rst)"
51,release,bc9d33b,65648,,,1096565,1995.8 x 1247.4,63.0,0.290,0,0.044,,0,"signoff run --release -j 10 on run 51's database with its record: SIGNOFF PASS, 30 checks passed, record 21 of 21; 54 min (runs/signoff_51.rst)"
51,ci,86c2661,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME on an otherwise idle machine: passed in 18 min 0 s"
52,eco,654da80,,,,,,,0.292,0,0.045,,0,"make signoff FLOW_VARIANT=handshake RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 on 654da80: release 1.4 (bc9d33b) kept by its content stamps in a copy of run 51's folder; handshake ECO on its final routed database (6 cells, 17 nets routed again, detailed route 1,206 violations to 0, 14 min); three timing ECO rounds on sign-off's extraction with nothing to mend (setup +0.292 ns, hold +0.045 ns)"
52,ci,654da80,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 52's finishing and sign-off command: passed in 19 min 36 s"
52,signoff,654da80,65654,,,1096672,1995.8 x 1247.4,63.0,0.292,0,0.045,,0,"sign-off command of run 52: SIGNOFF PASS, 29 checks passed, rtl proves the final netlist equal to release 1.5's RTL, power 22.431 mW (workload run 3.9% longer than run 51's); make signoff failed only its floorplan step, which looked for a floorplan database in the variant's folder; after d370e73 the check passed on run 52's database, 68 of 68 (runs/signoff_52.rst)"
52,release,654da80,65654,,,1096672,1995.8 x 1247.4,63.0,0.292,0,0.045,,0,"signoff run --release -j 10 with the variant's results and layout on run 52's database and its record: SIGNOFF PASS, 30 checks passed, record 21 of 21; 33 min (runs/signoff_52.rst)"
52,ci,6b0e52a,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME on an otherwise idle machine: passed in 19 min 30 s"
53,eco,ff91ac7,,,,,,,0.289,0,0.046,,0,"make signoff FLOW_VARIANT=pulse RECORD=1 SIGNOFF_JOBS=12 NUM_CORES=12 on ff91ac7 (checkout at 56b7ff6 from finishing): release 1.4 kept by its content stamps in a copy of run 52's folder; release 1.5's handshake ECO and timing rounds again with the shared ECO scripts (run 52's cells, places and slack); pulse ECO on 1.5's final routed database (1 gate, 3 nets routed again, 954 violations to 0, 13 min); three timing ECO rounds with nothing to mend (setup +0.289 ns, hold +0.046 ns)"
53,ci,56b7ff6,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 53's finishing and sign-off command: passed in 22 min 50 s"
53,signoff,56b7ff6,65655,,,1096681,1995.8 x 1247.4,63.0,0.289,0,0.046,,0,"sign-off command of run 53: SIGNOFF PASS, 29 checks passed, rtl proves the final netlist equal to release 1.6's RTL, power 22.431 mW; every project check of make signoff passed, floorplan and outline 68 of 68 (runs/signoff_53.rst)"
53,release,8166a28,65655,,,1096681,1995.8 x 1247.4,63.0,0.289,0,0.046,,0,"signoff run --release -j 10 with the variant's results and layout on run 53's database and its record: SIGNOFF PASS, 30 checks passed, record 21 of 21; 36 min (runs/signoff_53.rst)"
53,ci,761c551,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME on an otherwise idle machine: passed in 21 min 6 s"
54,grt,24b6637,,,,,,,,,,,,"make signoff RECORD=1 at the Makefile's defaults (NUM_CORES=8) in a build folder that began empty; synthesis to placement at e54c8bc (same stage inputs); clock tree plan keeps 9 of 178 gates beside their enable logic, each with an sg13g2_buf_16; global route without overflow"
54,eco,24b6637,,,,,,,0.117,0,0.039,,0,"four ECO rounds on sign-off's extraction: setup before each -1.543, -0.126, +0.118, +0.117 ns; round 4 found nothing to mend; no port register over 0.40 ns (runs/signoff_54.rst)"
54,ci,24b6637,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 54's clock tree and global route: passed in 16 min 32 s"
54,signoff,24b6637,65501,,,1093601,1995.8 x 1247.4,62.8,0.117,0,0.039,,0,"sign-off command of run 54: SIGNOFF PASS, 29 checks passed, power 22.478 mW; project checks of make signoff in runs/signoff_54.rst"
54,ci,aefedb0,,,,,,,,,,,,".ci/run on a clean clone with an empty HOME beside run 54's release run: passed in 17 min 29 s"
54,release,2f8d451,65501,,,1093601,1995.8 x 1247.4,62.8,0.117,0,0.039,,0,"signoff run --release -j 6 with run 54's results and layout and the record of 2f8d451: SIGNOFF PASS, 30 checks passed, record 21 of 21; 33 min (runs/signoff_54.rst)"
