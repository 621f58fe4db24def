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
