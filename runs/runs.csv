run,date,commit_or_tree,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,notes
cts-probe-obstruction,2026-12-22,ad0b4b9+tree,bev_bank,cts,-20.4,-888.5,-40.6,,,,"tree builder with obstruction awareness: register arrivals spread 65 ps at SS; without it 27 ps (setup -15.0 ps, hold -41.6 ps before repair); flow takes -no_obstruction_aware"
mapper-cts,2026-12-22,740e0d9+tree,bev_mapper,cts,18.8,0,9.2,,,3861.2,"SS and FF repaired together, hold margin 10 ps; mean register arrival 230.7 ps SS 133.7 ps FF; placement parasitics"
mapper-grt,2026-12-22,740e0d9+tree,bev_mapper,global_route,6.3,0,4.9,0,,3900.6,"before repair -16.5 ps (TNS -472); usage 30%; layer adjustments M2 0.45 M3 0.30 M4 0.20 M5-M6 0.15"
mapper-route,2026-12-23,740e0d9+tree,bev_mapper,route,10.8,0,3.9,0,0,3900.6,"extracted in the flow; detailed route 22.7 min on 4 threads; ECO found nothing to repair; SLVT 17.4%; utilization 63.4%"
mapper-signoff,2026-12-23,740e0d9+tree,bev_mapper,signoff,10.8,0,6.3,0,0,3900.6,"SIGNOFF FAIL on stale pending rows only; open structure (csr_rdata/csr_wdata[31:28]) and record; skew 25 ps; latency 219 ps SS; IR 0.36%; 15.6 mW"
bank-cts,2026-12-22,740e0d9+tree,bev_bank,cts,14.1,0,9.7,,,,"SRAM clocks tapped 52 to 67 ps ahead of the mean register arrival (216.5 ps SS); placement parasitics"
bank-grt,2026-12-22,740e0d9+tree,bev_bank,global_route,-40.0,-617.4,-8.1,0,,3249.4,"before repair -43.8 ps (TNS -2186); psum chain and weight broadcast; SLVT 23.8%"
bank-route,2026-12-23,740e0d9+tree,bev_bank,route,-32.9,-409.0,-17.1,0,0,,"extracted in the flow; detailed route 29.4 min on 4 threads; FF hold -9.1 ps"
bank-eco,2026-12-23,740e0d9+tree,bev_bank,eco,-21.1,-76.7,4.8,0,0,3257.4,"sizing and Vt swaps only, 100 hold buffers, 1407 nets routed again in 14 min; 2 slew misses (378 ps at 320); hold figure is FF"
bank-signoff,2026-12-23,740e0d9+tree,bev_bank,signoff,-23.6,-87.2,-4.7,0,0,3257.4,"SIGNOFF FAIL; open slack (output psum_out[302] -23.6 ps with 54.9 ps over 8 outputs, setup -12.8 ps with 32.4 ps over 6 flops, FF hold -4.7 ps on 38 rfill_in inputs), electrical (2 slews), structure (psum_in[576] unread), record; skew 51 ps; IR 0.80%; 37.3 mW"
bank-eco2-scratch,2026-12-23,740e0d9+tree,bev_bank,eco,-15.7,-69.4,5.7,0,0,,"second round outside make on a copy: repair_design fixed 6 slews, 11 resized, 104 nets routed again in 14 min; hold figure is FF"
toproute-interim,2026-12-23,740e0d9+tree,bev_fuser,routed+extracted,1.2,0.0,-55.8,0,0,,partition views from their clock tree databases; SS worst slacks; clock wires balanced on the platform M5 estimate; top registers spread 113 ps at SS after extraction; ECO stopped with DRT-0206
toproute,2026-12-23,740e0d9+tree,bev_fuser,cts,45.7,0.0,12.0,,,1498.1,routed partition views; SS worst slacks after repair; FF setup +236.5 hold +10.1; placement parasitics
toproute,2026-12-23,740e0d9+tree,bev_fuser,global_route,44.7,0.0,25.8,0,,1538.3,SS after repair; FF setup +217.9 hold +8.9; 543 hold buffers on global-route parasitics
toproute,2026-12-23,740e0d9+tree,bev_fuser,route,30.6,0.0,-23.9,0,0,1538.3,extracted with both corners loaded and net names shared with cells; FF setup +263.9 hold -7.6 (2 endpoints); ECO of 2 hold buffers stopped with DRT-0206
mapper-signoff-pass,2026-12-23,8b0196d,bev_mapper,signoff,10.8,0,6.3,0,0,3900.6,"SIGNOFF PASS: 27 passed, 7 not applicable; stale pending rows removed, csr_ bus bits 31:28 listed under [[allow]]; 20 min with -j 2"
toproute,2026-12-23,740e0d9+tree,bev_fuser,final,47.4,0.0,25.9,0,0,1538.3,from route.odb after the ECO stopped with DRT-0206; FF setup +241.4 hold +7.4; GDS merged with both partitions
toproute-signoff,2026-12-23,740e0d9+tree,bev_fuser,signoff,-363.7,,-427.9,,,1538.3,SIGNOFF FAIL; partitions timed by the placed views that the configuration names; IR 10.0% VDD 13.6% VSS on placeholder bumps
bank-synth-chain,2026-12-23,13ed33c,bev_bank,synth,,,,,,2771.8,"chain adder as its own module mapped against 250 ps, weight registered once per four lanes: 21,331 cells (from 20,238), SLVT 25.1%, width 111.456 um"
bank-grt-outputs,2026-12-23,13ed33c+tree,bev_bank,global_route,-114.6,-3317.2,7.9,0,,,"two-corner hold repair took output hold 14 ps too strict: 1,259 hold buffers on the chain outputs; stopped, output hold left to the ECO"
bank-grt,2026-12-23,867efee,bev_bank,global_route,-14.2,-50.0,8.1,0,,,"71 hold buffers; before repair -61.7 ps (TNS -2,394)"
bank-route,2026-12-23,867efee,bev_bank,route,-51.2,-164.7,-1.7,0,0,,"SS and FF each alone with the SPEF read before the SDC; detailed route 15.4 min on 8 threads"
bank-eco,2026-12-23,867efee,bev_bank,eco,11.7,0,8.0,0,0,3200.0,"sizing round 31 cells (+9.0 ps), 15 slew buffers, 251 hold buffers, 549 nets routed again; threshold round found nothing"
bank-signoff,2026-12-23,867efee,bev_bank,signoff,11.7,0,7.8,0,0,3200.0,"all checks passed but two stale pending rows; figures recorded; IR 0.70%, 37.2 mW"
mapper-rebuild,2026-12-23,867efee,bev_mapper,eco,11.4,0,8.3,0,0,3901.0,"rebuilt from the tree with the flow of 867efee; 8 hold buffers; SIGNOFF PASS, 26 passed"
top-route,2026-12-23,867efee,bev_fuser,route,80.1,0,8.5,0,0,1590.2,"on the partitions' routed views; detailed route 12.7 min on 8 threads; both corners in one session"
top-ir-arrays,2026-12-23,867efee,bev_fuser,signoff,,,,,,,"IR-only runs: 40 um pads in four rows 2.47% VDD 2.62% VSS; six rows 2.26% and 2.21%; 20 um in four rows 2.10% and 2.18%; 20 um in six rows 1.90% and 1.83%; every M9 strap 1.71% and 1.67%"
top-signoff,2026-12-23,867efee,bev_fuser,signoff,82.5,0,8.2,0,0,1590.2,"SIGNOFF PASS: 29 passed; IR 1.90% VDD 1.83% VSS; 195.9 mW"
flat,2026-12-23,867efee,all,flat,15.8,0,-0.2,,,,"SS setup +15.8 ps, FF hold +0.2 ps func and -0.2 ps shift (u_mapper/cfill_payload[53]); registers up to 60.8 ps off the mean, boundary skew 73.6 ps at SS"
bank-release,2026-12-23,867efee,bev_bank,signoff,11.7,0,7.8,0,0,3200.0,"signoff run --release: SIGNOFF PASS, 28 passed"
mapper-release,2026-12-23,867efee,bev_mapper,signoff,11.4,0,8.3,0,0,3901.0,"signoff run --release: SIGNOFF PASS, 27 passed, record compared"
top-release,2026-12-23,867efee,bev_fuser,signoff,82.5,0,8.2,0,0,1590.2,"signoff run --release: SIGNOFF PASS, 30 passed; a first release run stopped when the mutant bench could not start (Text file busy) and was run again"
clean-bank,2026-12-23,c311312,bev_bank,eco,11.7,0,7.8,0,0,3200.0,"make signoff from a fresh clone: synthesis to views in 38.2 min beside the mapper; every database through placement byte-identical with 867efee's, two hold buffers mirrored differently from the tree on; ECO slacks, netlist and Liberty identical"
clean-mapper,2026-12-23,c311312,bev_mapper,eco,11.4,0,8.3,0,0,3901.0,"make signoff from a fresh clone: 37.4 min to views; detailed route 3 um longer than 867efee's, netlist identical, FF setup 0.1 ps apart"
clean-top-stop,2026-12-23,c311312,bev_fuser,route,76.8,0,9.3,0,0,,"first make signoff stopped at the top's routed extraction (extract.tcl: can't read ::env(BLOCKS_DIR)); trunk balanced to the partitions' boundary registers, M7 straps every 5.4 um a supply"
clean-top-eco,2026-12-23,83c80c2,bev_fuser,eco,76.8,0,9.3,0,0,1520.2,"second make signoff resumed at the top's ECO: nothing to repair, no net routed again"
clean-checks-1,2026-12-23,781f27b,all,signoff,,,,,,,"checks of the second make signoff: bank and mapper SIGNOFF PASS; top SIGNOFF FAIL on its record only (cell area and wire length changed); bank scan check stopped on a race over the cell models; flat timing hold met (FF +3.8 ps), skew 31.1 ps and 49.3 ps against 30 and 10; IR summed 1.94% and 1.61%"
cts-tree-balance,2026-12-23,781f27b+scratch,bev_bank,cts,,,,,,,"copy of the clean placed bank: -balance_levels with clusters of 12 within 30 um spread registers over 58.7 ps at SS against 50.2 ps; left out"
cts-leaf-pads,2026-12-23,781f27b+scratch,bev_bank,cts,,,,,,,"copy of the clean placed bank: a buffer ahead of leaves 18 ps under the 90th percentile; no leaf qualified, spread 50.2 ps; left out"
cts-sram-taps,2026-12-23,781f27b+scratch,bev_bank,cts,,,,,,,"copy of the clean placed bank: SRAM tap buffers sized down and a series buffer while 10 ps early gave leads of 36 to 65 ps against 58 to 73 ps; left out"
top-ir-layers,2026-12-23,867efee,bev_fuser,signoff,,,,,,,"drop analysis repeated with one layer near zero resistance: none 1.90%, M6 0.56%, M7 1.65%, M8 1.68%, M9 and V8 1.67%, V6 1.73%, V7 1.87%"
top-eco-scratch,2026-12-23,867efee,bev_fuser,eco,82.1,0,8.2,0,0,,"three-round ECO by hand on the 867efee top's routed database: no error, nothing repaired, 9 min of detailed route with nothing changed"
cts-branch-pads,2026-12-23,4760c45+scratch,bev_bank,cts,19.4,,11.0,,,,"copy of the clean placed bank: trunk taken apart by level (spread built on the root and level 2 nets, SRAM taps on the root net add 30 ps to the north half); early level 3 branches padded to the latest: spread 20.7 ps against 50.2, latency +23.5 ps, SRAM lead 81 to 97 ps; left out"
clean2-bank,2026-12-23,4760c45,bev_bank,eco,11.7,0,7.8,0,0,3200.0,"make signoff from a fresh clone on a new machine, empty build folder: views at 94.5 min beside the mapper; wire 265,482 um (266,345 in the earlier clean build), slacks identical"
clean2-mapper,2026-12-23,4760c45,bev_mapper,eco,11.4,0,8.3,0,0,3901.0,"make signoff from a fresh clone: views at 90.0 min; wire 145,737 um, slacks identical to the earlier clean build"
clean2-top,2026-12-23,4760c45,bev_fuser,eco,76.8,0,9.3,0,0,1520.2,"top on the partitions' routed views, GDS and views at 147.8 min; ECO changed nothing; the check phase then stopped on the cell-model rule (temporary name across two shells)"
clean2-checks,2026-12-23,78c3505,all,signoff,,,,,,,"second make signoff rebuilt nothing: SIGNOFF PASS mapper 28, bank 29, top 30; every own check passes but flat-skew (31.1 and 49.3 ps at SS against 30 and 10); 52 min"
release-1.0-bank,2026-12-23,4760c45,bev_bank,signoff,11.7,0,7.8,0,0,3200.0,"signoff run --release on the clean build: SIGNOFF PASS, 29 passed, 18.0 min"
release-1.0-mapper,2026-12-23,4760c45,bev_mapper,signoff,11.4,0,8.3,0,0,3901.0,"signoff run --release on the clean build: SIGNOFF PASS, 28 passed, 16.5 min"
release-1.0-top,2026-12-23,78c3505,bev_fuser,signoff,76.8,0,9.3,0,0,1520.2,"signoff run --release on the clean build: SIGNOFF PASS, 30 passed, 37.7 min; 153,843 unjudged DRC markers in 18 rules (108,006 at 867efee)"
handoff-1.0,2026-12-23,78c3505,all,handoff,,,,,,,"make handoff and make handoff-check on the clean build: three folders with manifests, 18 load sessions LOAD-PASS; make handoff-check-negative rejected four bad copies"
ci-check,2026-12-23,b3d38d2,all,ci,,,,,,,".ci/run with an empty HOME in a fresh clone: exit 0 after 631 s"
view-check,2026-12-23,7b52610,all,views,,,,,,,"views of the 9fc8632 build rewritten with the registers' clock tree paths; make view-check: 9 reports, 120 figures within 10 ps, the top's tree within 2.2 ps of flat timing and its arcs within 9.2 ps; the views as write_timing_model wrote them fail at the top and the bank"
cts-sram-branch-bank,2026-12-23,f78b013,bev_bank,cts,19.4,0,9.7,,,3132.5,"copy of the current placed bank: SRAM taps on a chain of 3 from the clk port, register tree padded by branch (4 pads); SS register spread 16.6 ps against 50.2, largest distance from the mean 8.5 ps, strip and lane group means within 1.6 ps SS 3.9 ps FF, mean 229.7 ps SS 171.1 TT 139.2 FF, SRAM lead 48.1 to 49.0 ps SS (35 to 40 FF), 299 clock buffers, tree power 2.531 mW TT against 2.508; stage 5.7 min on 4 threads; placement parasitics"
cts-branch-pads-mapper,2026-12-23,f78b013,bev_mapper,cts,9.4,0,9.7,,,3879.9,"copy of the current placed mapper: register tree padded by branch; east strip means within 1.9 ps SS against 11.1, spread 30.4 ps, mean 235.7 ps SS 171.8 TT 136.7 FF (+5.0 ps SS), 348 clock buffers, tree power 3.006 mW TT against 2.992; SS setup +9.4 ps against +18.8; stage 6.1 min on 4 threads; placement parasitics"
route-clock-compare-bank,2026-12-24,01ba4ee,bev_bank,route,-15.3,,1.5,,0,,"build's route.odb with route.spef: strip means 7.0 ps apart SS (1.6 at the tree stage), SRAM lead 28.8 to 34.3 ps SS against 48.1 to 49.0; per net against the tree stage's M5 estimate: no detour (trunk 5 % longer), M6 trunk extracts 0.134 fF/um, SRAM chain 0.18 to 0.19 fF/um with 16 to 35 % more resistance; before the routed ECO"
route-clock-layers-bank,2026-12-24,01ba4ee+trial,bev_bank,route,-103.6,,-1.7,0,0,3133.7,"trial not kept: partitions' clock layers M5 to M6 and clock estimate fitted by direction; tree stage strips 2.6 ps SS, 280 clock buffers; routed trunk 32 % longer than its Steiner trees, strip means 18.0 ps apart SS 17.8 FF, SRAM lead 31.3 to 47.4 ps SS; global route repair -78.3 ps SS against -0.9; before the routed ECO"
route-branch-corrections-bank,2026-12-24,01ba4ee+trial,bev_bank,route,0.6,,3.8,0,0,,"trial not kept: level 3 branches balanced on estimate plus a correction per branch from the build's routed bank, SRAM targets moved by the lead each lost; tree stage strips 7.2 ps SS (check fails at 7); routed strip means 6.4 ps SS against 7.0, spread 20.6 against 27.7, SRAM lead 34.2 to 45.3 ps SS against 28.8 to 34.3; before the routed ECO"
trial-1.1-bank,2026-12-24,10ea205,bev_bank,signoff,12.0,0,8.1,0,0,3142.7,"trial build toward 1.1: SRAM taps on their own branch, register tree padded by branch; SIGNOFF PASS 29; routed strips 7.2 ps apart at SS (41.4 with the 1.0 flow), SRAM lead 29 to 34 ps"
trial-1.1-mapper,2026-12-24,10ea205,bev_mapper,signoff,21.3,0,8.2,0,0,3911.6,"trial build toward 1.1: register tree padded by branch; SIGNOFF PASS 28; routed strips 10.8 ps apart at SS (2.7 with the 1.0 flow)"
trial-1.1-top,2026-12-24,edb9a19,bev_fuser,signoff,81.3,0,5.6,0,0,1554.3,"trial build toward 1.1: camera SRAM branch, bar-cut grid, partition hold margin; ECO rerouted whole level after DRT-0206; 72,603 unjudged DRC markers"
trial-1.1-flat,2026-12-24,edb9a19,all,flat,12.7,0,-0.6,,,,"flat timing: hold misses 0.6 ps at FF on cfill into the mapper; registers 42.1 ps off the mean, boundary skew 42.5 ps at SS"
trial-clock-eco-top,2026-12-24,4b7846c+trial,bev_fuser,eco,,,,,,,"trial top from its route (flow of 4b7846c with 16 ps): branches balanced on route.spef in the ECO size round, 16 ps hold uncertainty into the partitions; flat hold FF +0.8 ps, registers 22.4/28.7 ps off the mean SS/FF, boundary skew 23.2/30.0 ps"
trial-clock-eco-subtrees-top,2026-12-24,4b7846c+trial,bev_fuser,eco,,,,,,,"trial not kept: 80 tree buffers below the register taps sized toward the target at SS; flat registers 25.7/38.2 ps off the mean SS/FF, boundary skew 27.3/39.8 ps, hold FF +4.0 ps"
release-1.1-mapper,2026-12-24,4b7846c,bev_mapper,signoff,21.3,0,8.2,0,0,3911.6,"release 1.1, --release: SIGNOFF PASS 28; 15.7 mW, drop 0.37%"
release-1.1-bank,2026-12-24,4b7846c,bev_bank,signoff,12.0,0,8.1,0,0,3142.6,"release 1.1, --release: SIGNOFF PASS 29; 36.9 mW, drop 0.65%"
release-1.1-top,2026-12-24,4b7846c,bev_fuser,signoff,100.2,0,4.8,0,0,1562.9,"release 1.1, --release at 2469c7e: SIGNOFF PASS 30; 194.8 mW, drop 1.40%, 72,643 unjudged DRC markers in 16 rules"
release-1.1-flat,2026-12-24,4b7846c,all,flat,12.7,0,4.8,,,,"release 1.1 flat timing: registers 27.2/33.0 ps off the mean SS/FF, boundary skew 28.2/34.4 ps"
view-check-one-sided,2026-12-24,4b7846c,all,views,,,,,,,"one-sided slack check, views with hand-off SDC against flat timing with sign-off constraints, SS setup and FF hold, func and shift: VIEW-ERROR, 118 of 120 ports optimistic by more than 1 ps, top west inputs up to 24.8 ps at FF hold, top req_ready 80.3 ps; clock tree paths within 10 ps as before; 6 min at make -j3"
flat-every-link,2026-12-24,16a9e24 on 4b7846c,all,flat,12.7,0,4.8,,,,"flow of 16a9e24 on the release 1.1 build: boundary skew over every register pair of 39 links 29.8/32.9/42.5 ps SS/TT/FF (28.2/34.4 ps SS/FF as release 1.1 counted); registers 27.2/31.3/33.0 ps off the mean"
handoff-flat-edges,2026-12-24,16a9e24 on 4b7846c,bev_fuser,handoff,,,,,,,"top's hand-off SDCs count from flat timing's edges (clk at FF 256.2 ps against the top's own 264.8 ps); 18 load tests pass; 72 worst port slacks at SS/TT/FF within 0.001 ps; views' west-input hold optimism at FF 8.7 ps (16.9 with the release SDC)"
release-1.2,2026-12-24,a6a5845 (b177ed7 + Makefile fix),all,release,12.7,0,8.0,,,,"make signoff (two runs, one build folder): mapper +19.4/+7.6, bank +12.0/+8.1, top +72.4/+8.2 ps; --release PASS 28/29/30 (top after record renewal bebf784); flat setup +12.7 SS, hold +8.0 FF; registers off mean 23.6/29.1/31.5, boundary 26.9/36.0/45.2 ps SS/TT/FF; view check: partitions pass (1.0 ps), top 10 ports optimistic up to 6.2 ps at SS setup; 18 load tests pass, hand-off timing within 0.001 ps"
release-1.2-clean,2026-12-24,45cbe2b,all,release,12.7,0,7.8,,,,"one make signoff from empty (1 h 29 min build, 29 min checks): every step PASS but flat-skew; mapper +21.3/+8.2, bank +12.0/+8.1, top +70.6/+8.3 ps (record passed); --release PASS 28/29/30; flat setup +12.7 SS, hold +7.8 FF; registers off mean 23.5/28.8/31.2, boundary 26.0/32.8/43.3 ps SS/TT/FF; view check passes at every level (top 0.9 ps optimistic at most, views with slew tables); 18 load tests pass, hand-off timing within 0.001 ps"
eco-round-even-trial,2026-12-24,45cbe2b build + 2848d79,bev_fuser_round_even,eco,37.0,0,7.7,,,,"first ECO on the release 1.2 build: 807 cells at each channel's result register; held outputs drove up to 19 fF: setup SS +37.0 ps (-33.6 against revision 1), 24 pins over 320 ps slew; frozen failed on an except of the filler that matched nothing; not kept"
eco-round-even,2026-12-24,45cbe2b build + 7364074,bev_fuser_round_even,eco,69.5,0,8.1,0,,,"ECO on the release 1.2 build: 807 cells at each bit's held register, 0 moved, 0 swept, 1,362 nets made again and routed in one detailed round (0 violations); signoff nets_rerouted 1,581; setup SS +69.5 (revision 1 +70.6), hold FF +8.1 (+8.3) ps; ECO endpoints' setup 18.6 to 55.9 ps lower, worst +79.5 ps; equiv, rtl, gatesim, electrical, frozen PASS"
release-1.3,2026-12-25,6a26427,all,release,12.7,0,7.7,,,,"one make signoff from empty building revision 1 and the ECO round_even (1 h 53 min build, 42 min checks): every step PASS but flat-skew and flat-skew-round-even; revision 1 = release 1.2 (33 of 33 stage-figures lines equal); revision 2 top +69.5/+8.1 ps, 807 cells added, 0 moved, 1,581 nets rerouted; --release PASS 28/29/30/31; rev2 flat +12.7 SS, +7.7 FF; registers off mean 29.8/34.1/35.9, boundary 32.5/35.6/43.2 ps; rev2 hand-off 6 load tests pass, timing within 0.001 ps, partitions byte-identical; rev2 view check passes"
eco-route-stop,2026-12-26,f366b7d,bev_fuser_round_even,eco_route,,,,,,,"make signoff of f366b7d from a fresh clone: mapper routing sum a8322033, so revision 1's top other than release 1.3's (its build folder was shared from the top's route on with a probe that changed one mapper Liberty value in its last digit); eco_route stopped with DRT-1231 on g_channel[8].held[14]/SI in iteration 2 after 3,773 and 404 violations; pin access found every connected pin served; with pin access run before, the same stop (3,887/408); in the same session after the stop the router does not route as a new session does (4,323 at iteration 0, 366 left from iteration 4 to 64); in a new session from eco_place.odb with the gcell grid moved by one gcell: 0 violations after 7 iterations, 16 min"
clean-622b86f,2026-12-26,9229ebe then 622b86f,all,release,12.7,0,7.7,,,,"make signoff from a fresh clone of 9229ebe, moved to 622b86f before revision 2's stages; a check's make began to rebuild eco_route under the new rules, so the checks were stopped and a second make signoff rebuilt eco_route to a byte-identical database and ran every check: every step PASS but flat-skew and flat-skew-round-even; SIGNOFF PASS 28/29/30/31; revision 1 = release 1.3 (33 of 33 stage-figures lines, same slacks); revision 2: 807 cells added, 0 moved, 1,587 nets rerouted, setup +69.4 SS, hold +7.7 FF; rev2 registers off mean 30.1/34.4/36.2, boundary 32.7/35.9/43.2 ps; router did not stop"
clean-c102cb7,2026-12-26,c102cb7,all,release,12.7,0,7.7,,,,"one make signoff from a fresh clone with an empty build folder (build 2 h 35 min, checks 49 min, beside a second clean build and .ci/run): every step PASS but flat-skew and flat-skew-round-even; SIGNOFF PASS 28/29/30/31, record unchanged; global route's last route in a new session on pin access of the whole placement: mapper 37580204, bank 11fd3270, top 0927be93, revision 1 = release 1.3 (33 of 33 stage-figures lines); revision 2: slew repair put 8 buffers (worst changed-net slew on placement estimates 289.5 to 252.0 ps), 815 cells added, 0 moved, 1,601 nets rerouted, setup +69.5 SS, hold +7.7 FF, worst slew 297.7 ps at eco_re_c20_any_low/B (routed up to 1.45 times the estimate); rev2 registers off mean 29.2/33.7/35.5, boundary 32.0/35.2/43.2 ps"
grt-repeat,2026-12-26,e2127c7 and c102cb7,bev_mapper,global_route,,,,0,,,"from one mapper cts.odb (md5 05c89b41): old stage twice side by side ended 198,466 and 198,465 um with equal placement, differing only in the preferred access points of clkbuf_leaf_49_pipe_clock (turned R180 to MX); new stage twice: repair sessions wrote the two access points again, route sessions gave equal access points and guides (52c61669, 198,466 um), detailed route routing sum 37580204 in both"
