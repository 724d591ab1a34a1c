run,rtl,stage,pixels_per_cycle,cells_after_stage,core_wns_ps,core_tns_ps,link_wns_ps,hold_wns_ps,overflow,drc,area_um2,record
synth-1,first integration (before b159221),synthesis,4,"33,275",,,,,,,"16,678",synth-1.rst
place-1,first integration (before b159221),detailed placement,4,,-482.5,"-26,331",,,not routed,not routed,,place.rst
synth-ppc2,working tree between c835b2f and a793865,synthesis,2,"33,204",,,,,,,"16,666",synth-1.rst
synth-ppc3,working tree between c835b2f and a793865,synthesis,3,"33,409",,,,,,,"16,693",synth-1.rst
place-ppc3,working tree between c835b2f and a793865,detailed placement,3,"32,087",-2.0,-3.3,met,,not routed,not routed,"17,547",synth-1.rst
place-2,c835b2f,detailed placement,4,"32,432",-42.3,-70,met,-6.3,not routed,not routed,"17,580",place.rst
place-3,a793865,detailed placement,4,"32,123",+0.8,0,met,met,not routed,not routed,"17,505",place.rst
scan-1,a793865,detailed placement with scan chains,4,"32,256",-2.1,-3.8,met,-4.5,not routed,not routed,"17,575",scan-1.rst
cts-1,a793865 (no scan chains),clock tree and repair,4,,+0.27,0,met,met,,,,route-trial-1.rst
grt-1,a793865 (no scan chains),global route,4,,+0.87,0,met,+9.3 (FF),0,,"18,223",route-trial-1.rst
drt-1,a793865 (no scan chains),detailed route (stopped),4,,,,,,0,"12,988 after iteration 0",,route-trial-1.rst
full-1 synth,1bb2046 (flow 52d2e04),synthesis,4,"33,140",,,,,,,,full-1.rst
full-1 place,1bb2046 (flow 52d2e04),detailed placement with scan chains,4,,-1.1,,met,,not routed,not routed,"17,583",full-1.rst
full-1 cts,1bb2046 (flow 52d2e04),clock tree and repair,4,,-19.6,,met,+3.6,,,"17,907",full-1.rst
full-1 grt,1bb2046 (flow 52d2e04),global route,4,,-16.7,-16.7,met,-2.2,0,,"18,575",full-1.rst
full-1 final,1bb2046 (flow 52d2e04),detailed route and GDS,4,"48,994",-12.1,-12.1,met,,0,0,"18,575",full-1.rst
base-1,1bb2046 (flow 52d2e04),whole sign-off,4,"48,994",-12.1,-15.5,met,-13.8 (FF),0,"0 (drc, routing pass)","18,575",full-1.rst
base-4,1bb2046 (flow 52d2e04),whole sign-off of record,4,"48,994",-12.1,-15.5,met,-13.8 (FF),0,"0 (drc, routing pass)","18,575",full-1.rst
full-2 synth,d24a0ca,synthesis,4,"31,941",,,,,,,,power-2.rst
full-2 place,d24a0ca,detailed placement with scan chains,4,,-4.0,-6.0,met,,not routed,not routed,"17,521",power-2.rst
full-2 cts,d24a0ca,clock tree and repair,4,,+1.1,0,met,+1.3,,,"17,866",power-2.rst
full-2 grt,d24a0ca (slew and load margin 20%),global route,4,,+0.4,0,met,+10.0,0,,"18,551",power-2.rst
rvt-1 cts,d24a0ca with RVT as base,clock tree and repair,4,,-61.7,,,+3.7,,,,power-2.rst
final2 cts,8a0c67f hooks on the full-2 placement,clock tree and repair,4,,+1.1,,,+9.7,,,,cts-2.rst
s1,1bb2046 (flow 52d2e04),whole sign-off with signoff 1.6d,4,"48,994",-12.1,-15.5,met,-13.8 (FF),0,"0 (drc, routing pass)","18,575",full-1.rst
full-2 final,d24a0ca,detailed route and GDS,4,"42,306 logic, 11 macros",+22.6,0,met,,0,0,"18,551",full-2.rst
full2,d24a0ca,whole sign-off,4,"42,306 logic, 11 macros",+22.6,0,met,-21.3 (FF),0,"0 (drc, routing pass)","18,551",full-2.rst
eco-2,d24a0ca (flow 4376b23),ECO repair before its route,4,319 cells added,+3.1 (unwired),0,met,+10.0 (FF unwired),,not routed,,eco-2.rst
eco-2b,d24a0ca,ECO repair with TT clock slew and 10 ps setup in hand,4,355 cells added,+11.8 (unwired),0,met,+10.0 (unwired),,not routed,,eco-2.rst
full-3 cts,d24a0ca (flow 7a64f11),clock tree and repair,4,"6,206 hold buffers",-0.09,,,+9.6 (FF),,,"17,863",full-3.rst
full-3 grt,d24a0ca (flow 7a64f11),global route and repair,4,"375 hold buffers, 448 buffers",-11.6,,,,0,,"18,369",full-3.rst
full-3 pre-eco,d24a0ca (flow cec47ed),sign-off parasitics and slack before the ECO,4,,+2.4,0,met,-6.5 (FF),0,0 (detailed route),,full-3.rst
full-3 eco,d24a0ca (flow cec47ed),ECO repair before its route,4,"276 cells added, 11 resized, 49 Vt swaps",-16.9 (ECO view),,,+10.0 (unwired),,,,full-3.rst
eco-3,d24a0ca (flow a064508),ECO repair before its route on the full-3 routed database,4,"275 cells added, 1 resized, 2 Vt swaps",+10.8 (unwired),0,met,+10.0 (unwired),,not routed,,full-3.rst
full-3 eco route,d24a0ca (flow cec47ed),ECO detailed route,4,,,,,,,"stopped in pass 2 (DRT-1231), 1,025 after pass 1",,full-3.rst
eco-4,d24a0ca (flow e770cbb),ECO repair and detailed route with the neighbours' nets taken out,4,"275 cells added, 1 resized, 2 Vt swaps",+10.8 (unwired),0,met,+10.0 (unwired),,"8,618 after pass 0, 1,319 after pass 1, stopped in pass 2 (DRT-1231)",,eco-4.rst
full-3 base-full,d24a0ca (flow e770cbb),whole sign-off of the routed main run,4,"39,664 logic cells",+2.4,0,met,-6.5 (FF),0,0 (drc passes),"5,899 (cells)",full-3.rst
rtl-base,d24a0ca (flow e770cbb),sign-off rtl check alone on the routed main run,4,,,,,,,,,full-3.rst
full-3 eco route 3,d24a0ca (flow e3fe595),ECO detailed route with every signal net drawn again,4,"275 cells added, 1 resized, 2 Vt swaps",+6.65 (flow extraction),0,met,,,"0 after 7 passes (7,166 s)",,full-3.rst
full-3 eco sign-off,d24a0ca (flow e3fe595),whole sign-off of the ECO database,4,"39,939 logic cells",+6.6,0,met,-7.9 (FF),0,0 (drc passes),"5,920 (cells)",full-3.rst
full-4,d24a0ca (flow ac7c09e),detailed route of the clean rebuild,4,,-11.55 (global route),,,,0,"0 after 7 passes (7,044 s)",,full-4.rst
full-4 pre-eco,d24a0ca (flow ac7c09e),sign-off's timing of the routed main run,4,,+2.4,0,met,-6.5 (FF),,,,full-4.rst
dont-use-1,d24a0ca (flow ac7c09e with four AND-OR masters kept out),detailed-route pass 0,4,"31,290 synthesized",-38.95 (global route),,,,,"11,243 after pass 0",,dont-use-1.rst
full-4 eco1,d24a0ca (flow ac7c09e),first ECO round: repair and detailed route with every signal net drawn again,4,"275 cells added, 1 resized, 2 Vt swaps",+10.8 (unwired),0,met,+10.0 (unwired),,"0 after 7 passes (7,454 s)",,full-4.rst
full-4 mid-eco,d24a0ca (flow ac7c09e),sign-off's timing of the first ECO round's database,4,,+6.6,0,met,-7.9 (FF),,,,full-4.rst
full-4 eco,d24a0ca (flow ac7c09e),second ECO round: repair and detailed route of the changed nets against the kept wires,4,"29 cells added, 1 Vt swap",+13.7 (estimated),0,met,+10.0 (estimated),,"1,150 after pass 0; stopped in pass 1",,full-4.rst
eco-5,d24a0ca (flow f2a1919),second ECO round: changed nets routed against the kept wires with the non-default rules taken off,4,"29 cells added, 1 Vt swap",+13.7 (estimated),0,met,+10.0 (estimated),,"0 after 4 passes (1,577 s)",,eco-5.rst
eco5-full,d24a0ca (flow f2a1919),whole sign-off of the second ECO round's database: SIGNOFF PASS,4,"39,968 logic cells",+13.7,0,met,+9.9 (FF),0,0 (drc passes),"5,923 (cells)",eco-5.rst
eco-6 eco1,d24a0ca (flow 8752181),first ECO round: changed nets routed against the kept wires with the non-default rules taken off,4,"275 cells added, 1 resized, 2 Vt swaps",,,,,,"0 after 6 passes (1,750 s)",,eco-6.rst
eco-6 mid-eco,d24a0ca (flow 8752181),sign-off's timing of the first ECO round's database,4,,+11.2,0,met,-6.8 (FF),,,,eco-6.rst
eco-6 eco,d24a0ca (flow 8752181),second ECO round on eco-6's first round,4,9 cells added,+11.2 (estimated),0,met,+10.0 (estimated),,"0 after 4 passes (1,589 s)",,eco-6.rst
eco-6 sign-off,d24a0ca (flow 8752181),whole sign-off in make signoff: record failed on hold (+10.0 against -7.9 recorded),4,"39,948 logic cells",+11.2,0,met,+10.0 (FF),0,0 (drc passes),"5,921 (cells)",eco-6.rst
eco6-full,d24a0ca (flow 8752181),whole sign-off of the eco-6 database with the renewed slack record: SIGNOFF PASS,4,"39,948 logic cells",+11.2,0,met,+10.0 (FF),0,0 (drc passes),"5,921 (cells)",eco-6.rst
release-1,d24a0ca (flow 8752181),signoff run --release on the eco-6 database: SIGNOFF PASS; release 1.0 not made (no clean rebuild in one run),4,"39,948 logic cells",+11.2,0,met,+10.0 (FF),0,0 (drc passes),"5,921 (cells)",handoff-1.rst
eco-probe-1,d24a0ca (flow 8752181),"probes of eco-6: a net split by the first round keeps its old extracted wire on the driver (u_rate_buffer/fill_level[4]/SI read +22.7 ps in the session, -6.8 ps routed); 144 wire pairs at layer spacing beside clock-rule nets (18 before the ECO)",4,,,,,-6.8 (FF; session +22.7),,,,eco-probe-1.rst
full-5,d24a0ca (flow 61ad190),make signoff from an empty build/: detailed route of the main run,4,,,,,,0,"0 after 7 passes (6,995 s)",,full-5.rst
full-5 pre-eco,d24a0ca (flow 61ad190),sign-off's timing of the routed main run,4,,+2.4,0,met,-6.5 (FF),,,,full-5.rst
full-5 eco1,d24a0ca (flow 61ad190),first ECO round,4,"275 cells added, 1 resized, 2 Vt swaps",,,,,,"0 after 6 passes (1,625 s)",,full-5.rst
full-5 mid-eco,d24a0ca (flow 61ad190),sign-off's timing of the first ECO round's database,4,,+11.2,0,met,-6.8 (FF),,,,full-5.rst
full-5 eco,d24a0ca (flow 61ad190),second ECO round,4,9 cells added,+11.2 (estimated),0,met,+10.0 (estimated),,"0 after 4 passes (1,524 s)",,full-5.rst
full-5 sign-off,d24a0ca (flow 61ad190),"whole sign-off in make signoff: SIGNOFF PASS, 29 checks (lock not applicable in the clone)",4,"39,948 logic cells",+11.2,0,met,+10.0 (FF),0,0 (drc passes),"5,921 (cells)",full-5.rst
release-2,d24a0ca (flow 61ad190),"signoff run --release on full-5's build, in a checkout beside the locked limits: SIGNOFF PASS, 30 checks; release 1.0",4,"39,948 logic cells",+11.2,0,met,+10.0 (FF),0,0 (drc passes),"5,921 (cells)",full-5.rst
power-budget-1,d5e343b (flow 61ad190),"clock tree, power report and unit-by-role probe: 9.54 / 6.17 (64.6%) / 2.70 (28.3%) mW at SS",4,,,,,,,,,power-budget-1.rst
route-map-1,d5e343b (flow 61ad190),"detailed route of the global-routed database stopped after two passes (12,425 / 1,528), violations mapped",4,,,,,,,"1,528 after pass 1",,route-map-1.rst
tree-1,d5e343b (flow 61ad190),clock tree with BUFx4/6f/8/12 in place of BUFx12 alone (not committed): 8.89 / 5.63 (63.3%) / 2.41 (27.1%) mW at SS,4,,+0.5 (tree stage; -0.1 with BUFx12 alone),,,+9.8,,,,tree-1.rst
gating-1,a1f770e,"clock tree, power report and probe: 8.66 / 5.32 (61.5%) / 2.36 (27.3%) mW at SS",4,,+0.6 (tree stage),,,+7.8,,,,gating-1.rst
tree-2,a1f770e with BUFx2 delay chains,"clock tree variant on the placement of gating-1, power report: 8.19 / 4.85 (59.2%) / 2.03 (24.7%) mW at SS",4,,+0.9 (tree stage),,,+6.6,,,,tree-2.rst
gating-2a,0eaa192 (flow 2d0cf22),"clock tree: failed, re-framer branch 65 to 100 ps late, clk_core skew 162 ps; power not read",4,,,,,-67,,,,gating-2a.rst
packer-study-1,0eaa192,"study of the packer at 1080p60 (no RTL): about 0.9 mW estimated, not made in release 1.1",4,,,,,,,,,packer-study-1.rst
gating-2,c2d00e2,"clock tree of the release build, power report: 8.38 / 4.99 (59.5%) / 1.77 (21.2%) mW at SS",4,,-0.4 (tree stage),,,+9.6,,,,gating-2.rst
leak-1,c2d00e2 with PCON_RECOVER_POWER=100,"clock tree with leakage recovery, power report: 7.99 / 4.74 (59.2%) / 1.56 (19.5%) mW at SS",4,,-0.6 (tree stage),,,+10.5,,,,leak-1.rst
full-6,c2d00e2,"make signoff from an empty build/: FAILED, setup -23.9 ps at gen_bank[7] address after both ECO rounds; routed 8.48 / 5.05 (59.5%) / 1.82 (21.4%) mW",4,"40,101",-23.9,,,+9.5,0,0,"5,918",full-6.rst
eco-7,c2d00e2 (ECO of 6350d92),"both ECO rounds on full-6 main run, no pin swaps; whole sign-off PASS (eco-record3, figures recorded)",4,"40,102",+10.8,,,+9.5,0,0,"5,918",eco-7.rst
full-7,9e042c4 (started at fb2f509),"one make signoff from an empty build/, checkout moved twice: SIGNOFF PASS (29), release run PASS (30); 8.49 / 5.05 (59.5%) / 1.82 (21.4%) mW",4,"40,102",+10.8,,,+9.5,0,0,"5,918",full-7.rst
probes-2,a36b491 (extra bench at a6a9fd9),"mutants and coverage with five probe cases in an extra bench: 29 of 30 and 18 of 20 caught (locked bench alone 28 and 16), coverage 99.7% / 99.6%",,,,,,,,,,bench.rst
full-8,0a96fb2,"one make signoff from an empty build/, checkout still: SIGNOFF PASS (29), release run PASS (30, release-4); final DEF equals full-7's; 8.49 / 5.05 (59.5%) / 1.82 (21.4%) mW",4,"40,102",+10.8,,,+9.5,0,0,"5,918",full-8.rst
route-density-1,0a96fb2 (PLACE_DENSITY 0.50),"through two detailed-route passes: first pass 12,412 violations (full-8 12,512), second 1,160 (1,520), same pass times; tree stage setup -17.9 ps; not adopted",4,,-17.9,,,+9.9,0,"1,160 after two passes",,route-density-1.rst
route-layers-1,0a96fb2 (M2 adjustment 0.65),"global route and two detailed-route passes from full-8's tree: first pass 12,175 violations (12,512), second 1,357 (1,520), 7% faster; global-route setup -37.1 ps and 845 hold buffers (45); not adopted",4,,-37.1,,,,0,"1,357 after two passes",,route-layers-1.rst
power-breakdown-2,"0a96fb2 (full-8 signed database, report of b12637d)","power report with units and tree sections by role: 8.49 / 5.05 (59.5%) / 1.82 (21.4%) mW at SS. Release 1.2 changes (a) to (d) estimated at 6.96 / 3.18 (45.7%) / 1.34 (19.2%), budget solved at 6.71 / 2.61 (38.9%) / 0.91 (13.6%) mW",4,,,,,,,,,power-breakdown-2.rst
ready-hold-1,68af4d9,"two line groups in the scheduler and a bound on tx_ready holds: bench 16 of 16, seven probes in the extra bench, mutants 29 of 30 and 18 of 20, coverage 99.7% / 99.5%; ready_hold_bound fails on release 1.1's RTL; lockstep with release 1.0 no mismatch",4,"32,559",,,,,,,"16,645",ready-hold-1.rst
packer-design-1,4f791da (specification only),"design note and sketch of the rule, no RTL: 22% of super blocks carry data at 1080p60, 100% at 4K120; packer and its tree section about 0.77 to 0.85 mW at 1080p60 in place of 1.97 (full-8 basis), estimated",4,,,,,,,,,packer-design-1.rst
gates-design-1,65b4cdd (databases of full-8),"design note for group gates of the video and audio sections (no RTL): 1,341 registers grouped on the tree-stage database; estimated 1080p60 4.42 to 4.48 mW (52.5 to 54.3%), idle 21.7 to 22.1%",4,,,,,,,,,gates-design-1.rst
read-bound-1,a36b491 (model at cad628e),"bench and coverage with six probe cases in the extra bench, two new (fifo_fill_over, fifo_fill_stop): 16 of 16 bench items, all six probes pass, coverage 99.7% / 99.6%; both new probes failed with the previous model's expected results (3 and 2 errors); locked cases unchanged",,,,,,,,,,read-bound-1.rst
packer-1,31b5d76,"data and gap super blocks in the packer, clock tree at 4 threads: bench 16 of 16, eight new probes pass and one listed miss, lockstep 12 of 12 by packets with its self-test, mutants 27 of 30 and 18 of 20, coverage 99.8% / 99.3%; power 8.36 / 3.73 (44.6%) / 1.87 (22.4%) mW at SS against 8.26 / 4.87 (58.9%) / 1.79 (21.7%) for the main RTL",4,"40,372",+0.4 (tree stage),,,+9.8,,,"16,734",packer-1.rst
ndr-2,0a96fb2 (full-8's tree without the double-spacing rule),"global route and the first detailed-route pass without the clock rule: 11,451 first-pass violations (full-8 12,512, 4 threads against 12), former rule nets +41.5% of capacitance; tree built with -apply_ndr none",4,,-1.6,,,,0,"11,451 after one pass",,ndr-2.rst
tree-base-1,772192f,"tree stage of the main branch before the packer's super blocks, 4 threads: 5,943 hold buffers, clk_core skew 110.4 ps; power 8.26 / 4.87 (58.9%) / 1.79 (21.7%) mW",4,,-0.53 (tree stage),,,+8.56,,,,tree-base-1.rst
leak-2,8616007 (PCON_RECOVER_POWER 100),"one make signoff from an empty build/ with leakage recovery: ECO first round 108 cells, second 10; 28 checks pass, record fails on the power figure (12.575 mW against 12.977); recovery adopted",4,,+10.4,,,+7.2,0,0,,leak-2.rst
msa-1,7d05c92 (probe at a28f0fc),"probe gap_msa_change at FILL_TARGET 32 and in the extra bench: at 16 the new MSA's longer lines made its first line arrive after its reads fell due, an underflow that the interface allows, on this RTL and release 1.1's (BENCH FAIL, 2 errors); now bench 16 of 16, all 18 probes pass, no listed miss, mutants 27 of 30 and 18 of 20, coverage 99.8% / 99.3%, lockstep 12 of 12, xcheck pass, locked cases unchanged",,,,,,,,,,msa-1.rst
full-9,562a9ae,"make signoff at 8 threads, stopped in the main detailed route: three clk_core port registers 71 to 76 ps after the mean behind a slew buffer (limit 44.5 ps); with the port-register step on its placement the worst is +24.7 ps; global route -1.17 ps setup, no overflow",4,"40,374",-1.17 (global route),-2.3,0.0,+9.98 (tree stage),0,not routed,,full-9.rst
gates-1,83d17a5 (RTL of 76a43e5),"clock tree failed twice (744f187 and 83d17a5): hold repair stopped at the buffer limit (7931 and 7991 hold buffers) after the balancing left the u_gate_buffer branch +401 and +286 ps late (clk_core skew 581 and 572 ps); bench 16 of 16, lockstep 12 of 12 with the four group counts at zero, probes 13 of 13 and one listed miss, mutants 29 of 30 and 18 of 20, coverage 99.7% / 99.5%; power not measured",4,,-219.2,,,,,,,gates-1.rst
gates-2,3748692 (lockstep of d6b621c),"group gates with the bank leaf gates on the ungated clk_core, merged with the packer's super blocks, clock tree at 4 threads: tree stage complete with setup -10.2 ps as in main's release build (clk_core skew 112.3 ps, 5,194 hold buffers), bench 16 of 16, lockstep 12 of 12 with every group count at zero, probes 21 of 21 and two listed misses, mutants 27 of 30 and 18 of 20, coverage 99.8% / 99.3%; power 8.19 / 3.47 (42.4%) / 2.22 (27.1%) mW at SS against 7.97 / 3.48 (43.7%) / 1.65 (20.8%) for main's release build at the tree stage, the ungated clk_core tree +0.55 mW from leaves tapped earlier",4,"39,860",-10.2 (tree stage),,,+10.0,,,"16,739",gates-2.rst
tree-3,65b4cdd (full-8's placement),"release 1.1's tree stage rebuilt at 4 threads and read level by level: clk_core 620.8 / 673.5 / 807.6 ps, 5,435 hold buffers, 90% of them on scan stages between branches; power 8.38 / 4.99 / 1.77 mW",4,,-0.42 (tree stage),,,+9.63,,,,tree-3.rst
tree-4,8616007 hooks on full-8's placement,"clock tree with the coarse gates held at the pin and one tree per net: clk_core mean 435.9 ps, skew 145.3 ps, 5,885 hold buffers, cloned gate left unclocked; power not read",4,,-0.89 (tree stage),,,+3.26,,,,tree-4.rst
tree-5,8616007 hooks on full-8's placement,"clock tree with an entry buffer and one padding chain per section: clk_core mean 427.2 ps, 5,024 hold buffers; power not read",4,,-2.27 (tree stage),,,+7.80,,,,tree-5.rst
tree-6,8616007 hooks on full-8's placement,"tree-5 with the scan chains reordered by clock leaf: 2,849 hold buffers; power report stopped at the cloned gate's unclocked register",4,,-2.46 (tree stage),,,+9.03,,,,tree-6.rst
tree-7,8616007 hooks on full-8's placement,"failed: BUFx6f tree, clk_core skew 207.2 ps, 25 clock pins over 60 ps, 3,658 hold buffers",4,,-2.00 (tree stage),,,,,,,tree-7.rst
tree-8,8616007 hooks on full-8's placement,"failed: SRAM taps 10 ps late with two final tap passes, macros 391.0 to 504.4 ps, 3,690 hold buffers",4,,-1.53 (tree stage),,,+8.56,,,,tree-8.rst
tree-9,8616007 hooks on full-8's placement,"failed: cloned gate merged back into its original, clk_core spread 393 ps, eight port registers beyond 44.5 ps, 3,864 hold buffers",4,,-29.2 (tree stage),,,,,,,tree-9.rst
tree-10,71d0111,"clock tree held at the pin on the packer's super blocks, from an empty build/: clk_core 376.8 / 416.9 / 499.9 ps, 2,751 hold buffers, 3 port registers beyond 44.5 ps, scan shift passes; power 7.80 / 3.39 (43.5%) / 1.55 (19.8%) mW against 7.97 / 3.48 (43.7%) / 1.65 (20.8%) for the main branch's release build at 8 threads",4,,-0.52 (tree stage),,,+11.69 (+1.43 timed afresh),,,,tree-10.rst
tree-11,dbbb4b6,"tree-10 with the constraints read again before the tree's repair: same tree, 2,738 hold buffers, hold timed afresh +6.20 ps (tree-10 +1.43), scan shift passes; power 7.79 / 3.39 (43.5%) / 1.55 (19.8%) mW",4,,-1.22 (tree stage),,,+11.20 (+6.20 timed afresh),,,,tree-11.rst
route-clock-1,8e5eee9 with a3a9204's route_layers.tcl,"full-10's tree routed with the clock nets on M5 to M7: port skew passes at every corner (full-10: 92.7 ps at SS), clk_core routed skew 121.1 ps (192.4), 10 clock pins over 60 ps at TT for the ECO; setup -14.1 ps and hold +5.4 ps before the ECO",4,,-14.1 (sign-off extraction before the ECO),,,+5.4,0,0,,route-clock-1.rst
full-10,8e5eee9,"one make signoff from an empty build/, stopped in the ECO's first detailed route (DRT-1231); main route 8 min 31 s to zero violations; port skew 92.7 ps at SS on the main run (re-framer section clock detoured round the audio SRAMs); setup -24.3 ps and hold -22.9 ps before the ECO",4,,-24.3 (sign-off extraction before the ECO),,,-22.9,0,0,,full-10.rst
eco-route-1,8e5eee9 (full-10's first ECO round; kept_wire_cuts.tcl of 4c504bf),"first ECO round's detailed route of full-10's placed database at 4 threads: as committed it stops in pass 2 on DRT-1231 as in the build (a kept wire cut on a gcell line inside its own SE pin); with the kept wires cut inside their own pins taken out (26 nets) it reaches 0 violations in 5 passes (1,379 / 79 / 29 / 3 / 0, 874 s); timing with the flow's extraction, before the second round",4,,-12.8,-42.7,met,-19.7,,0 after 5 passes (874 s),,eco-route-1.rst
eco-8,"0a96fb2 (full-8's databases, changes of 22fc65b and d27f810)","cloned names without a '/' (SPEF reads back with no STA-1648/1650 warning, 20 and 4 before) and placement estimates under the ECO's extraction (setup +11.7 ps after the first repair pass, 344 cells in place of 379)",4,,,,,,,,,eco-8.rst
full-11,9f1f455 (record cb82b58),"make signoff on full-10's stages to the tree and route-clock-1's route, kept by content stamps: ECO rounds 94 and 11 cells, routes 419 s and 385 s to zero violations; whole sign-off passed all but record, release run SIGNOFF PASS with 30 checks; 8.17 / 3.61 (44.2%) / 1.76 (21.5%) mW",4,"41,442",+10.3,,,+7.3,0,0,"6,136",full-11.rst
full-12,"709b58f to the tree, d9b7b31 from global route","make signoff on the mended RTL: tree from an empty build/ (SRAM leaf gates back on their best tap), global route with M5 and M6 at 0.10 (no overflow), detailed route 0 violations in 7 passes, ECO rounds 202 and 15 cells; whole sign-off failed clocks (port skew 104.2 ps at SS, audio section late after route) and record; 8.80 / 4.10 (46.6%) / 1.80 (20.4%) mW",4,"43,636",+9.3,,,+9.5,0,0,"6,408",full-12.rst
full-13,"709b58f to the tree (full-12), e4a9646 from global route","make signoff from global route with the clock nets routed first (audio clock nets no longer detoured): detailed route 0 violations in 5 passes, ECO rounds 127 cells and none; whole sign-off passed all but record (port skew 24.6 ps at SS); 8.77 / 4.07 (46.4%) / 1.79 (20.4%) mW",4,"43,146",+5.3,,,+7.0,0,0,"6,370",full-13.rst
full-14,"1aa88e0 to placement, 072a6ef from the tree","make signoff from an empty build/ in two calls (the tree script stopped on a bus port register): tree-stage power 8.50 / 3.92 (46.1%) / 1.97 (23.2%) mW, global route no overflow, detailed route 0 violations in 6 passes; ECO and whole sign-off not finished",4,,,,,,0,0,,full-14.rst
full-15,"1aa88e0 to placement (full-14), 8ebc5be from the tree","make eco and make signoff from the tree with feeds kept off the delay chains (1 feed for 38): tree-stage power 8.17 / 3.59 (43.9%) / 1.66 (20.4%) mW; detailed route 0 violations in 7 passes, ECO rounds 64 cells and none; whole sign-off passed all but record, which passed once renewed; 8.32 / 3.67 (44.1%) / 1.73 (20.7%) mW, utilization 54.2%",4,"45,178",+3.5,,,+10.0,0,0,"6,777",full-15.rst
full-16,f5d432d,"make signoff from an empty build/ (12 threads), MSA values carried by the rate buffer and the scan chains reordered by clock leaf: clk_core skew 41.2 ps at the tree stage, 1,891 hold buffers; detailed route 0 violations in 7 passes, ECO rounds 73 cells and none; whole sign-off passed all but record and faults, which passed once renewed; 8.55 / 3.84 (44.9%) / 1.87 (21.9%) mW, utilization 53.1%",4,"40,938",+9.3,,,+9.9,0,0,"6,356",full-16.rst
