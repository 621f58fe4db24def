run,date,commit_or_state,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,notes
01_port_regions,2026-12-22,b4c110b + working tree,place,50.8,0,,,,36965,no regions; mig_valid flop 215 um from its pin; tracker channel 0 empty
01_port_regions,2026-12-22,b4c110b + working tree,place,-159.2,-557.8,,,,37229,regions kept through legalization; buffers pushed 78 um
01_port_regions,2026-12-22,b4c110b + working tree,place,60.5,0,,,,37229,regions for global placement only; SS+FF loaded
02_clock_tree,2026-12-22,b4c110b + working tree,cts,14.1,0,10.0,,,37458,skew 24.9 ps; latency 330-354 ps; port flops within 27 ps of mean
03_route,2026-12-22,b4c110b + working tree,route,,,,88,1431,,east histogram stack R0; DRT stopped after 5 rounds
03_route,2026-12-22,b4c110b + working tree,route,,,,19,1413,,histogram channel 16 um; M6 adjustment 0.10
03_route,2026-12-22,b4c110b + working tree,route,-11.2,-11.2,10.1,9,0,37664,east histogram stack mirrored; timing on global routes
04_shadow_ways,2026-12-22,b4c110b + working tree,synth,,,,,,32109,SHD_WAYS 12: 47501 cells
04_shadow_ways,2026-12-22,b4c110b + working tree,synth,,,,,,35041,SHD_WAYS 16: 48435 cells; kept
03_route,2026-12-22,b4c110b + working tree (RTL of 23:08; 43442 synth cells),route,57.0,0,2.3,42,0,37102,final run; extracted; SS+FF in one session
03_route,2026-12-22,b4c110b + working tree (RTL of 23:08),handoff SS,50.7,0,15.0,,,37102,extracted; one corner per session
03_route,2026-12-22,b4c110b + working tree (RTL of 23:08),handoff FF,226.8,0,2.3,,,37102,extracted; one corner per session
05_equivalence,2026-12-22,b4c110b + working tree,ci-flow,,,,,,,run 3 unset registers chosen after reset: INCONCLUSIVE at 467 s; 4738 registers unknown
06_signoff_first,2026-12-22,e9ba9d1 + working tree (rebuild of 23:19),signoff,51.9,0,-161.0,42,0,37166,SIGNOFF FAIL: gatesim (bench build) structure crossings ir 3.002% slack (hold func FF -10.4; shift -161) clocks (slew 188.7 ps TT) record
07_sram_clocks,2026-12-22,e9ba9d1 + working tree,route,33.7,0,3.7,18,0,37046,buffer per SRAM clock pin; scan_en from mean arrival; spread SS 136.8 to 34.3 ps; 2803 hold buffers at CTS (4056)
08_bank_logic,2026-12-22,e9ba9d1 + working tree,cts (GR only),,,,10,,,tracker channel 18 um
08_bank_logic,2026-12-22,e9ba9d1 + working tree,cts (GR only),,,,16,,,tracker channel 22 um; CTS setup -0.0
08_bank_logic,2026-12-22,e9ba9d1 + working tree,cts (GR only),,,,38,,,tracker channel 18 um; no mouth blockages
08_bank_logic,2026-12-22,e9ba9d1 + working tree,cts (GR only),,,,9,,,tracker channel 18 um; M5 M7 adjustment 0.10
08_bank_logic,2026-12-22,e9ba9d1 + working tree,route,56.4,0,9.0,0,0,36778,bank logic joins its region; channel 14 um; GR demand 838823 (1365664); spread SS 25.0 ps
10_eco_signoff,2026-12-22,e9ba9d1 + working tree,eco func,56.4,0,8.8,0,0,36778,mission round: nothing to repair
10_eco_signoff,2026-12-22,e9ba9d1 + working tree,eco shift,979.4,0,10.1,0,0,36833,shift round: 611 hold buffers on 49 u_regs.core_* endpoints (-137.5 ps); 850 nets rerouted
10_eco_signoff,2026-12-22,e9ba9d1 + working tree,signoff --only,61.3,0,10.1,0,0,36833,structure crossings electrical slack power ir (2.997%) clocks (skew 23.9 ps; slew 27.2 ps TT) all PASS
11_short_macro_grid,2026-12-22,e9ba9d1 + working tree,route,66.1,0,3.9,0,0,36802,M5 straps at 1.35 um over the 64x28 SRAMs
11_short_macro_grid,2026-12-22,e9ba9d1 + working tree,eco,66.1,0,9.9,0,0,36879,mission round 245 hold buffers (3.9 ps); shift round 633 hold buffers (-182.2 ps)
11_short_macro_grid,2026-12-22,e9ba9d1 + working tree,signoff --only power ir,,,,,,,IR VDD 2.614% (2.997%); 16.47 mV at u_res.u_budget_ram
12_signoff_final,2026-12-22,e9ba9d1 + working tree,signoff,20.7,0,9.4,0,0,36879,SIGNOFF FAIL only on the stale gatesim pending row (removed); record open; IR 2.614%; skew 29.2 ps
12_signoff_final,2026-12-22,e9ba9d1 + working tree,signoff --only gatesim record,,,,,,,gatesim PASS 16 of 16 after the stale row was removed; record open
13_signoff_pass,2026-12-23,a47fe2a,signoff,20.7,0,9.4,0,0,36778,SIGNOFF PASS; figures recorded in runs/signoff.csv
14_signoff_head,2026-12-23,a3f329c,signoff,20.7,0,9.4,0,0,36778,SIGNOFF PASS; record compared, 29 checks
16_closure_at_cause,2026-12-23,a47fe2a layout,bus-plan,,,,,,,FAIL: lane heads 352 um histogram clear 244 um excess 220 um; over plan + 20%
16_closure_at_cause,2026-12-23,old layout + shift SDC exception,eco shift,1050.6,0,9.9,,,,shift round: one miss (scan_out[3] -61.7 ps) instead of 49 core_* pins; 36 buffers
16_closure_at_cause,2026-12-23,trial 1 (west + whole east strip),route,69.3,0,7.8,30,0,,histogram clear 193 um; register access 377 um
16_closure_at_cause,2026-12-23,trial 2 (west + south band + east split),route,6.7,0,0.7,16917,0,,repair global route overflowed; bus slack -1.9 ps
16_closure_at_cause,2026-12-23,trial 3 (west + south band + east strip),route,-11.5,,7.6,22847,0,,repair global route overflowed
16_closure_at_cause,2026-12-23,trial 4 (west + south band + selector),route,35.5,0,1.2,6239,0,,repair global route overflowed
16_closure_at_cause,2026-12-23,trial 5 (west + selector north),route,59.1,0,8.9,8,0,,excess 162 um; register access 397 um; u_res to top unplanned
16_closure_at_cause,2026-12-23,trial 6 (trial 5 + demotion south),route,54.8,0,1.8,733,0,,budget and count 204 um
16_closure_at_cause,2026-12-23,trial 7 (west + east strip without resident),route,60.3,0,9.4,133,0,,histogram clear 175 um; budget and count 228 um
16_closure_at_cause,2026-12-23,trial 8 (trial 5 + demotion and resident south),route,43.0,0,8.3,526,0,,kept; register access 375 um against the re-derived 370 um
16_closure_at_cause,2026-12-23,b6ec5aa,eco,38.5,0,11.4,0,0,36627,mission round 1461 hold buffers (8.9 ps at FF before); shift round nothing to repair
16_closure_at_cause,2026-12-23,b6ec5aa,signoff --only logic timing layout decks,53.6,0,11.4,0,0,36627,FAIL crossings only: scan_out entry matched nothing (removed); IR 2.622%
16_closure_at_cause,2026-12-23,91c26e8,signoff --only power ir,,,,,,,IR VDD 2.46% VSS 2.49% with M5 at 0.675 um over the 64x28 SRAMs
15_reset_sweeps,2026-12-23,a28c762,signoff --only bench coverage,,,,,,,FAIL resets: access in the last sweep cycle taken and credited
15_reset_sweeps,2026-12-23,26489ef,signoff --only bench coverage,,,,,,,bench 14 of 14 and coverage pass after the lane fix
17_release,2026-12-23,26489ef,eco,47.2,0,13.1,0,0,36634,mission round 1657 hold buffers (8.0 ps before); shift round nothing to repair
17_release,2026-12-23,26489ef,signoff --record,59.3,0,13.0,0,0,36634,SIGNOFF PASS 28 checks; IR 2.50%; written to runs/signoff.csv
18_clean_release,2026-12-23,4c47141 (clean clone),make signoff (--release),59.3,0,13.0,0,0,36634,SIGNOFF PASS 29 checks; record 18 of 18 equal to run 17; own checks pass
18_clean_release,2026-12-23,4c47141 (clean clone),.ci/run,,,,,,,7 steps passed with an empty environment and HOME
19_views_101,2026-12-23,baa16fd (clean clone),handoff,,,,,,,LEF 315 obstructions and no free track; model at most +0.8 ps optimistic; release 1.0 views fail both checks
20_views_101,2026-12-23,fbfd944 (clean clone),handoff,,,,,0,,LEF notches of two pitches; 280 of 280 pins routed from the die edge with 0 violations (566 with run 19 LEF); model as run 19
21_release_101,2026-12-23,2308539 (clean clone),make signoff (--release),59.3,0,13.0,0,0,36634,SIGNOFF PASS 28 checks; record 18 of 18 equal to run 17; lock n/a in the clone and passed alone; own checks pass
21_release_101,2026-12-23,2308539 (clean clone),.ci/run,,,,,,,7 steps passed with an empty environment and HOME
22_eco_limit,2026-12-23,working tree (attempt 1),eco_limit,-447.2,,-4.4,,,,first added logic; ripple compares behind far strobe and pulse
22_eco_limit,2026-12-23,working tree (attempt 2),eco_limit,-137.4,,,,,,logic mapped at 850 ps; count mux behind the late grant
22_eco_limit,2026-12-23,working tree (attempt 3),eco_touched func,-34.8,,7.7,,,,count fed from the build register; setup before repair -115.7; read data gate far from its flop
22_eco_limit,2026-12-23,working tree (attempt 4),eco_touched func,-30.4,,11.0,,,,flops spread over clock leaves, 650 ps map; setup before repair -83.6
22_eco_limit,2026-12-23,working tree (attempt 5),eco_touched func,9.8,,11.5,,,,added gates replace the read data inverters
22_eco_limit,2026-12-23,working tree (attempt 6),eco_limit,,,,,,,stopped before its figures, a fix was found first
22_eco_limit,2026-12-23,working tree (attempt 7),eco_limit,-248.3,,,,,,write data registered in the demotion unit; compare operands across the block
22_eco_limit,2026-12-23,working tree (attempt 8),eco_limit,-568.0,,,,,,write strobe registered there too; added cells spread by four placement passes
22_eco_limit,2026-12-23,working tree (attempt 9),eco_touched func,47.2,,7.0,,,,places settled; hold of old paths under loaded leaves
22_eco_limit,2026-12-23,working tree (attempt 10),eco_touched func,47.2,,13.1,,,,flops on leaf buffers of their own; equivalence failed on 18 registers (16-bit cast)
22_eco_limit,2026-12-23,working tree (attempt 11),eco_touched func,-17.5,,11.2,,,,epoch pulse rebuilt from the excess bus; setup before repair -163.8
22_eco_limit,2026-12-23,working tree (attempt 12),eco_limit,,,,,,,stopped before its figures, a fix was found first
22_eco_limit,2026-12-23,working tree (attempt 13),eco_touched func,20.5,,4.7,,,,cast fixed, gates on moved pins anchored; grant tap slowed by the new loads
22_eco_limit,2026-12-23,af50c06 (attempt 14),signoff --only,43.0,0,12.2,,,,equiv rtl bench slack pass; frozen failed (10 cells shifted); bus plan excess 211 um
22_eco_limit,2026-12-23,working tree (attempt 15),eco_touched func,31.3,,13.1,,,,epoch pulse register beside the excess register; setup before repair -51.2
22_eco_limit,2026-12-23,working tree (attempt 16),eco_touched func,31.1,,13.1,,,,held cells locked through the repair; setup before repair -51.2
22_eco_limit,2026-12-23,a7ba183 (attempt 17),eco_touched shift,36.9,,13.1,,,,kept; bus plan passes (excess 79 um)
23_release_11,2026-12-23,a7ba183 (clean clone with the lock),make signoff (--release; tpe),59.3,0,13.0,0,0,36634,release 1.0.1: SIGNOFF PASS 29 checks; lock inside the clone; record 18 of 18 equal; own checks pass on both releases
23_release_11,2026-12-23,a7ba183 build + 28414aa configuration,signoff tpe_eco --record then --release,30.7,0,12.2,0,0,36698,release 1.1: SIGNOFF FAIL 27 passed; failed mutants (24/30) goals (setup) clocks (slew 153.5 ps); 576 cells added 9 removed 0 moved 821 nets rerouted
23_release_11,2026-12-23,0a61b7f (clean clone),.ci/run,,,,,,,9 steps passed with an empty HOME in about 24 min; release 1.1 mutants open on its pending row
24_release_111,2026-12-23,working tree (attempt 1),eco_clock on run 23 database,,,,,,,check fails: clock slew 147.7 ps at TT; added flops up to +134.8 ps from data partners
24_release_111,2026-12-23,working tree (attempt 2),eco_limit,,,,,,,stopped: epoch pulse flop joined an SRAM clock leaf
24_release_111,2026-12-23,working tree (attempt 3),eco_touched func,-31.5,,13.1,,,,five BUFx4 leaves; setup before repair -167.8 (limit registers 130 um west of the grant); clock within limits
24_release_111,2026-12-23,working tree (attempt 3b),eco_touched func,-35.1,,13.1,,,,same with the repair told to spend more area: no gain
24_release_111,2026-12-23,working tree (attempt 4),eco_touched func,3.7,,13.0,,,,limit registers beside the grant driver; setup before repair -90.6
24_release_111,2026-12-23,working tree (attempt 5),eco_touched func,5.2,,11.4,,,,grant buffer removed; eco_clock failed: 10 flops 30.7 ps from partners
24_release_111,2026-12-23,working tree (attempt 6),eco_touched func,-52.5,,12.6,,,,grant copy and complement; last gate 33 um from its flop
24_release_111,2026-12-23,working tree (attempt 7),eco_touched shift,47.2,,7.6,,,,data gates beside their flops; mission 47.2 on the 1.0.1 path; shift hold repair padded 36 ends (stage failed)
24_release_111,2026-12-23,working tree (attempt 8),eco_touched func,47.2,,,,,,padding removed after repair: 15 buffers refused (RSZ-0097), stage failed
24_release_111,2026-12-23,d2a9a00 (attempt 9),eco_touched func,47.2,,13.1,,,,kept: hold repair without padding, 1 hold buffer; ECO paths +71.2; 344 cells added; clock slew 26.9 ps
24_release_111,2026-12-23,154d1eb (patch),signoff tpe_eco --only bench mutants coverage,,,,,,,bench 16 of 16; coverage 99.89% lines 98.47% branches; mutants 27 of 30 and 20 of 20
24_release_111,2026-12-23,d2a9a00 (layout),signoff tpe_eco --only slack clocks electrical frozen equiv rtl,59.3,0,12.3,,,,clocks failed only on its pending row (slew 28.0 ps); 344 cells added 9 removed 487 nets rerouted
24_release_111,2026-12-23,f72713e (clean clone),.ci/run,,,,,,,9 passed in 604 s with an empty HOME; release 1.1 mutants still open on the old pending row
24_release_111,2026-12-24,5a1ea91 (clean clone with the lock),make signoff-record-1.1,59.3,0,12.3,,0,,record run of tpe_eco: 8 passed (size placement slack bench routing power constrained exceptions); power 150.5 mW; written to runs/signoff.csv
24_release_111,2026-12-24,5a1ea91 (clean clone),.ci/run,,,,,,,9 passed in 702 s with an empty HOME beside the record run; both mutant checks pass (release 1.1.1: 13 of 13)
24_release_111,2026-12-24,5a1ea91 (clean clone with the lock),make signoff (--release; tpe and tpe_eco),59.3,0,12.3,0,0,,release 1.1.1: SIGNOFF PASS 30 checks; release 1.0.1: SIGNOFF PASS 29 checks; records 18 of 18 equal; own checks pass on both; IR 2.51%
25_power_111,2026-12-24,90737cc (power split) on run 24's release 1.1.1 sign-off folder (5a1ea91),power-groups,,,,,,8069.9,standard-cell power 12.284 mW of 150.522 mW; clock network 8.022 (flop clock pins 5.135); 5550 hold buffers; 711 clock buffers; 21 clock gates on 3594 flops; LVT 31.8% of cells
26_hold_causes,2026-12-24,5a1ea91 layouts of run 24,hold-margin,,,,,,,layout tool FF hold at most 4.43 ps more optimistic than sign-off on endpoints under 30 ps (1.0.1 and 1.1.1; func and shift) -> margin 5 ps
26_hold_causes,2026-12-24,0d2e94d (rolled-in RTL; flow of release 1.1.1),eco,22.8,0,13.1,,,,about 5400 hold buffers over tree; routing and ECO rounds; trial only
26_hold_causes,2026-12-24,0d2e94d + no hold repair before the ECO round,route,58.8,0,-38.8,,,,FF misses 361: SRAM input 190; scan link 84; port 87; 570 under 5 ps
26_hold_causes,2026-12-24,0d2e94d + SRAM clocks earlier at the tree + chains by leaf,eco,40.7,0,5.0,,,,FF misses 181 (68 SRAM; 26 scan; 87 port); 356 hold buffers; links between leaves 4311 -> 704
26_hold_causes,2026-12-24,gated RTL draft + same flow,eco,24.3,0,5.1,,,,SRAM move judged before setup repair on all input paths: meta macros not moved; 530 hold buffers; 2 under the setup guard (stage failed)
26_hold_causes,2026-12-24,gated RTL draft + move after setup repair; guard 25,eco,27.0,0,5.1,,,,meta macros still not moved (placement parasitics 50-89 ps pessimistic); 518 hold buffers on tail to meta paths
26_hold_causes,2026-12-24,ac3fcca RTL + SRAM move and chain order off,route,47.1,0,-41.3,,,,before the fix: FF misses 336 (166 SRAM at -41.3; 84 scan at -12.8; 86 port at -26.3); 857 under 5 ps
26_hold_causes,2026-12-24,ac3fcca RTL + e6d0eae flow,eco,39.7,0,5.2,,,,after the fix: FF misses 120 (22 SRAM; 12 scan; 86 port); 191 under 5 ps; 285 hold buffers; 20 SRAMs clocked earlier; links 3848 -> 531
26_hold_causes,2026-12-24,b16a8cf (held outline) + SRAM guard goal less 50 ps + early hold buffers taken out,eco,30.1,0,5.1,,,,642 hold buffers; meta macros moved less
26_hold_causes,2026-12-24,b16a8cf + SRAM move on global routes before the setup repair,eco,23.6,0,5.0,,,,753 hold buffers; 5 under the setup guard (stage failed); meta macros not moved
26_hold_causes,2026-12-24,b16a8cf + SRAM move on global routes after the setup repair,route,23.2,0,-33.8,,,,meta macros 1 level up cost the grant paths; not taken on
26_hold_causes,2026-12-24,afa0090 (guard goal less 75 ps on placement parasitics),eco,40.8,0,4.8,,,,469 hold buffers; FF misses 165 (61 SRAM; 14 scan; 90 port); 208 under 5 ps; 21 SRAMs earlier; links 3570 -> 518
26_hold_causes,2026-12-24,afa0090 flow with SRAM move and chain order off,route,,,-43.9,,,,before the fix on the held outline: FF misses 406 (201 SRAM; 115 scan; 90 port); 803 under 5 ps
27_layout_12,2026-12-24,4cd3b1f (earlier pin places; layout before recovery),signoff --only power slack size placement,53.5,0,2.7,0,,7702.5,standard-cell power 10.143 mW; 469 hold buffers; pins not those of release 1.0.1 (175 moved); superseded
27_layout_12,2026-12-24,68e4bf2 (clean checkout; layout before recovery),signoff --only power slack size placement,43.9,0,4.6,0,,7646.9,standard-cell power 10.033 mW (1.1.1: 12.284); clock network 5.899; flop clock pins 3.616; 248 hold buffers; die 72258 um2; hold at SS +20.4 ps
28_recovery,2026-12-24,h_recover trials on the release 1.0.1 database,recover,47.2,0,13.0,,,8022.2,standard-cell leakage at SS -10.2% with flops held (5217 swapped; 40 downsized); -62.5% with non-port flops on RVT; guard 60 ps from the grant path's 17 ps tool optimism
28_recovery,2026-12-24,68e4bf2 (clean checkout; release layout),recover,30.3,0,5.2,,,7646.0,8808 cells to RVT; 62 downsized; 130 nets rerouted; standard-cell leakage at SS 407.9 -> 337.5 uW (-17.2%); no hold buffer added
26_hold_causes,2026-12-24,68e4bf2 flow with SRAM move and chain order off (release floorplan and pins),route,71.3,0,-26.3,,,,before the fix: FF misses 454 (193 SRAM; 170 scan; 91 port); 1048 under 5 ps
26_hold_causes,2026-12-24,68e4bf2 (clean checkout; release layout),eco,30.0,0,5.2,,,,after the fix: FF misses 112 (3 SRAM; 18 scan; 91 port); 169 under 5 ps; 248 hold buffers; 18 SRAMs earlier; links 3747 -> 510
29_release_12,2026-12-24,68e4bf2 (clean checkout with the lock),make signoff-record,44.4,0,4.6,0,,7646.0,record run: 8 passed; power 148.15 mW; written to runs/signoff.csv
29_release_12,2026-12-24,09a39d1 (same checkout; build inputs of 68e4bf2),make signoff (--release -j 8),44.4,0,4.6,0,0,7646.0,SIGNOFF PASS 29 checks; record 18 of 18; goals 12 of 12; own checks pass; standard-cell power 9.892 mW; 248 hold buffers
29_release_12,2026-12-24,09a39d1 (fresh clone),.ci/run,,,,,,,7 passed in 932 s with an empty HOME beside the release run
30_bench_seeds,2026-12-24,bda7b88,make bench-seeds (seeds 1 to 20),,,,,,,443 of 480 pass; limit_writes fails 18 four-state and 16 Verilator seeds (scan pass ends with excess owed); tails 6 and 11 four-state; reset_random 14 Verilator
30_bench_seeds,2026-12-24,bda7b88 with the limit_writes change of 0faa3cc,make bench-seeds SEED_RUNS=limit_writes,,,,,,,36 of 40 pass; scan-pass failures gone; seeds 3 4 13 (Verilator) and 18 (four-state) short of 10 writes landing at the count
30_bench_seeds,2026-12-24,5441856,make bench-seeds SEED_RUNS=limit_writes,,,,,,,40 of 40 pass with up to 160 trials
31_bench_121,2026-12-24,5441856,signoff --only lock design bench coverage mutants,,,,,,,5 passed; lines 99.89% branches 97.88%; mutants 28 of 30 and 19 of 20 (survivors 5 23 109); bench runs 48 s
31_bench_121,2026-12-24,5441856,make bench-seeds (seeds 1 to 20),,,,,,,477 of 480 pass; tails 6 and 11 four-state; reset_random 14 Verilator
31_bench_121,2026-12-24,fb54555 (fresh clone),.ci/run,,,,,,,7 passed in 904 s with an empty HOME
32_bench_121_complete,2026-12-24,8f17a7b,signoff --only design bench,,,,,,,2 passed; 12 runs BENCH PASS; runs 60 s in all
32_bench_121_complete,2026-12-24,8f17a7b,signoff --only coverage mutants,,,,,,,2 passed; lines 99.89% branches 98.09%; mutants 29 of 30 and 19 of 20 (survivors 5 109)
32_bench_121_complete,2026-12-24,8f17a7b,make xprop (12 runs),,,,,,,12 of 12 pass in four states
32_bench_121_complete,2026-12-24,ea75b2b,make bench-seeds (seeds 1 to 20),,,,,,,479 of 480 pass; limit_epoch 10 four-state 9 grants in a clearing cycle
32_bench_121_complete,2026-12-24,e934180,make -j2 mutant-proofs,,,,,,,mutant 5 equivalent in 24 s; mutant 109 equivalent under the input rules in 644 s of a 900 s limit; 13 min 54 s beside the release run
33_release_121,2026-12-24,8f17a7b (clean checkout),make signoff-record,44.4,0,4.6,,,7645.96,8 passed; figures equal run 29 but power 148.139 mW
33_release_121,2026-12-24,8d0cf84 (clean checkout),make signoff,44.4,0,4.6,0,0,7645.96,SIGNOFF PASS 29 checks; own checks pass; standard-cell power 9.886 mW
32_bench_121_complete,2026-12-24,9d507c4,make -j3 mutant-proofs,,,,,,,core ready rule proved in 0.09 s; mutant 5 equivalent in 20 s; mutant 109 equivalent in 447 s; 10 min 37 s
33_release_121,2026-12-24,93de85e (fresh clone),.ci/run,,,,,,,7 passed in 1183 s with an empty HOME
34_measure_1000,2026-12-24,8f17a7b layout before recovery,sign-off slack at 1 GHz,-132.1,-8518.6,,,,,246 of 21395 endpoints miss; classes by make timing-classes
36_layout_1000,2026-12-24,4155e13 (release 1.2.1 RTL),placement,-38.8,-1815.7,,,,,flow at 1 GHz on the unchanged RTL
36_layout_1000,2026-12-24,4155e13 (release 1.2.1 RTL),route,-13.6,-14.3,-64.2,,0,,grant round trip the only miss
36_layout_1000,2026-12-24,4155e13 (release 1.2.1 RTL),sign-off slack at 1 GHz,-2.4,-2.4,3.0,,,,1 endpoint: u_trk0 meta macro to u_dem.u_queue_gate
36_layout_1000,2026-12-24,ef07546 grant moved,placement,41.7,0,,,,,grant region in the north band
36_layout_1000,2026-12-24,ef07546 grant moved,route,44.1,0,-22.9,,0,,
36_layout_1000,2026-12-24,ef07546 grant moved,eco,10.3,0,5.0,,0,,344 hold buffers
35_seeds_1000,2026-12-25,41a2621,make bench-seeds at 1.000 and 0.998 ns,,,,,,,947 of 960 passed in 92 min; no RTL fault; limit_epoch 6 and limit_writes 2 aim misses at 1.000 ns; limit_writes 3 at 0.998 ns; reset_random seed 8 a register port judge gap at both
35_seeds_1000,2026-12-25,c431a65 (fresh clone),.ci/run,,,,,,,9 passed in 1375 s with an empty HOME beside the seed sweep; early checks of both grades side by side in 481 s
37_release_13,2026-12-25,b2cc99b (clean checkout),make signoff-record,157.7,0,1.3,,,7741.47,850 MHz: 8 passed; figures recorded in d35fa49
37_release_13,2026-12-25,b2cc99b (clean checkout),make signoff-record,21.6,0,1.3,,,7741.47,1 GHz: 8 passed; power 163.29 mW
37_release_13,2026-12-25,b2cc99b (clean checkout),record runs with goals,,,,,,,standard-cell power recorded for both grades in 96d48b3: 9.935 and 12.015 mW
37_release_13,2026-12-25,d35fa49 (clean checkout),make signoff 850 MHz,157.7,0,1.3,0,0,7741.47,SIGNOFF FAIL: record only; standard_cell_power_mw not in runs/signoff.csv
37_release_13,2026-12-25,d35fa49 (clean checkout),make signoff 1 GHz,21.6,0,1.3,0,0,7741.47,SIGNOFF PASS 29 checks; record 19 of 19; goals 13 of 13
37_release_13,2026-12-25,a5fca5f,make bench-seeds,,,,,,,1426 of 1440 at 1.176 1.000 0.998 ns; every miss also on the release 1.2.1 RTL
37_release_13,2026-12-25,8a1d806 (clean checkout),own checks,,,,,,,all pass; bus plan least +23.9 ps at 1 GHz
37_release_13,2026-12-25,8a1d806 (clean checkout),signoff --release 850 MHz repeated,157.7,0,1.3,0,0,7741.47,SIGNOFF PASS 29 checks; record 19 of 19; goals 13 of 13
39_layout_14,2026-12-25,56e2be2 (development build),place,-23.2,-216.2,,,,36712,spare stage: 41 groups 738 spares; tracker 1 meta loop with ideal clocks
39_layout_14,2026-12-25,56e2be2 (development build),cts,3.8,0,-39.5,,,,register spread at SS 66.6 ps by the tree builder's timer
39_layout_14,2026-12-25,56e2be2 (development build),route,50.6,0,-37.8,0,0,,router 0 violations
39_layout_14,2026-12-25,56e2be2 (development build),eco func,18.0,0,5.0,,,,327 hold buffers
39_layout_14,2026-12-25,56e2be2 (development build),recover guard 35,18.1,0,5.0,,,,leakage at SS 427.5 to 371.3 uW
39_layout_14,2026-12-25,56e2be2 (development build),signoff slack 1 GHz,22.5,0,2.5,,,,slack electrical structure constrained clocks pass; no allow entry for spares
39_layout_14,2026-12-25,56e2be2 (development build),recovery-guard,,,,,,,largest optimism 11.7 ps (release 1.3 layout 20.2 ps); guard 21 ps
39_layout_14,2026-12-25,2e71211 (development build),recover guard 21,18.3,0,5.0,,,,leakage at SS 427.5 to 366.3 uW
39_layout_14,2026-12-25,17511c1 (development build),cts,5.5,0,-39.6,,,,register spread at SS 27.0 ps before the SRAM moves and 34.9 ps after
40_release_14,2026-12-25,efd954f (clean checkout),make all,16.3,0,5.1,0,0,7899.28,41 groups 738 spares; register spread at SS 34.9 ps after the tree; 344 hold buffers; leakage 420.6 to 366.2 uW
40_release_14,2026-12-25,efd954f (clean checkout),record runs,161.5,0,3.5,0,0,7899.28,850 MHz and 1 GHz (+16.0 ps) record 9 checks each; figures in 048a6e3
40_release_14,2026-12-25,048a6e3 (clean checkout),signoff --release 850 MHz,161.5,0,3.5,0,0,7899.28,SIGNOFF PASS 29 checks; record 19 of 19; goals 13 of 13
40_release_14,2026-12-25,048a6e3 (clean checkout),signoff --release 1 GHz,16.0,0,3.5,0,0,7899.28,SIGNOFF PASS 29 checks; record 19 of 19; goals 13 of 13; clock skew 43.0 ps
40_release_14,2026-12-25,770d7b4 (development build),make bench-seeds,,,,,,,1426 of 1440 at 1.176 1.000 0.998 ns; the misses of run 37
40_release_14,2026-12-25,2aaf534 (clean checkout),own checks,,,,,,,all pass; spares reach 37.7 um share 1.44%; bus plan least +21.0 ps at 1 GHz; base-check passes
40_release_14,2026-12-25,2aaf534 (clean checkout),power-demotion,,,,,,,limit_epoch standard-cell power 6.393 mW at 850 MHz and 7.435 mW at 1 GHz (estimate)
40_release_14,2026-12-25,2aaf534 (clean checkout),recovery-guard,,,,,,,largest optimism 16.1 ps under the 21 ps guard
40_release_14,2026-12-25,4ff31c2 (fresh clone),.ci/run,,,,,,,11 of 11 in 829 s with an empty HOME
41_demotion_mend,2026-12-25,d8b3cc9,bench,,,,,,,epoch_demote+demote_stall+demote_pause+demote_walk_count run fails on release 1.4 RTL and passes on the mended RTL at 1.176 and 1.000 ns
42_release_15,2026-12-25,a76e2be (clean checkout),signoff,14.8,,1.4,,,7924.84,SIGNOFF PASS at both grades; bus plan FAIL: u_sel to u_trk0/u_trk1 through the grant logic; set aside
42_release_15,2026-12-25,ad3a0eb (clean checkout),bus-plan,,,,,,,bus plan FAIL: scan hop of 153 um into scan_lockup_3; set aside
42_release_15,2026-12-25,dd19ab3 (clean checkout),record,16.5,0,3.5,,,7943.52,record runs at both grades; 249 hold buffers; 850 MHz setup +180.3 ps
42_release_15,2026-12-25,cecf826 (clean checkout),signoff,16.5,0,3.5,,0,7943.52,SIGNOFF PASS at both grades; skew 40.3 ps; own checks pass; bus plan PASS
42_release_15,2026-12-25,ad3a0eb (development build),bench-seeds,,,,,,,1426 of 1440 runs; no miss at 1.176 ns
42_release_15,2026-12-25,cecf826 (clean checkout),power-demotion,,,,,,,limit_epoch standard-cell power 6.225 mW at 850 MHz and 7.231 mW at 1 GHz (estimate)
42_release_15,2026-12-25,cecf826 (clean checkout),recovery-guard,,,,,,,FAIL: largest optimism 35.5 ps at u_dem.store[3][7]/SI (112.8 ps slack); guard 21 ps under derived 36 ps
42_release_15,2026-12-25,1ca57b2 (fresh clone),.ci/run,,,,,,,11 of 11 in 651 s with an empty HOME
43_refusal_judge,2026-12-26,385b512,signoff function,,,,,,,design bench coverage and mutants pass at both grades; 99.691% lines; 98.024% branches; mutants 29 of 30 and 20 of 20
43_refusal_judge,2026-12-26,385b512,bench-seeds,,,,,,,1426 of 1440 runs; the same misses as run 42; no miss at 1.176 ns
43_refusal_judge,2026-12-26,37f1652 (fresh clone),.ci/run,,,,,,,11 of 11 in 687 s with an empty HOME
