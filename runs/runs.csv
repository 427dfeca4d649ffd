run,stage,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_1,4_place,101296,-2.364,-3448.34,-0.661,,,,core_clk worst; lockup latch wire of 3.6 mm on a synchronizer output
place_2,4_place,98272,-0.930,-278.42,-0.653,,,,lockup latch at the launching flop; rx_clk1 -0.719
place_3,4_place,98308,-0.123,-0.14,-0.621,,,,setup repair at placement; sram read path with two wire buffers
place_4,4_place,92942,-0.233,-2.67,-0.440,0.0993,,3010279,capture flops at the B_DOUT pins; u_regs counter carry chain
place_5,4_place,93850,0.062,0.00,-0.364,0.0994,,3018414,all clocks met at placement; flow unchanged from place_4
place_6,4_place,94352,0.452,0.00,-0.398,0.0993,,3023076,RTL update; cells of global placement found in sram halos by check_floorplan
place_7,4_place,94352,0.008,0.00,-0.398,0.0993,,3023246,scan port buffers; check_floorplan judges global placement after legalization in memory
ci_1,4_1_global_place,87938,,,,,,,make flow-ci: ci checks and check_floorplan pass; signoff --early fails sdc without the scan port entries
place_8,4_place,88078,0.432,0.00,-0.378,0.0999,,2901366,RTL at DESC_DEPTH 2; all clocks met at placement; check_floorplan passes
cts_1,5_cts,,0.269,0.00,0.078,,,,trees from place_5; insertion up to 3.24 ns and skew up to 1.55 ns at slow; repaired at both corners
route_1,6_1_global_route,,,,,44049,,,FastRoute after 2 rounds at 0.1 adjustment; CUGR 1031; no detailed route
cts_2,5_cts,,0.256,0.00,0.076,,,,trees from place_8; insertion up to 3.17 ns and skew up to 1.33 ns at slow; repaired at both corners
route_2,6_route,,-1.203,-11.16,-0.162,1230,98790,,CUGR global route; detailed route stopped after its first pass (shorts on Metal4 48449); no final database
signoff_full_1,signoff,,,,,,,,SIGNOFF FAIL: lock design size bench coverage mutants goals pass; every check on the layout fails for want of final.odb
lanes_1,4_place,,-0.055,-0.19,-0.450,0.0993,,2900649,"receive lanes held by placement regions; tree: rx insertion 1.76-2.59 ns met, rx skew 0.76-0.82 slow (sram write clocks early), core_clk 3.31/1.10 ns"
cts_3,5_cts,,0.103,0.00,0.059,,,,trees from the lane placement; sram clock pins and mux legs kept off the tree builder and early branches delayed; insertion up to 2.57 ns and skew up to 0.58 ns at slow; B_CLK of P0 and P1 late at fast by 41 and 21 ps
route_3,6_1_global_route,,-0.199,-1.20,-0.148,2480,,,CUGR on cts_3; stopped before detailed route for overflow; in scratch routability-driven placement left 673 and a wider core column 736
signoff_cts_1,signoff,,,,,,,,-D stage=5_cts on cts_3: placement macros grid structure crossings equiv gatesim size pass; only their pending rows fail
place_9,4_place,88078,0.111,0.00,-0.601,,,2254005,lane placement in routability mode; every clock met at placement; route not rerun
route_4,6_1_global_route,88078,0.101,0.00,-0.487,847,,,trees of cts_3 on place_9: core_clk 2.71 ns / 0.72 ns at slow; CUGR overflow 847; no detailed route
route_5,6_1_global_route,88078,-0.063,-0.15,-0.326,0,,,Metal5 straps off the rails and narrow rail stacks; FastRoute without overflow in 30 s; stopped in repair for the new clock tree
signoff_rtl_1,signoff,88078,,,,,,,rtl check: 2562 registers unproved after Yosys recoded line_state one-hot; synth -nofsm passes it on the synthesized netlist (88074 cells)
place_10,4_place,88074,0.352,0.00,-0.591,,,2250552,grid without walls and synth -nofsm; core 2944.32 x 1840.86 um at 51.99%; every clock met at placement
route_6,6_1_global_route,88074,0.055,0.00,0.030,0,,,place_10 with spine trees; FastRoute 0 overflow before and after repair; core_clk 2.713 ns / 1.134 ns at global route (spines early)
cts_4,5_cts,88074,0.070,0.00,0.077,,,,"reader gates at the middle of their flops, capture spines trimmed at the root, buf_16 after each gate; core_clk 2.641 ns / 0.566 ns on global-route parasitics (slow)"
route_7,6_1_global_route,88074,0.030,0.00,0.039,0,,,cts_4 trees: FastRoute 0 overflow; after repair setup +0.030 ns and hold +0.039 ns on global-route parasitics
route_7,6_2_route,88074,0.035,0.00,-0.330,0,0,1794991,detailed route in 5 passes and 26 min on 14 threads; signoff slack on it; clocks within 2.7/0.6 ns at both corners; 42 antenna nets
signoff_full_2,signoff,88074,0.035,0.00,-0.330,0,,,first routed sign-off: 23 checks pass; antenna electrical slack clocks routing fail; stopped in drc (patches dropped by extraction)
signoff_route_1,signoff,88074,,,,,0,,routing and drc pass on the database and GDS with patches (drc 10852 s)
eco_1,6_3_eco,88074,,,,0,,,"hold ECO: 146 hold buffers, full reroute 32428 to 0, antenna rounds 48 then 4 nets; stopped by its 2-hour time-out in the last reroute"
signoff_goals_1,signoff,88074,,,,,,,"goals met (drain 371 cycles, latency 107.2 ns); no [[fault]] listed"
eco_2,6_3_eco,88074,0.281,0.00,0.038,0,0,1804011,hold ECO to its end (2 h 52 min on 6 threads): 5 leaves and 146 hold buffers; reroute 32428 to 0; antenna rounds 48 and 4 nets; 0 antenna nets after
signoff_eco_1,signoff,88074,0.108,0.00,-0.004,,,,"partial run on 6_3_eco (no gds checks): slack antenna clocks routing pass except one 4 ps shift hold; electrical 12 items (leaf fanout 12, 349 fF)"
signoff_full_3,signoff,88074,0.035,0.00,-0.330,0,0,1794991,make signoff from a clean checkout; complete run in both modes: 25 pass; antenna electrical slack clocks open; record written; drc 12216 s
eco_fix_1,6_4_eco_fix,88074,-0.168,-1.01,0.021,0,0,1806043,second ECO round on 6_3_eco: leaves split and scan-in delay cells; repair_design with margins added 159 buffers and lost 0.45 ns of setup; not used
cts_5,5_cts,88074,0.109,0.00,0.060,,,,capture flops and their lockup latches on spines of leaves of 8; fanout split; A_CLK buffered at the pin; shift hold repaired (77 buffers); checks pass at slow typ fast
route_8,6_2_route,88074,0.413,0.00,-0.016,0,0,1804697,one route with repairs at their stages: shift hold and diodes before the detailed route; 3 routes for antennas (42 2 1 nets); figures on the flow's extraction
signoff_route_8,signoff,88074,0.152,0.00,-0.040,,,,partial run on route_8 (no gds checks): crossings clocks routing pass; 1 antenna net; 1 slew pin; hold -0.040 on one SRAM write pin
eco_3,6_3_eco,88074,,,,,0,,repair on extracted parasitics of signoff_full_4's route: 3 buffers and 2 hold buffers; 3340 nets routed again; 8 antenna nets then 0; 43.5 min at 6 threads
signoff_eco_3,signoff,88074,0.164,0.00,0.048,,0,,partial run on eco_3: slack met in both modes; 3 SRAM address pins over their slew limit (worst 0.6853 ns); antenna routing clocks crossings pass
signoff_full_4,signoff,88074,0.167,0.00,-0.031,0,0,1806602,make signoff from a clean checkout of b5174f2 in 4 h 58 min: 26 pass; antenna fails on its stale pending row only; 4 SRAM address slews and 1 chain-head hold miss open; own checks pass; record written
route_9,6_2_route,88074,0.344,0.00,0.005,0,0,1807957,from signoff_full_4's trees: 75 buffers at SRAM pins and the chain heads' hold gap at global route; 2 routes (39 antenna nets then 0); figures on the flow's extraction
signoff_route_9,signoff,88074,0.173,0.00,0.019,,0,,partial run on route_9: slack electrical antenna met (only stale pending rows fail); clocks routing crossings pass
eco_4,6_3_eco,88074,0.342,0.00,0.061,,0,1808079,repair on extracted parasitics on route_9: no pin buffer needed; 10 fanout buffers and 1 hold buffer; 3334 nets routed again; 4 antenna nets then 0; figures on the flow's extraction
signoff_eco_4,signoff,88074,0.170,0.00,0.048,,0,,partial run on eco_4: slack electrical antenna met (only stale pending rows fail); clocks routing crossings pass
signoff_full_5,signoff,88074,0.165,0.00,0.047,0,0,1808037,make signoff from a clean checkout of ccc42f8 (flow 2 h 47 min; sign-off run by hand since --record and --release cannot be combined): 28 pass and lvs fails; lvs 1 short: two Via1 cuts of different nets at 0.22 um that the extraction joins; own checks pass; record written
cuts_1,6_4_cuts,88074,0.366,0.00,0.064,,0,1808037,cut repair on signoff_full_5's 6_3_eco: 1 Via1 pair then 0; 2 nets routed again; 0 markers; 0 antenna nets; figures on the flow's extraction
signoff_cuts_1,signoff,88074,0.165,0.00,0.047,,,,partial run on cuts_1: lvs routing antenna slack electrical clocks pass
route_10,6_2_route,,,,,,,,detailed route from signoff_full_5's global routes with the router's cut spacing raised to 0.23 um: same markers as signoff_full_5 in iterations 0 and 1 (33183 and 7825); stopped; the setting showed no effect and was taken out
around_1,6_4_cuts,,,,,,2,,second cut repair round on signoff_full_5's 6_3_eco: a cut-layer blockage over one net's cut; no pair left but 2 router markers against the blockage; dropped
handoff_3,handoff,,,,,,,,make handoff on signoff_full_5's database in 19.1 min: every view written and read back; sdc checks 0 misses; doc/integration_figures.rst written from its reports
release_1,signoff,88074,0.165,0.00,0.047,0,0,1808037,signoff run --release on the build of signoff_full_6 (clean checkout of 5e1d3a4) in a clean clone of the same commit; beside the record run at 6 threads; SIGNOFF PASS 30 passed in 41 min; lvs passes; the kit's extra drc rules are not run at release
handoff_4,handoff,,,,,,,,make handoff on signoff_full_6's database with release_1's reports in 17.5 min: every view written and read back; sdc checks 0 misses
signoff_full_6,signoff,88074,0.165,0.00,0.047,0,0,1808037,make signoff SIGNOFF_ARGS=--record from a clean checkout of 5e1d3a4 in 5 h 26 min (flow 2 h 35 min; sign-off run 2 h 43 min; own checks 8 min): SIGNOFF PASS 29 passed; cut repair cleared the one Via1 pair; lvs 0 shorts; drc 9765 s; own checks pass; record figures equal signoff_full_5's
clock_report_shift_1,check,,,,,,,,make clock-report-shift on final.odb of 2d6f946 rebuilt by make: every domain within 2.7 and 0.6 ns under scan_clk (axi_clk 2.578 ns and core_clk 0.488 ns worst at slow); 0.850 ns across domains reported and not judged; fails with SKEW_LIMIT=0.1
handoff_sdc_1,signoff,88074,0.070,0.00,0.045,,,1808035,signoff run --only timing on the same database in 7 min (SIGNOFF PARTIAL 8 passed; func slow setup +0.070 where signoff_full_6 had +0.165); worst paths table from its reports; hand-off shift SDC 171477 bytes for 2190711 with the scan flops' D pins by query; sdc checks 0 misses
eco_cut_1,eco,88090,0.365,0.00,0.064,,0,1808204,"cut-chain correction of release 1.1 on signoff_full_7's 1.0 final.odb (equal to signoff_full_6's) in 11 min 22 s: 16 gates derived by hand in place of 18 fill cells, 19 new fill cells, no cell moved or removed, 48 nets with new pins, 82 nets rerouted by sign-off's count, drc 0, antenna 0, cut pairs 0; sign-off slack unchanged but shift fast hold +0.047 to +0.045 ns"
signoff_full_7,signoff,88074,0.165,0.00,0.047,0,0,1808037,"make signoff SIGNOFF_ARGS=--record from a clean checkout of 27cf0ff: 1.0 flow 71 min to a final.odb equal to signoff_full_6's, ECO 11 min, SIGNOFF PASS mmr_frontend 28 passed (lock N/A: no lock beside the clone) in 80 min; the 1.1 run killed for memory beside a release run and run again alone; own checks pass on both databases"
handoff_5,handoff,,,,,,,,"make handoff at ed93485 on signoff_full_7's 1.1 database with its ECO run's reports in 14.3 min: every view written and read back; sdc checks 0 misses in both modes at three corners; shift SDC 171480 bytes; worst paths in reports/worst_paths.csv; doc/integration_figures.rst written from its reports"
release_2,signoff,88090,0.165,0.00,0.045,,0,1808204,"signoff run of mmr_frontend_eco.toml --release on signoff_full_7's build in a clean clone of ed93485, beside make handoff and CI, in 24 min: SIGNOFF PASS 31 passed; record 17 of 17 equal; lock passes; lvs passes; the kit's extra drc rules are not run at release (they passed in signoff_full_7)"
power_1,signoff,88090,,,,,,,"signoff run --only power on a rebuild of the 1.1 database (clean checkout of ed93485, make eco-gds): 120.24 mW at typical on the workload, equal to signoff_full_7; registers 54.79, clock 42.64, logic 13.44, macros 9.37 mW; breakdown by group and unit and the plan of the gated groups"
rebuild_1,6_1_global_route,88074,,,,,,,"two clean rebuilds of ed93485 at THREADS=8: every stage digest equal from synth.v to the global route except 5_1_cts.odb (orientation of AXI delay buffers, legalized in the next step); the rebuilt 1.0 final.odb 96ae87bf differs from signoff_full_6/7's 3acfe34, first detailed-route iteration 33,294 markers against 33,183"
cts_gating_1,5_cts,74942,0.094,0.00,0.220,,,1244132,"gated RTL to the clock tree at THREADS=8, six trials: the last (readers' gates on the free clock, gates hung by a stand-in flop) passes the clock check at three corners, core_clk 2.565 ns and 0.351 ns at slow, receive domains up to 2.428 ns, axi_clk 2.379 ns; placement parasitics"
power_2,5_cts,75149,,,,,,,"make power-place on the second trial's tree database: 81.22 mW estimated at typical on the workload (clock network 28.35, registers 22.77, logic 20.76, macros 9.36) against 129.97 mW for 1.1 by the same script"
signoff_full_8,signoff,74942,,,,0,0,1756074,"make signoff SIGNOFF_ARGS=--record from a clean checkout of 5bc66b0: flow 70 min, route 0 violations; sign-off stopped after 77 min in the kit's extra DRC: crossings (gated descriptor entries unnamed), electrical (147 pins of constant-driven nets and one SRAM pin over slew) and ir (feed points of the 1.1 die) fail, power 83.21 mW; clock report failed on 4 antenna diodes on a tree net"
signoff_eco_5,signoff,74942,0.193,0.00,0.049,0,0,1756795,"signoff_full_8's route with the repair of 03d269b at the ECO: 42 buffers on constant nets, 8 SRAM pin buffers; 28 pass, ir fails on the old feed points (passes alone with the new ones, 0.33%) and record on the 1.1 figures; drc 4984 s"
rebuild_2,final,74942,,,,,,,"two clean builds each of 5bc66b0 and 03d269b at THREADS=8: one final.odb per commit (735bb907, 0075c5b4); only 5_1_cts.odb differed before legalization"
power_3,signoff,74942,,,,,,,"sign-off power of 2.0 against 1.1: 83.22 against 120.24 mW (clock 38.68 against 42.64, sequential 22.90 against 54.79, combinational 12.27 against 13.44, macros 9.37)"
signoff_full_9,signoff,74942,0.193,0.00,0.049,0,0,1756795,"make signoff SIGNOFF_ARGS=--record from a clean checkout of 03d269b (flow under nice, then the sign-off at 07b556d) in 2 h 54 min: SIGNOFF PASS mmr_frontend 29 passed, power 83.22 mW, IR 0.33%, drc 4584 s; own checks pass (rx_clk3 2.691 ns worst insertion); final.odb 0075c5b4 as signoff_eco_5"
release_3,signoff,74942,0.193,0.00,0.049,,0,1756795,"signoff run --release at 8daaaec on signoff_full_9's build in 31 min: SIGNOFF PASS mmr_frontend 30 passed, record 17 of 17 equal; the kit's extra drc rules not run at release"
handoff_6,handoff,,,,,,,,"make handoff at 8daaaec on signoff_full_9's database in 11 min: every view written and read back; sdc checks 0 misses in both modes at three corners; worst paths with gating rows"
clock_tree_1,final,74942,,,,,,,"make clock-tree-report on signoff_full_9's final.odb with its sign-off parasitics and power: clock network 38.68 mW, of which 3,677 buf_4 trims 14.57 mW and 542 ns of padding; rx_clk3 2.832 ns on the sign-off's slow SPEF (2.691 in the clock report); release 2.1 measures estimated at 25.99 mW clock and 70.53 mW workload"
cts21a,5_1_cts,74942,,,,,,,"tree stage on 2.0's placement with buf_1 pads against 0.3 ns, eight passes and a buf_16 at each clock pin: 3,730 pads, clock network 30.08 mW at the tree stage (2.0: 39.01 mW), rx_clk3 2.310 ns"
cts21b,5_1_cts,73776,,,,,,,"2.1 placement, buf_4 leaves, no dummy loads: 3,277 pads, clock network 23.81 mW; a chain of five pads overshot at rx_clk0 (2.169 ns) and a slew pad at a far descriptor flop set rx_clk3 (2.459 ns)"
cts21c,5_1_cts,73776,,,,,,,"pads legalized each pass, buf_16 behind gates with a flop over 150 um away, leg repeaters on buf_16: 3,097 pads, rx_clk3 2.307 ns, core_clk 2.487 ns"
signoff_full_10,signoff,73776,0.357,0.00,0.055,0,0,1701777,"make signoff SIGNOFF_ARGS=--record from a clean checkout of dabd25d, moved to 8d63108 before the ECO (setup -0.008 ns after the route, repaired to +0.571): SIGNOFF FAIL, ir only (feed points of the 2.0 die); power 68.48 mW, clock 24.27 mW; own checks pass, rx_clk3 2.274 ns, core_clk 2.445 ns worst"
rebuild_3,final,73776,,,,,,,"three builds of 8d63108, one from a clean checkout: every stage equal, 5_1_cts.odb included; final.odb a5b2c4c9"
clock_tree_2,final,73776,,,,,,,"make clock-tree-report on signoff_full_10's final.odb: clock network 24.27 mW (38.68 in 2.0), 3,702 buf_1 pads 5.57 mW, 1,238 hold buffers 0.92 mW; rx_clk3 2.357 ns on the sign-off's slow SPEF (2.832 in 2.0)"
release_4,signoff,73776,0.357,0.00,0.055,,0,1701777,"signoff run --release at 98da410 on signoff_full_10's build in 35 min: SIGNOFF PASS mmr_frontend 30 passed, record 17 of 17 equal, IR 0.31%; the kit's extra drc rules not run at release"
signoff_full_11,signoff,73776,0.357,0.00,0.055,0,0,1701777,"make signoff SIGNOFF_ARGS=--record at 98da410 on signoff_full_10's build (new IR feed points, no stage rebuilt): SIGNOFF PASS mmr_frontend 29 passed, goals power 68.48, clock 24.27 mW, die 5.326 mm2; own checks pass; sign-off run 83 min beside release_4"
handoff_7,handoff,,,,,,,,"make handoff at 98da410 on signoff_full_11's database in 10 min: every view written and read back; sdc checks 0 misses in both modes at three corners; integration figures written again"
repairs_1,bench,,,,,,,,"make bench on the release 2.1 RTL with the model's new cases: 8 of 9 runs fail; after the repairs 10 runs, the DESC_DEPTH 8 run and 5 directed tests pass; latency 107.2 ns, drain 371"
signoff_full_12,signoff,75356,0.125,0.00,0.057,0,0,1699960,"make signoff SIGNOFF_ARGS=--record from a clean clone of c7131c0, moved to ca6b8d2 before the sign-off: SIGNOFF PASS 28 passed (lock not applicable in the clone), power 68.01 mW, clock 23.67 mW, die 5.348 mm2; the clock report failed core_clk skew 0.609 ns at slow on one reader queue slice"
signoff_full_13,signoff,75356,0.097,0.00,0.057,0,0,1699951,"make signoff SIGNOFF_ARGS=--record on signoff_full_12's build at ef10fa3, from the ECO stage (1 clock pad for skew): SIGNOFF PASS 28 passed, power 68.01 mW, clock 23.67 mW, die 5.348 mm2; every own check passes, core_clk skew 0.505 ns"
handoff_8,handoff,,,,,,,,"make handoff at ef10fa3 on signoff_full_13's database: every view written and read back; sdc checks 0 misses in both modes at three corners; integration figures written again"
release_5,signoff,75356,0.097,0.00,0.057,,0,1699951,"signoff run --release at eb13565 (tag v2.2) on signoff_full_13's build in 24 min: SIGNOFF PASS mmr_frontend 30 passed, lock and record 17 of 17 included"
repairs_2,bench,,,,,,,,"make directed with release 2.2's AXI slave: the six new AXI reset tests fail; with the repaired slave all 12 directed tests and the 11 bench runs pass"
signoff_full_14,signoff,75381,0.077,0.00,0.057,0,0,1701691,"make signoff SIGNOFF_ARGS=--record from a clean clone of 4c760b7: SIGNOFF FAIL, parasitics on net31275 (its wire ordered into two trees by the extraction); 28 other checks and every own check pass"
signoff_full_15,signoff,75381,0.077,0.00,0.057,0,0,1701691,"make signoff SIGNOFF_ARGS=--record on signoff_full_14's build at ee7bfd3 (open repair orders net31275's wire): SIGNOFF PASS 29 passed with the lock, power 68.32 mW, clock 23.91 mW, die 5.348 mm2; every own check passes, core_clk skew 0.379 ns"
release_6,signoff,75381,0.077,0.00,0.057,,0,1701691,"signoff run --release at b2d0a3e on signoff_full_15's build in 26 min: SIGNOFF PASS mmr_frontend 30 passed, lock and record 17 of 17 included"
handoff_9,handoff,,,,,,,,"make handoff at 389fdef on signoff_full_15's database in 12 min: every view written and read back; sdc checks 0 misses in both modes at three corners; integration figures written again"
