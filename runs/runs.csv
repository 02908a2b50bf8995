run,commit,stage,clk_core_wns_ns,clk_core_tns_ns,clk_fab_wns_ns,hold_wns_ns,overflow,drc,area_um2,note
first-gplace,9fcacd3,gplace,-0.906,-7.43,2.841,,0.0951,,,LANES = 4; first global placement; die 2563 x 1709 um
first-place,9fcacd3,place,-1.464,-43.9,,,,,,LANES = 4; after detailed placement; RE buffer read_issued fan-out and LLR bank inputs
rtl-timing-A,2960ecb~,place,-1.511,-44.47,,,,,,LANES = 2 as integrated (runs/rtl_timing.rst run A)
rtl-timing-E,2960ecb,cts,0.163,0.00,,,,,,per-pair pin registers and replicated selects (runs/rtl_timing.rst run E)
loop-slack-1,dbc4e58,gplace,,,,,,,,solver loop stage 1 +0.211 ns and stage 2 +0.491 ns; load stage +3.947 ns (runs/solver_loop.rst)
headcheck,2960ecb,signoff,-0.160,,,pass,,0,,first routed layout; clk_core tree up to 14 buffer levels with buf_1 and buf_2; 2.33 ns setup skew at the tree; SRAM input slew 1.01 ns; A_DOUT 78 fF
closure-base,dbc4e58+,cts,,,,,,,,old clock settings on this RTL; depth 11 to 25; register clock arrival 2.84 to 3.70 ns at slow; SRAM pins 0.9 ns ahead; 103 clock pins over 150 ps at typical
closure-a,dbc4e58+,cts,,,,,,,,bounded tree and SRAM lead; depth 7 to 11; registers 2.07 to 2.53 ns; SRAM pins 0.37 ns ahead; a slew repair after hold repair put some 30 buffers in series on the reset net (recovery -2.2 ns) and was dropped
closure-c,dbc4e58+,grt,-0.06,-0.11,,,615,,,channels closed; clock pin slew 70 ps at most at typical; SRAM input slew up to 1.55 ns at slow (hold and repair buffers pushed out of the channels)
closure-d,dbc4e58+,grt,0.298,0.00,2.499,,1,,,all channels open from the tree to global routing; RE pin slew cured; LLR bank 0 A_DIN 0.73 ns at typical; 96 clock pins over 150 ps at typical from demapper leaves in the LLR channels
closure-1,dbc4e58+,signoff,0.504,0.00,2.714,0.049,125,0,2309990,as closure-d through GDS; slack and slew pass; A_DOUT 70.1 and 65.2 fF on two RE pins; 55 clock pins over 150 ps at typical (240 ps; demapper)
closure-2,dbc4e58+,grt,-0.15,-0.85,,,84,,,also the registers that drive SRAM inputs fenced into the channels; 86 clock pins over 150 ps at typical; dropped
closure-3,dbc4e58+,grt,,,,,,,,as closure-2 with the LLR channels closed; global routing stopped: 642 nets against 357 tracks at the south LLR channel's mouth
closure-4,dbc4e58+,signoff,0.655,0.00,2.282,0.044,1191,0,2308230,RE channels open and LLR channels closed; slack passes; LLR bank A_DIN slew up to 0.854 ns and A_DOUT up to 101.8 fF (20 pins); 1 clock pin over 150 ps at typical (173 ps)
closure-5,dbc4e58+,signoff,0.410,0.00,2.287,0.039,4,0,2309558,final settings: all channels open and demapper leaves moved back to their registers; slack and electrical pass; SRAM pins 0.45 ns ahead; port skew 0.26 ns; 12 clock pins over 150 ps at typical (320 ps; two demapper leaves)
regions-1,196fa20+,signoff,0.278,0.00,,0.063,1,0,2315638,clock leaves join the region of their registers; clock-pin slew passes; A_DOUT[26] of an RE SRAM 68.2 fF (limit 64) from a read-data buffer left outside its channel (runs/clock_regions.rst)
regions-2,cf9a5ef,signoff,0.272,0.00,,0.047,0,0,2313336,every clock buffer whose loads lie in one region joins it and SRAM output buffers go back to their pins; clock-pin slew 57 ps; clocks and electrical pass (runs/clock_regions.rst)
signoff-3a,cdfe994,signoff,0.272,0.00,,0.047,,0,2313336,whole run of stepping A: SIGNOFF PASS (29 passed); own floorplan check failed the solver region's fill at 86% (runs/signoff_3.rst)
signoff-3b,cdfe994,signoff,0.272,0.00,,0.047,,0,2316591,whole run of stepping B: SIGNOFF PASS (30 passed); 246 cells added, none moved; own check failed chain balance (1,339 against 1,323) (runs/signoff_3.rst)
signoff-4a,cf8d1cf,signoff,0.272,0.00,,0.047,,0,2313336,whole run of stepping A: SIGNOFF PASS (29 passed); own checks pass (runs/signoff_4.rst)
signoff-4b,cf8d1cf,signoff,0.265,0.00,,0.047,,0,2316776,whole run of stepping B: SIGNOFF PASS (30 passed); 271 cells added, none moved; the equivalence check proves it equal to the patched RTL (runs/signoff_4.rst)
clockpath-010,50ccb75+,cts,,,,,,,,clock-path limit 0.10 ns in the constraints; tree 26 levels deep with latency 2.48 to 3.71 ns; stopped (runs/clock_path_limit.rst)
clockpath-020,50ccb75+,signoff,0.027,,,0.067,,,,clock-path limit 0.20 ns; own check 3 trunk inputs over (0.210 ns at slow); LLR bank A_DIN[29] slew 0.612 ns against 0.595 (runs/clock_path_limit.rst)
clockpath-020-rule,da9d2e3~,signoff,0.322,,,0.067,,,,0.20 ns with a non-default rule on every trunk net and the slew repair after global routing; trunk inputs worse (0.256 ns) (runs/clock_path_limit.rst)
clockpath-025,da9d2e3~,signoff,0.386,,,0.053,,,,kept: clock-path limit 0.25 ns and the slew repair after global routing; worst tree pin 0.222 ns at slow; slack electrical and clocks pass; stepping B's ECO 276 cells (runs/clock_path_limit.rst)
signoff-5a,e2676ce,signoff,0.418,0.00,,0.053,,0,1443690,sign-off run with --record of stepping A: SIGNOFF PASS; recovery +0.386 ns; die area goal met; own checks other than floorplan not run here (runs/signoff_5.rst)
signoff-5b,e2676ce,signoff,0.267,0.00,,0.053,,0,1447140,sign-off run with --record of stepping B: SIGNOFF PASS; 276 cells added, none moved; load stage +0.267 ns (runs/signoff_5.rst)
release-1.0a,755dcfa,signoff,0.418,0.00,,0.053,,0,1443690,release run of stepping A (layout of e4e26ba): SIGNOFF PASS under the release bars (30 passed); record check equal; own checks pass; hand-off and new-user check pass (runs/release_1_0.rst)
release-1.0b,755dcfa,signoff,0.267,0.00,,0.053,,0,1447140,release run of stepping B: SIGNOFF PASS under the release bars (31 passed); 276 cells added, none moved; equivalence check proves it equal to the patched RTL (runs/release_1_0.rst)
reset-before,e397763,route,0.12,0.00,,,,0,2302373,release 1.0 RTL and flow at 6 threads; setup at global route; reset net 3207 buffers 29 deep; recovery +2.431 ns at slow (runs/reset_tree.rst)
reset-tree,8a9c083,route,0.61,0.00,,,,0,2294981,core reset built as a tree of 1461 buffers 6 deep and held; recovery +4.899 ns at slow (runs/reset_tree.rst)
unit-gates-moved,8a9c083+,route,0.50,0.00,,,,0,2295568,trial: the five unit gates moved to their registers' centre; solver gate output 0.34 ns at global route; not kept (runs/reset_tree.rst)
tree-before,82a904a,signoff,0.399,0.00,,0.021,,,2252574,release 1.1 RTL; sign-off slack electrical clocks power pass; clk_core latency 2.895 ns skew 0.358 ns at slow; 4522 clock buffers; 53.93 mW; clock-path slew check fails 0.272 ns (runs/clock_tree_1_1.rst)
tree-fences,6e36414+,signoff,0.616,0.00,,0.044,,,2251400,trial: unit fences open for the tree and clusters of 100 um; latency 2.215 ns skew 0.237 ns; 3615 clock buffers; 56.63 mW; not kept (runs/clock_tree_1_1.rst)
tree-kept,174391d,signoff,0.476,0.00,,0.056,,,2239332,fences open; clusters of 100 um driven by sg13g2_buf_4 at 0.12 ns; latency 2.233 ns skew 0.246 ns; 4197 clock buffers; 52.34 mW; clock-path slew 0.225 ns passes (runs/clock_tree_1_1.rst)
gated-first,19f5139,signoff,-0.143,,,0.021,,,,first layout of the bank-gated RTL with 188 gates at 8 threads; sign-off slack fails by 0.143 ns on 15 endpoints (combiner lane select into the lanes); 63.33 mW on the workload
gated-read,84d3327,signoff,0.585,0.00,,0.028,,,,read registers gated and the demapper's gate following its data (200 gates); sign-off slack electrical clocks power pass; 55.63 mW
record-1.1a,f2b6af0,signoff,0.476,0.00,,0.056,,0,1373601,recorded run of release 1.1's stepping A in a clean clone at 10 threads: SIGNOFF PASS (29 passed); 52.34 mW; 62678 synthesized cells; die 4055584 um2; recovery +3.878 ns (runs/signoff_6.rst)
record-1.1b,f2b6af0,signoff,0.472,0.00,,0.057,,0,1377023,recorded run of release 1.1's stepping B: SIGNOFF PASS (30 passed); 269 cells added, none moved; 52.49 mW; proved equal to the patched RTL (runs/signoff_6.rst)
release-1.1a,3774310,signoff,0.476,0.00,,0.056,,0,1373601,release run of release 1.1's stepping A (layout of f2b6af0): SIGNOFF PASS under the release bars (30 passed); record check equal; own checks pass; hand-off and new-user check pass (runs/release_1_1.rst)
release-1.1b,3774310,signoff,0.472,0.00,,0.057,,0,1377023,release run of release 1.1's stepping B: SIGNOFF PASS under the release bars (31 passed); 269 cells added, none moved; proved equal to the patched RTL (runs/release_1_1.rst)
spares-first,0457dd1~,signoff,0.425,0.00,,0.071,,,,first layout with spare cells at 8 threads: sign-off slack, electrical and clocks pass; the spare flip-flops' scan_en still on the port net, and the second stitch's fault in its netlist, which A1's equivalence check found (runs/spare_cells.rst)
record-1.2-try1a,0457dd1,signoff,,,,-0.027,,0,,first attempt at release 1.2's recorded run (12 threads): stepping A slack fails on 4 RE buffer A_BM pins (hold -0.027 ns at slow; -0.010 ns at fast); all else of A passes (runs/signoff_7.rst)
sram-hold,e37c465~,signoff,0.450,0.00,,0.066,,,,delay cells on SRAM inputs under 0.2 ns of hold after global routing: slack and electrical pass on A
record-1.2-try2a,4e95835,signoff,0.450,0.00,,0.066,,0,,second attempt (8 threads): SIGNOFF PASS for A (29 passed); own clock-slew check fails on clkbuf_0_clk_core/A (0.2502 ns at slow); B passed every check it reached before the run was stopped (runs/signoff_7.rst)
clock-entry,cc2fb6e~,signoff,0.388,0.00,,0.041,,,,buffer next to the clk_core pin: worst clock-tree pin 0.239 ns at slow; slack, electrical and clocks pass on A
record-1.2a,cc2fb6e,signoff,0.388,0.00,,0.041,,0,1408566,recorded run of release 1.2's stepping A in a clean clone (layout at 8 threads): SIGNOFF PASS (29 passed); 56.25 mW; 62678 synthesized cells; 1824 spare cells; recovery +3.886 ns (runs/signoff_7.rst)
record-1.2b,cc2fb6e,signoff,0.386,0.00,,0.041,,0,1411923,recorded run of release 1.2's stepping B: SIGNOFF PASS (30 passed); 268 cells added, none moved; 56.40 mW; proved equal to the patched RTL (runs/signoff_7.rst)
record-1.2a1,cc2fb6e,signoff,0.166,0.00,,0.041,,0,1408566,recorded run of A1 (metal-only change on A): SIGNOFF PASS (30 passed); 21 spares used; 72 nets rerouted; no cell added or moved; 56.26 mW; proved equal to the patched RTL; own floorplan and spare checks failed on used spares and lost dont_touch, both mended (runs/signoff_7.rst)
record-1.2b1,cc2fb6e,signoff,0.166,0.00,,0.041,,0,1411923,recorded run of B1 (metal-only change on B): SIGNOFF PASS (30 passed); 72 nets rerouted; 56.40 mW; proved equal to the patched RTL; the same two own-check faults as A1 (runs/signoff_7.rst)
release-1.2a,1b75fae,signoff,0.388,0.00,,0.041,,0,1408566,release run of release 1.2's stepping A (layout of cc2fb6e): SIGNOFF PASS under the release bars (30 passed); every figure equal to the record; own checks pass; hand-off and new-user check pass (runs/release_1_2.rst)
release-1.2b,1b75fae,signoff,0.386,0.00,,0.041,,0,1411923,release run of release 1.2's stepping B: SIGNOFF PASS under the release bars (31 passed); 268 cells added, none moved; proved equal to the patched RTL (runs/release_1_2.rst)
release-1.2a1,1b75fae,signoff,0.166,0.00,,0.041,,0,1408566,release run of A1: SIGNOFF PASS under the release bars (31 passed); 72 nets rerouted; own floorplan and spare checks pass with 21 spares in use; proved equal to the patched RTL; llr_ready setup +0.197 ns at slow in the new-user check (runs/release_1_2.rst)
release-1.2b1,1b75fae,signoff,0.166,0.00,,0.041,,0,1411923,release run of B1: SIGNOFF PASS under the release bars (31 passed); 72 nets rerouted; own checks pass; proved equal to the patched RTL (runs/release_1_2.rst)
relayout-1a,b3b0dcc~,signoff,0.495,0.00,,0.077,,,,layout with the demapper fix: sign-off slack, electrical and clocks pass on A and B; B's ECO needed the strobe search through inverters (runs/signoff_8.rst)
relayout-1a1,b3b0dcc~,signoff,-0.080,,,0.077,,,,A1 with cluster spares under other nets' wiring left out cell by cell: llr_ready to llr_data[24] misses setup at slow (B1 -0.091 ns)
relayout-2a1,174db8d~,signoff,-0.199,,,0.077,,,,A1 with a mapping pass that follows loads too: the chains spread further (B1 -0.202 ns)
relayout-3a1,174db8d,signoff,0.191,,,0.077,,,,A1 with each byte's chain inside one spare group: setup met (B1 +0.189 ns)
record-1.3-try1a,174db8d,signoff,0.495,0.00,,0.077,,0,,first attempt at release 1.3's recorded run (clean clone): SIGNOFF PASS for A (29 passed); own clock-slew check fails on an RE buffer gate's output (0.292 ns at slow); stopped during B
gate-roots,166705e~,signoff,,,,-0.002,,,,gated tree roots moved next to their gates: A_DIN[31] of LLR bank 0 misses hold at fast on all four levels
hold-recheck,66778cc~,signoff,0.584,0.00,,0.079,,,,SRAM hold pass run again after the last slew repair: slack, electrical and clocks pass on all four levels; own clock slew 0.204 ns at slow
record-1.3a,66778cc,signoff,0.584,0.00,,0.079,,0,1414450,recorded run of release 1.3's stepping A in a clean clone (layout at 8 threads): SIGNOFF PASS (29 passed); 57.00 mW; 62751 synthesized cells; recovery +4.059 ns; own checks pass (runs/signoff_8.rst)
record-1.3b,66778cc,signoff,0.582,0.00,,0.079,,0,1417799,recorded run of release 1.3's stepping B: SIGNOFF PASS (30 passed); 263 cells added, none moved; 57.14 mW; proved equal to the patched RTL (runs/signoff_8.rst)
record-1.3a1,66778cc,signoff,0.200,0.00,,0.079,,0,1414450,recorded run of A1 (metal-only change on A): SIGNOFF PASS (30 passed); 21 spares used; 69 nets rerouted; no cell added or moved; 57.00 mW; proved equal to the patched RTL (runs/signoff_8.rst)
record-1.3b1,66778cc,signoff,0.180,0.00,,0.079,,0,1417799,recorded run of B1 (metal-only change on B): SIGNOFF PASS (30 passed); 69 nets rerouted; 57.14 mW; proved equal to the patched RTL (runs/signoff_8.rst)
release-1.3a,8ab5675,signoff,0.584,0.00,,0.079,,0,1414450,release run of release 1.3's stepping A (layout of 66778cc): SIGNOFF PASS under the release bars (30 passed); every figure equal to the record; own checks pass; hand-off and new-user check pass (runs/release_1_3.rst)
release-1.3b,8ab5675,signoff,0.582,0.00,,0.079,,0,1417799,release run of release 1.3's stepping B: SIGNOFF PASS under the release bars (31 passed); 263 cells added, none moved; proved equal to the patched RTL (runs/release_1_3.rst)
release-1.3a1,8ab5675,signoff,0.200,0.00,,0.079,,0,1414450,release run of A1: SIGNOFF PASS under the release bars (31 passed); 69 nets rerouted; own checks pass; proved equal to the patched RTL (runs/release_1_3.rst)
release-1.3b1,8ab5675,signoff,0.180,0.00,,0.079,,0,1417799,release run of B1: SIGNOFF PASS under the release bars (31 passed); 69 nets rerouted; own checks pass; proved equal to the patched RTL (runs/release_1_3.rst)
