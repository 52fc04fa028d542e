run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
first_synthesis,synth,,,,,,297868,15770 cells without ABC buffers against 31000 planned placed instances
power_grid,pdn,,,,,,,PDN-0179 on the rows beside the east end bank; TopMetal1 pairs placed from end to end
readout_clocks,place,,,,,,,177 readout register pins with two clocks; arcs cut at the switch OR and the readout test mux
early_check,place,,,,,,,signoff --early failed on scan port exceptions and the fc_phase port entry
placement,place,0.752,0,-0.257,0,,400436,func_640 and func_320 at slow; scan_shift setup 7.445; hold at fast before the tree; overflow from a global routing estimate
scan_chains,scan,,,,,,,8 chains of 471 to 472 flops and 4 lockup latches; scan_en tree of 679 buffers; scan port bounds back in the functional SDC
clock_trees,cts,,,,,,,clk_core spread 0.76 to 0.47 ns and insertion 3.61 to 2.32 ns at slow with the SRAMs on the register leaves; scan_clk legs balanced to 4.20 to 4.27 ns at slow
global_route,grt,-0.20,-0.30,-0.17,0,,,adjustments 0.65 0.5 0.15 0.15 overflowed at the hub; 0.4 0.3 0.1 0.1 routed with none
first_route,route,-1.337,-5.071,-0.082,0,0,,func_640 extracted at slow before the ECO; trigger_match path behind three hold delay cells; ECO route stopped on wires changed by extraction
signoff_timing,final,0.244,0,0.022,0,0,484800,"sign-off slack passed in every mode and corner; electrical and clocks failed on test mux select slew, SRAM DOUT load and gated tree root fanout"
routed,final,0.094,0,0.031,0,0,484652,all modes and corners met in the flow and in sign-off slack; one output over 300 fF and 13 clock pins over 150 ps at typical left open
signoff,signoff,0.094,0,0.024,0,0,484650,make signoff from a clean clone; SIGNOFF FAIL on clocks (13 gated-tree pins at typical) and electrical (one 318.5 fF output); DRC and LVS clean
closure_baseline,final,0.094,0,0.031,0,0,484652,first pass rebuilt on a new machine with identical figures; func_640 before the ECO setup -1.376 and hold -0.053 through hold cells on the queue head's mux tree
trial_leaves_legs,final,0.061,0,0.031,0,0,,far leaf buffers moved to their registers and legs aligned by range; hold repair setup margin 0.5 and wires over 500 um buffered; before the ECO -0.406 and -0.309; two SRAM inputs over their slew limit after the ECO
trial_shift_first,final,0.256,0,0.030,0,0,,estimates scaled per corner; setup repaired to 0.6 with shift first; before the ECO +0.258 and -0.015; clk_core 0.505 routed; scan_out[3] unknown until 4511 ns on the final netlist
closure_candidate,final,0.383,0,0.030,0,0,502699,scan_out held by scan_mode and further leaf buffers sg13g2_buf_8 (ECO hold margin still 0.03); before the ECO +0.384 and +0.020; clk_core 0.469 and scan_clk 0.514 routed at slow; every project check passes
signoff_attempt,signoff,0.383,0,-0.013,0,0,502699,make signoff on a clean clone of 347b736; SIGNOFF FAIL on one hold item in scan_shift at fast (scan_in[0] to the pclk tree's first chain flop); DRC and LVS clean and every project check passed
signoff_release,signoff,0.379,0,0.035,0,0,504300,make signoff on a clean clone of 8763120 beside the locked limits; SIGNOFF PASS with 30 checks passed and scan-shift clock-skew reset-sim and check-floorplan passing
release_1_0,signoff,0.379,0,0.035,0,0,504300,release 1.0 (952449e): make signoff --record on a clean clone; SIGNOFF PASS with faults 5 of 5; mutants 29/30 and 19/20
release_1_0_bars,signoff,0.379,0,0.035,0,0,504300,release 1.0 (952449e): signoff run --release on the same build; SIGNOFF PASS with record 20 of 20
eco1_function,function,,,,,,,ECO 1 patched sources: bench 19 of 19 with ecc_banks; coverage 100%; mutants 30/30 and 19/20 (103 survives)
eco1_bench_on_1_0,function,,,,,,,ECO 1 testbench on the 1.0 RTL: ecc_banks fails (203 errors) as it must
eco1_stage,route,,,,,,,ECO 1 stage on the 1.0 routed database: 2158 cells created and 1541 removed; detailed routing stopped at 18 violations (not converging)
eco1_build,final,0.059,0,0.017,0,0,,ECO 1 stage of f8ae503 on the 1.0 build: 2707 cells created (2662 copied + 45 registers) and 1844 removed; spread by the global placer; repair before routing with slew held to 1 ns; 11 leaf buffers; detailed routing 0 violations; flow timing of 6_final
eco1_signoff,signoff,0.059,0,0.040,0,0,522780,whole sign-off of the ECO configuration on the working build of f8ae503: 32 passed; only record failed (no row yet); frozen cells_added 3432 removed 1837 nets_rerouted 6318
expected_tag_proof,formal,,,,,,,make prove-expected-tag on 672561a: mutant 103 equivalent at the slice outputs behind read_gather (abc pdr PASS in 21 s); fails without the fetch rule
release_1_1,signoff,0.058,0,0.040,0,0,522778,clean clone of 9f314e6 with make signoff --record (99 min): release 1.0 and ECO 1 both SIGNOFF PASS (31 and 32 passed); project checks pass on both databases; frozen cells_added 3432 removed 1837 resized 33 moved 49 nets_rerouted 6318
release_1_1_bars,signoff,0.058,0,0.040,0,0,522778,signoff run --release on the build of release_1_1 with its record committed: ECO 1 SIGNOFF PASS (33 passed) and release 1.0 SIGNOFF PASS (32 passed); record 20 of 20 in both
check_floorplan_fill,floorplan,,,,,,,check-floorplan of 8c41b9a (fill cells left out) on the final databases of release_1_1: all checks pass; utilization now 0.628 (ECO 1) and 0.619 (release 1.0) with the macros; 0.572 on the scan database
spare_cells,route,0.12,0,-0.41,0,0,515799,commit 359068a from the placement of r2_base: 18 spare groups (252 cells and 90 tie cells; 3919 um2) kept through tree; repair and routing; check-floorplan passes on 4_1_scan; 4_2_cts; 4_5_repair; 5_1_grt and 5_2_route; setup and hold from the global route log; area from check-floorplan on 5_2_route
r2_baseline,signoff,0.556,0,0.066,0,0,514767,commit 679c029 (release 1.1 folded into the RTL; release 1.0 flow unchanged): placement; power; slack and clocks of the sign-off only; 32.637 mW; 1525 hold cells; die 2187441 um2 over the 2166000 goal (outline derived from the larger synthesis)
r2_leaves,signoff,0.565,0,0.078,0,0,508150,commit fb36a31 (baseline with sg13g2_buf_8 clock leaves): placement; power; slack and clocks of the sign-off only; 30.056 mW (clock buffers 11.861 to 9.338 mW); 1491 hold cells
r2b,signoff,0.370,0,0.080,0,0,526214,commit fc6482c (buf_8 leaves; 53 clock gates; spare cells; outline frozen): whole sign-off of the working build; 23.458 mW; failed goals (cell area over 522778); rebuilt (views not yet renewed); record (release 1.0 rows) and faults (clock-skew's clean run failed: clk_core skew over 0.6 ns without the gate balancing)
r2_delay_buffers,cts,,,,,,,trial on 462a86f: the tree builder's 78 delay buffers resized from sg13g2_buf_16 to buf_4 and buf_8; clk_core spread 1.029 ns after the tree (0.640 before); 319 gate buffers needed instead of 167 and the free registers came 0.31 ns later; dropped
release_2_0,signoff,0.559,0,0.079,0,0,522763,clean clone of c341a16 with make signoff --record (71.5 min): SIGNOFF PASS (31 passed); goals 8 of 8 (power 22.521 mW; cell area 522763 um2); faults 6 of 6; project checks pass (clk_core skew 0.429 ns and insertion 2.934 ns at slow; scan shift 1028 cycles)
release_2_0_bars,signoff,0.559,0,0.079,0,0,522763,signoff run --release on the build of release_2_0 with its record committed: SIGNOFF PASS (32 passed); record 20 of 20
eco2_first_route,eco,0.559,0,0.079,0,4,522763,working build of release 2.0 (c341a16) with the first ECO 2 stage: 23 nets routed on Metal2 and Metal3 in the scratch design with 0 violations there; sign-off routing found 4 Metal2 spacing violations against held nets whose router patches the scratch design lacked; fixed by reading the patches from the DEF
eco2_dev,signoff,0.559,0,0.079,0,0,522763,working build of ECO 2 with the patches read: every check of icecap_l1b_eco2 passed (frozen 13 of 13; nets_rerouted 23; cells added/removed/moved/resized 0); faults 5 of 7 until the ECO's views carried the scan chain order (then 7 of 7); record not yet written
eco2_bench,bench,,,,,,,signoff run --only bench on copies of 512b67b with eco/tb.patch: core_reset fails on release 2.0's RTL (34 late-penable writes answered with pslverr) and passes on release 2.1's; all 12 runs pass on release 2.1 (254 accesses swept; 82 writes in the window)
release_2_1,signoff,0.559,0,0.079,0,0,522763,clean clone (512b67b moved to fc22469 before the ECO stage) with make signoff --record (85 min): SIGNOFF PASS for release 2.0 (31 passed; goals 8 of 8; faults 6 of 6; mutant 11 a survivor on the loaded machine; 29 of 30) and release 2.1 (32 passed; frozen 13 of 13; goals 15 of 15 with 0 cells added/removed/moved/resized and 23 nets rerouted; faults 7 of 7); project checks pass on both; power 22.521 mW each
release_2_1_bars,signoff,0.559,0,0.079,0,0,522763,signoff run --release on the build of release_2_1 with its record committed: SIGNOFF PASS for release 2.0 (32 passed) and release 2.1 (33 passed); record 20 of 20 each
l1b6_first_synthesis,synth,,,,,,267943,working build of 3059749: 14139 cells of the six-bank derivative (release 2.1's RTL at NBANKS = 6) without ABC buffers against 25500 planned placed instances; 267537 um2 at the floorplan
l1b6_table_hub,grt,0.537,0,-0.471,0,,,trial placement of the derivative with the table at the hub (working build of 3059749): placed setup +0.756 ns; global route 0 overflow; 2.066 m of wire; Metal2 31.4% Metal4 4.5%; func_640 with placement estimates after global route
l1b6_table_fifo,grt,0.504,0,-0.425,0,,,trial placement with the table 20 um west of the FIFO: placed setup +0.672 ns; global route 0 overflow; 1.992 m of wire; Metal2 28.6% Metal4 1.9%; chosen
l1b6_first_route,route,0.472,0,0.078,0,0,,working build of a7273e9 (table west of the FIFO): routed with 0 violations; setup +0.472 ns slow and hold +0.078 ns fast in every mode; scan_clk skew 0.728 ns at slow in scan_shift against 0.6 (make clock-skew) after the repair stage rebuffered the 1.6 mm leg to the core test mux; check-floorplan and scan-shift pass
l1b6_first_signoff,signoff,0.472,0,0.078,0,0,,signoff run of l1b6_first_route without the bench groups: rtl fails (702 of 3425 registers unpaired or different from the RTL; the write pointer's pair field differs) after synthesis merged one bit of the pointer one pair ahead with one of the pointer two pairs ahead; drc lvs power ir slack and the rest pass
l1b6_rtl_keep,synth,,,,,,,scratch sign-off run --only rtl on the derivative's netlist at the floorplan with the ahead pointers kept unmerged: rtl 7 of 7 passed
l1b6_legs,route,,,,0,0,,working build of ec6dff9 (long wires buffered at the end of the tree stage): scan_clk skew 0.458 ns slow and 0.255 fast; clk_core 0.458 ns and 2.753 ns insertion at slow; narrowest ro_clk phase at the pin 6.176 ns at slow (make rate-switch-timing); with the duty pair swapped on this database an inverter and a NOR gave 6.221 and 6.224 ns
l1b6_duty,route,0.488,0,-0.038,0,0,,clean-clone build of 007b89a (inverter and NOR duty cells) stopped before its sign-off: setup +0.488 ns slow; hold +0.080 ns fast in func_640 and func_320; scan_shift hold -0.038 ns at fast on the ro_clk pin against the core registers' mean arrival; narrowest routed ro_clk phase 6.217 ns slow and 6.213 ns fast; scan_clk skew 0.458 ns slow; clk_core skew 0.458 ns and insertion 2.753 ns at slow
release_3_0,signoff,0.527,0,0.044,0,0,464022,clean clone of e02d6e2 (moved to fd5e114 before the sign-off step: documents and the derivative's views) with make signoff --record (79 min): every check of icecap_l1b (30) icecap_l1b_eco2 (31) and icecap_l1b6 (30) passed but coverage which could not run (compiler killed for want of memory with three coverage builds at once); goals 8 of 8 for icecap_l1b and icecap_l1b6 and 15 of 15 for icecap_l1b_eco2; faults 6 7 7; frozen 13 of 13; project checks pass on the three; release 2.0 and 2.1 DEFs equal those of release_2_1; icecap_l1b6 power 19.51 mW; 24455 cells placed
release_3_0_coverage,signoff,,,,,,,signoff run --only coverage on the build of release_3_0 for each configuration (two at a time at most): PASS for icecap_l1b icecap_l1b_eco2 and icecap_l1b6; 100% lines and branches each
release_3_0_bars,signoff,0.527,0,0.044,0,0,464022,signoff run --release on the build of release_3_0 with its record committed (clone at 77bfa34; the three runs started apart): SIGNOFF PASS for icecap_l1b (32 passed) icecap_l1b_eco2 (33 passed) and icecap_l1b6 (32 passed); record 20 of 20 each; coverage 3 of 3 each
release_4_0_work_list,route,,,,,,,make work-list on the routed database of release_3_0's release 2.0 build read at 8.316 ns and at the speed grade's 7.56 ns (func_640 and func_320 at slow): 204 endpoints under 0.9 ns at 8.316 ns and 35 missing at 7.56 ns; bank reads 192 (33 missing worst -0.055 ns); queue-head select 4 (2 missing worst -0.197 ns); table read 3 (worst +0.111 ns); hub logic 5 (worst +0.047 ns); no port path crossing or shift path under 2 ns
g132_synthesis,synth,,,,,,320940,speed grade synthesis of f96f6e5's sources (release 2.1 with l1b_132/rtl.patch): 16267 cells; 28 um2 more than release 2.0 at the floorplan; starting utilization 52.3%
g132_place,place,0.214,0,,,,,speed grade placed with ideal clocks at slow func_640 and 7.56 ns: bank reads +0.214 to +0.249 ns; table read +0.303 ns; trigger_match +0.967 ns
g132_tree_a,cts,,,,0,,,SRAMs on their nearest leaves and 0.2 ns capture lag: core tree 0.837 ns wide in shift at slow (legs stage); repair +0.12 ns; global route without overflow at -0.64 ns; stopped
g132_tree_b,cts,,,,,,,SRAMs joined one buffer above their nearest leaf with room and 0.2 ns capture lag capped at the latest free register; make clock-skew on the legs database with placement parasitics: clk_core 0.580 ns slow 0.407 ns fast insertion 2.850 ns; scan_clk 0.580 ns; lag +0.154 to +0.253 ns slow; read slack +0.138 to +0.263 ns and table +0.318 ns; every SRAM 0.04 to 0.49 ns above the domain floor
g132_route_b,route,0.224,0,0.026,0,0,,SRAMs one buffer above their leaf and 0.2 ns capture lag capped at the latest free register: legs 0.565 ns in shift; global route -0.49 ns without overflow; routed with the ECO rounds setup +0.224 ns slow hold +0.077 ns fast func and +0.026 ns shift (ro_clk pin); clk_core skew 0.689 ns at slow (FAIL) from bank 5's SRAM to bank 6's capture registers; gate-level run test=latency failed on the layout netlist
g132_route_c,route,0.172,0,0.061,0,0,,capture lag aimed at 0.05 ns and readout tree 0.1 ns later in shift on g132_route_b's tree: setup +0.172 ns slow (bank 1 read) hold +0.076 ns fast func and +0.061 ns shift; clk_core skew 0.420 ns slow 0.191 ns fast insertion 2.697 ns; scan_clk 0.420 ns; read slack +0.172 to +0.290 ns and table +0.354 ns; narrowest ro_clk phase 6.213 ns slow 6.233 ns fast; gate-level run test=latency failed on the layout netlist (scan_en alone shifted the chains)
ci_f61bf19,ci,,,,,,,.ci/run on a clean clone of f61bf19 with an empty HOME beside run release_4_0's builds: ci: 20 passed 0 failed in 22.3 min; the grade's testbench at 7.56 ns SIGNOFF PARTIAL with bench coverage and mutants open (tb/pending); make function-l1b_132-chip-clock (the grade's sources with the bench at 8.316 ns): bench 19 of 19 coverage 100% of 843 lines and 280 branches mutants 30 of 30 and 20 of 20; make prove-head-select passed
release_4_0,signoff,0.178,0,0.059,0,0,520671,clean clone of f61bf19 (moved to 6b8ba28 before the grade's sign-off: its Liberty views from this build) with make signoff --record (95 min): SIGNOFF PASS for icecap_l1b (31 passed) icecap_l1b_eco2 (32) and icecap_l1b6 (31) with coverage; icecap_l1b_132 SIGNOFF OPEN with 28 passed and bench coverage mutants and gatesim open on the two bench runs that fail at 7.56 ns; goals 8 15 8 8; faults 6 7 7 6; frozen passed for the ECO and the grade; project checks pass on all four; release 2.0 2.1 and 3.0 DEFs equal those of release_3_0; icecap_l1b_132 power 24.37 mW cell area 520671 um2 27923 cells placed; clk_core skew 0.478 ns slow insertion 2.754 ns
release_4_0_bars,signoff,0.178,0,0.059,0,0,520671,signoff run --release on the build of release_4_0 with its record committed (clone at 8f0df96; runs started 0 0 8 and 16 min apart): SIGNOFF PASS for icecap_l1b (32 passed) icecap_l1b_eco2 (33) and icecap_l1b6 (32) with coverage 3 of 3 and record 20 of 20 each; icecap_l1b_132 SIGNOFF FAIL with 29 passed and bench coverage mutants and gatesim failed on the two bench runs that fail at 7.56 ns (a release run takes no pending row)
ci_cac65ec,ci,,,,,,,.ci/run on a clean clone of cac65ec with an empty HOME on a new machine: ci: 20 passed 0 failed in 13.1 min (788 s)
release_4_0_clean,signoff,0.178,0,0.059,0,0,520671,clean clone of cac65ec with make signoff --record not moved during the run (102 min): SIGNOFF PASS for icecap_l1b (31 passed) icecap_l1b_eco2 (32) and icecap_l1b6 (31); icecap_l1b_132 SIGNOFF OPEN with 28 passed and bench coverage mutants and gatesim open on the two listed bench runs; goals 8 15 8 8; faults 6 7 7 6; frozen passed; project checks pass on all four; runs/signoff.csv equal to the committed record; release 2.0 2.1 and 3.0 DEFs equal those of release_3_0; the grade's views equal views/release_4_0
release_4_0_clean_bars,signoff,0.178,0,0.059,0,0,520671,signoff run --release on the build of release_4_0_clean (runs started 0 0 8 and 16 min apart; 31 min): SIGNOFF PASS for icecap_l1b (32 passed) icecap_l1b_eco2 (33) and icecap_l1b6 (32) with record 20 of 20 each; icecap_l1b_132 SIGNOFF FAIL with 29 passed and bench coverage mutants and gatesim failed on the two listed bench runs
r22_fresh,route,0.653,0,0.081,0,,521120,flow on the sources of 4d4b66a (release 2.1's with ECO 2 folded in) before the repairs: eight-bank block routed from synthesis; cell area against the 522778 um2 goal
repairs_trial,route,-0.824,-1.58,0.080,0,,,first mended sources (first mend of fault 2): derivative +0.546 ns and grade +0.058 ns at slow after the routed ECO; eight-bank block -0.824 ns on the queue-head select after detailed routing and its routed ECO crashed in buffer removal (signal 11); that stage without buffer removal closed at +0.459 ns
repairs_build,route,0.092,0,0.006,0,,,working build of the final sources (0277a3d and the flow changes to 2cd766c): four failures met and mended (derivative ECO stopped on an SRAM output; eight-bank scan_clk skew 0.600 ns; derivative scan_clk skew 0.608 ns; eight-bank tie net split in extraction, routed again by the ECO with the same wires and listed); final setup at slow +0.566 / +0.501 / +0.092 ns and flow hold at fast +0.006 / +0.037 / +0.020 ns (eight banks / six banks / grade); views committed from it
repairs_signoff,signoff,0.092,0,0.031,0,0,522014,"clean clone of 2cd766c (moved to d4cb12c with the views before the sign-off step, then to commits adding pending rows) with make signoff --record: builds equal to repairs_build byte for byte; SIGNOFF FAIL for icecap_l1b (29 passed; gatesim final run latency failed, parasitics open), icecap_l1b6 (29 passed; gatesim and electrical failed) and icecap_l1b_132 (27 passed; electrical failed; bench coverage mutants gatesim open), the failures on rows added to the pending list during the run; goals 8 8 8; faults 8 7 6; project checks pass on all three; power 22.34 / 19.49 / 24.49 mW; cell area 522014 / 462478 / 521010 um2; setup +0.566 / +0.501 / +0.092 ns; hold +0.031 / +0.037 / +0.064 ns"
repairs_signoff_pending,signoff,,,,,,,"signoff run --only gatesim (icecap_l1b), gatesim,electrical (icecap_l1b6) and electrical (icecap_l1b_132) on the build of repairs_signoff with the pending list as committed: OPEN for each"
ci_dc58f12,ci,,,,,,,.ci/run on a clean clone of dc58f12 with an empty HOME: ci: 20 passed 0 failed in 12.1 min
repairs_build_2,route,0.092,0,0.004,0,,,"second layout of the repaired sources (working build, a043900 to c29d93e): scan enable gated by scan_mode in every product, duty pair nand2_2+nor2_1, routed ECO buffers SRAM outputs above 90% of the cap limit and moves the tie cell of a split net; flow setup at slow +0.593 / +0.503 / +0.092 ns, flow hold at fast +0.042 / +0.059 / +0.004 ns (eight banks / six banks / grade); ro_clk narrowest phase 6.225 / 6.223 / 6.221 ns; views committed from it"
repairs_signoff_2,signoff,0.092,0,0.048,0,0,522212,"clean clone of 4dcd84f with an empty HOME, make signoff --record, not moved: builds equal to repairs_build_2 byte for byte, pending list empty; SIGNOFF PASS for icecap_l1b (31 checks), icecap_l1b6 (31) and icecap_l1b_132 (32); goals 8 8 8; faults 8 7 6; project checks pass on all three; power 22.33 / 19.50 / 24.49 mW; cell area 522212 / 462801 / 521056 um2; setup +0.593 / +0.503 / +0.092 ns; hold +0.056 / +0.057 / +0.048 ns"
ci_c34998f,ci,,,,,,,.ci/run on a clean clone of c34998f with an empty HOME: ci: 20 passed 0 failed in 14.3 min (the grade's coverage and mutants now run at 7.56 ns)
ci_7e343ca,ci,,,,,,,".ci/run on a clean clone of 7e343ca (interface description and integration notes corrected, no source or flow change) with an empty HOME: ci: 20 passed, 0 failed in 11.9 min"
clean_signoff_fa7afd5,signoff,0.092,0,0.048,0,0,522212,"clean clone of fa7afd5 with no build/ and an empty HOME, plain make signoff (no --record), 84 min: SIGNOFF PASS for icecap_l1b (32 checks), icecap_l1b6 (32) and icecap_l1b_132 (33), record check passed for each; goals 8 8 8; faults 8 7 6; project checks pass on all three; power 22.33 / 19.50 / 24.49 mW; cell area 522212 / 462801 / 521056 um2; setup +0.593 / +0.503 / +0.092 ns; hold +0.056 / +0.057 / +0.048 ns"
ci_60e8aa2,ci,,,,,,,".ci/run on a clean clone of 60e8aa2 (make signoff creates build/; README and run list) with an empty HOME: ci: 20 passed, 0 failed in 13.0 min"
