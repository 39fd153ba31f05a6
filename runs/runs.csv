run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
tile_n4_place,mimo_tile,8_detail_place,6.8,0.0,8.9,,,10823,1580.0,N_TAPS = 4 after placement; ideal clock; slow corner
tile_route,mimo_tile,9_clock_tree,20.4,0.0,10.0,,,11668,1657.4,own tree on M5 estimates; slow and fast corners; 770 hold buffers
tile_route,mimo_tile,10_global_route,17.6,0.0,10.0,0,,11822,1674.4,after repair on global routes
tile_route,mimo_tile,11_detail_route,22.3,0.0,9.9,0,0,11822,1674.4,extracted; no router violations
tile_signoff_partial,mimo_tile,signoff,27.7,0.0,9.5,,0,11822,1674.4,"slack, electrical, clocks, placement and routing pass"
top_synth_n4,satinwood_mimo,synth,-69.7,-3943.7,,,,29590,4445.0,N_TAPS = 4; tiles as black boxes; no wires; rho average of the correlation
top_place_n4,satinwood_mimo,8_detail_place,30.8,0.0,20.3,0,,43739,6423.2,tile view read; ideal clocks; slow corner; cut shares 46.8 to 72.5%
top_spine_52,satinwood_mimo,8_detail_place,31.1,0.0,21.0,0,,43525,6440.0,spine 51.84 um; worst cut share 56.9%; not adopted
top_column_regions,satinwood_mimo,5_global_place,-99.4,,,,,,,column regions for the spine's registers; detailed placement failed; not adopted
tile_signoff_partial,mimo_tile,signoff decks,,,,,0,11822,1674.4,"drc and lvs pass on the merged GDS"
top_fence_n4,satinwood_mimo,8_detail_place,32.4,0.0,21.1,0,,44455,6570.5,spine 64.8 um; column and correlation fences; ideal clocks; cut shares 29.8 to 46.6%
top_route_n4,satinwood_mimo,9_clock_tree,29.2,0.0,10.0,,,43006,6350.6,own trees on M5 estimates; slow and fast corners; 2563 hold buffers
top_route_n4,satinwood_mimo,10_global_route,25.6,0.0,6.8,0,,44246,6467.1,electrical repair only where a limit is broken; 10% adjustment
top_route_n4,satinwood_mimo,13_fill,25.7,0.0,8.8,0,0,44246,6467.1,extracted; no router or antenna violations; merged GDS with 16 tiles
top_signoff_partial,satinwood_mimo,signoff,33.8,0.0,8.6,,0,44230,6467.1,"slack, electrical, clocks, placement, routing, macros and grid pass"
netlist_checks,satinwood_mimo,final,22.3,0.0,20.1,,,,,"flat with the 16 routed tiles; SS; func; extracted; on the tile's views 24.7 and 20.1"
netlist_checks,satinwood_mimo,final,309.1,0.0,9.2,,,,,"flat with the 16 routed tiles; FF; func; extracted; on the tile's views 307.5 and 9.2"
netlist_checks,satinwood_mimo,8_detail_place,22.3,0.0,21.1,,,,,"flat; SS; func; top estimated; tiles clocked early by their insertion; on the views 32.4 and 21.1"
netlist_checks,satinwood_mimo,8_detail_place,290.0,0.0,5.1,,,,,"flat; FF; func; top estimated; tiles clocked early by their insertion; on the views 295.9 and 5.1"
signoff_tile,mimo_tile,signoff,27.7,0.0,9.3,,0,11884,1677.7,"whole run, both modes, SS TT FF: SIGNOFF PASS; IR 0.27% fed at the M7 landings"
signoff_top,satinwood_mimo,signoff,48.6,0.0,8.9,,0,45126,6504.5,"whole run, both modes, SS TT FF: SIGNOFF PASS; IR 0.64% from the M9 bumps"
netlist_checks_final,satinwood_mimo,final,21.8,0.0,9.0,,,,,"flat with the 16 routed tiles; SS setup, FF hold; func; on the views 35.1 and 9.0"
make_signoff_clean,both,signoff,48.6,0.0,8.9,,0,235270,,"fresh clone, one command, 27 minutes: SIGNOFF PASS at both levels and every own check"
top_spine_52f,satinwood_mimo,10_global_route,29.9,0.0,10.0,532,,43011,6299.1,"spine 51.84 um with the column and correlation fences; ratio 1.90; stopped at global route"
tile_wide,mimo_tile,signoff slack,20.9,0.0,8.7,0,0,11718,1654.2,"outline 39.312 x 64.800 um; routed clean; sign-off slack check only"
top_wide_tile,satinwood_mimo,13_fill,27.3,0.0,6.6,7,1,51233,7148.6,"tile 39.312 x 64.800, spine 62.64 um; ratio 2.06; 86,607 um2; one V4 cut-spacing violation"
tile_release_mutants,mimo_tile,function,,,,,,,,"tile bench as main bench: mutants 29 of 30 and 11 of 11 at a release; 9.40 mW on its workload; IR 0.51%"
tile_ir_landings,mimo_tile,signoff,,,,,,,,"--only ir at each column's M7 landings: 0.263% to 0.273%; 0.2686% at the rule's tile (1,4)"
handoff_read,mimo_tile,handoff,27.7,0.0,9.3,,,,,"hand-off folder alone in fresh sessions, both modes at SS and FF; SS setup, FF hold; equal to signoff_tile within 0.001 ps"
handoff_read,satinwood_mimo,handoff,48.6,0.0,8.9,,,,,"hand-off folder with the tile's LEF and Liberty, both modes at SS and FF; SS setup, FF hold; equal to signoff_top within 0.001 ps"
top_scan_balance,satinwood_mimo,8_detail_place,-1.8,-1.8,21.2,,,44457,6565.8,"clk chains 1484 to 1490, longest from 2306; ideal clocks; slow corner; func; the cached layout re-timed gives the same"
top_penalty_trial,satinwood_mimo,13_fill,10.6,0.0,6.6,9,4,52115,7471.3,"first penalty netlist on the new outline; sign-off slack +15.9 and +6.1 ps"
top_penalty_fence,satinwood_mimo,13_fill,12.8,0.0,7.8,8,0,50148,7291.5,"penalty output registers out of the correlation fence; sign-off slack +19.1 and +7.8 ps"
top_penalty_final1,satinwood_mimo,13_fill,-5.3,-6.0,6.0,6,1,52324,7414.6,"settled penalty netlist; sign-off slack +2.9 and +6.7 ps"
top_penalty_margin,satinwood_mimo,13_fill,22.2,0.0,7.0,9,0,52004,7513.3,"20 ps setup margin at global route; correlation fence at 65%; sign-off failed port_buffers and V0.M1.AUX.3"
top_penalty_final,satinwood_mimo,13_fill,36.4,0.0,9.7,9,0,53026,7605.0,"port nets out of setup repair; signals on M2 to M7"
release_1_0,both,signoff release,45.4,0.0,9.1,,0,240498,,"--release at both levels: SIGNOFF PASS, tile 28 checks, top 30 checks"
make_signoff_release,both,signoff,45.4,0.0,9.1,,0,240498,,"fresh clone of bee51ca, one command, 26 minutes: SIGNOFF PASS at both levels and every own check"
views_both_modes,satinwood_mimo,handoff read,20.9,0.0,9.1,,,240498,,"views of both modes: the read on the tile's views is within 4.1 ps setup and 2.0 ps hold of the flat read across every tile edge"
tile_survivor_test,mimo_tile,function,,,,,,,,"symbol gate survivor: no test held to the specification fails it; mutants 29 of 30 and 11 of 11; bench 0.52 s"
top_survivor_tests,satinwood_mimo,function,,,,,,,,"run config_resend catches mutant 12: mutants 28 of 30 and 17 of 20; mutant 2 proved equivalent in the tile; 10, 108, 109 and 110 survive"
tile_symbol_gate_proof,mimo_tile,function,,,,,,,,"proof of survivor 4 undecided: PDR proved 15 of 45 conditions in 16 min; k-induction (z3, yices) and the flushed-reset and enable models gave no answer; bad input stage6_shut failed at step 9 in 19 s and 27 s"
release_1_1,both,signoff release,45.4,0.0,9.1,,0,240498,,"whole and --release runs at both levels: SIGNOFF PASS; mutants tile 29 of 30 and 11 of 11, top 28 of 30 and 17 of 20"
make_signoff_1_1,both,signoff,45.4,0.0,9.1,,0,240498,,"fresh clone of 94fd32d, one command, 25 minutes: SIGNOFF PASS at both levels and every own check, layouts and views byte for byte those of release 1.0"
handoff_read_tt,both,handoff read,260.8,,16.1,,,,,"hand-off folders read at TT in both modes: equal to the sign-off at TT at both levels; within 2.9 ps of the flat read across the tiles' edges"
gating_check,both,function,,,,,,,,"clock gating check: RTL, unmutated netlist and final netlists pass at both levels; survivors 4 (tile), 10, 108 and 110 (top) fail; runs 0.02 to 0.41 s, 3.8 s routed"
valid_reset_proof,satinwood_mimo,function,,,,,,,,"mutant 109 proved to change no output with core resets of 9 cycles or more, from zeros: 7 proofs and 3 covers pass in 463 s (tree 101 s), 9 controls fail; smallest reset 7 for the gated clocks, 8 for the valids, 9 at the tree"
make_signoff_1_2,both,signoff,45.4,0.0,9.1,,0,240498,,"fresh clone of 8e6bf9e, one command, 36 minutes: SIGNOFF PASS at both levels and every own check with the gating check and the valid-chain proof; layouts and views byte for byte those of release 1.0"
release_1_2,both,signoff release,45.4,0.0,9.1,,0,240498,,"--release runs at both levels: SIGNOFF PASS; mutants tile 29 of 30 and 11 of 11, top 28 of 30 and 17 of 20; every survivor failed by the gating check or proved"
power_breakdown_1_2,both,final and 10_global_route,,,,,,,,"flow's own power at TT on the workload: tile 9.461 mW final (sign-off 9.334), 9.285 at global route; top's own cells 26.721 (26.193), 25.698; within 0.3% on the sign-off's parasitics; added cells draw 13.1 of the top's 26.2 mW, 7.9 in 12,673 placement buffers"
top_growth_release,satinwood_mimo,10_global_route,40.2,0.0,8.3,9,,53026,7605.0,"release 1.2 rebuilt from its netlist; placer's own repair kept; 12961 setup-repair and 3448 hold buffers"
top_growth_no_placer_repair,satinwood_mimo,10_global_route,15.4,0.0,7.8,22,,55766,7950.7,"placer makes no repair; crosstalk buffering on; not adopted"
top_growth_second_pass,satinwood_mimo,10_global_route,14.9,0.0,3.0,10,,55326,7784.8,"placer keeps only its repair at overflow 0.18; not adopted"
top_growth_electrical_first,satinwood_mimo,10_global_route,10.8,0.0,9.7,7,,52492,7400.2,"placement, electrical repair, incremental timed placement; not adopted"
top_growth_setup_first,satinwood_mimo,10_global_route,21.4,0.0,7.2,22,,48179,7324.5,"placer makes no repair; setup repair before the tree; not adopted"
top_growth_setup_margin20,satinwood_mimo,10_global_route,21.5,0.0,9.2,26,,49923,7413.8,"as top_growth_setup_first with a 20 ps margin; not adopted"
top_growth_setup_margin40,satinwood_mimo,10_global_route,31.8,0.0,9.6,23,,50858,7501.7,"as top_growth_setup_first with a 40 ps margin; not adopted"
top_growth_area_price,satinwood_mimo,10_global_route,35.7,0.0,7.2,13,,50296,7552.3,"as top_growth_setup_first with a lower price of area for period; not adopted"
top_growth_cures_placer,satinwood_mimo,6_scan_stitch,,,,,,,,"crosstalk buffering off, placer's repair kept: the stitcher stopped on an inverter pair at a tile's scan input"
top_growth_cures_setup_first,satinwood_mimo,10_global_route,30.2,0.0,3.0,10,,43303,6588.3,"crosstalk buffering off; placer makes no repair; setup repair before the tree; not adopted"
top_growth,satinwood_mimo,10_global_route,27.4,0.0,9.4,9,,43441,6569.4,"crosstalk buffering off; placer makes no repair; 43425 placed cells of the top's own; 2001 setup-repair and 3787 hold buffers"
top_growth,satinwood_mimo,13_fill,36.6,0.0,9.2,9,0,43441,6569.4,"extracted; no router, antenna or fill violations; no sign-off run"
clock_power,both,final,,,,,,,,"flow's own clock power at TT on the workload: tile 86 tree buffers 0.857 mW and 9 gates 0.122 mW, 0.180 on wires; top 618 buffers 3.591 mW and 56 gates 0.347 mW, 0.857 on wires, 106 one-load buffers in clk's tree draw 0.536 mW; tree stage at a 60 ps skew bound: clock -0.20 mW, 369 fewer hold buffers, hold 7.2 ps; not adopted"
hold_and_recovery,mimo_tile,final,10.9,0.0,4.1,,0,11049,1599.8,"chains ordered by clock leaf, delay cells for hold, 5 ps margin, no padding: 895 hold cells to 197; recovery at 10 ps; density 0.80; workload power priced; sign-off power 9.334 to 8.794 mW"
hold_and_recovery,satinwood_mimo,final,15.7,0.0,6.9,7,0,40196,47140.8,"as the tile with 10 ps of hold margin, recovery at 30 ps and an ECO to 6 ps of hold; 3448 hold cells to 1042"
power_breakdown_1_3,both,final,,,,,,,,"sign-off's power by class: tile 9.334 to 8.794 mW, top's own cells 26.19 to 22.01 mW, 175.5 to 162.7 mW in all against the target of 161"
release_1_3,both,signoff,19.0,0.0,4.5,,0,216964,,"tile SIGNOFF PASS whole and with --release; top SIGNOFF OPEN on its power goal alone; views within 5 ps of flat across the tiles' edges but SS setup out of the tiles, 6.7 ps"
synthesis_power,mimo_tile,10_global_route,16.9,0.0,4.2,,,11243,1622.8,"synthesis weighs the workload's power at 0.1% of area per 1% of power: flow's own power at TT 8.818 to 8.015 mW, start 63.0%; weight 5 gave 7.832 mW but started the tile at 66.3%, outside 62% +-1.5, and failed the floorplan check"
synthesis_power,satinwood_mimo,10_global_route,36.8,0.0,1.4,,,41769,47241.3,"the same weight at the top: own cells 21.53 to 21.99 mW, combinational logic unchanged; not adopted"
tile_hold_budgets,mimo_tile,final,12.8,0.0,4.5,,0,11245,1618.9,"hold budgets from the routed top at FF less 15 ps: inputs 15, symbols -50, gradients -30, scan_out -20 ps; with the weighted netlist 31 added hold cells and 167 port buffers made delay cells, against 197 and 72; make edge-budgets at least 16.9 ps above every budget"
edge_agreement,satinwood_mimo,signoff,,,,,,,,"views against flat across the tiles' edges: 36 figures over 5 ps (scan_out segments 5.9 to 7.1 ps and worst out of the tiles 8.8 ps at SS setup, 5.1 ps at TT hold); a buffer beside each of 2,321 tile outputs left 36, cost 1.5 mW and 2,937 cells; not adopted"
release_1_3_weighted,both,signoff,33.8,0.0,7.3,,0,219506,,"tile and top SIGNOFF PASS with --record and --release; power 149.9 mW (tile 8.012, top's own 21.69); flat +19.8 ps setup at SS and +6.3 ps hold at FF"
make_signoff_1_3_weighted,both,signoff,33.8,0.0,7.3,,0,219506,,"fresh clone of 2d29f8b: make signoff exited 0 in 39 min 48 s, both levels SIGNOFF PASS and every own check, DEFs equal to the working build; .ci/run passed on d5fd068 in 8 min 44 s"
release_1_3_views,both,signoff,33.0,0.0,5.2,,0,220723,,"views written on the sign-off's parasitics, not the router's extraction: make handoff-read within 1.6 ps of flat across the tiles' edges (8.8 ps before); top rebuilt on them with 40,803 own cells, power 150.5 mW (top's own 22.26); tile and top SIGNOFF PASS with --record and --release"
make_signoff_1_3_views,both,signoff,33.0,0.0,5.2,,0,220723,,"fresh clone of 46babcf: make signoff exited 0 in 38 min 32 s, both levels SIGNOFF PASS and every own check, DEFs and tile views equal to the working build; make handoff and make handoff-read in the clone passed, views within 1.6 ps of flat"
eco1_stage,satinwood_mimo,start,33.0,0.0,6.4,,0,40803,,"release 1.3's routed top read by the ECO's report on the sign-off's extraction (router's: 28.1, 6.3); registers that feed the patch +77.5 ps setup"
eco1_stage,satinwood_mimo,eco1_1_patch,32.7,0.0,5.0,,0,41019,,"224 cells of ECO 1 placed with every frozen cell locked, 8 removed, 600 nets routed again with no violation; sign-off extraction (router's: 27.5, 6.1); registers that feed the patch +60.0 ps"
eco1_stage,satinwood_mimo,eco1_2_repair,32.7,0.0,6.3,,0,41020,,"one hold buffer on a touched clock leaf at 5.0 ps against a 5 ps margin; sign-off extraction (router's: 27.5, 6.2)"
release_1_4,satinwood_mimo_eco1,signoff,32.7,0.0,5.6,,0,220940,,"ECO 1 on release 1.3's top: SIGNOFF PASS with --record; 225 cells added, 8 removed, 0 moved, 675 nets rerouted; power 150.47 mW; IR 1.18%; mutants 28/30 and 17/20; every own check passes on the ECO'd top"
make_signoff_1_4,both,signoff,32.7,0.0,5.6,,0,220940,,"fresh clone of 24fcd59: make signoff exited 0 in 69 min 39 s; tile, release 1.3's top and the ECO'd top SIGNOFF PASS and every own check; release 1.3's DEFs byte for byte, the ECO'd DEF and views equal to the working build"
synthesis_1_5,mimo_tile,synth,,,,,,10453,1447.1,"full synthesis of rtl/ with ECO 1: release 1.3's tile netlist byte for byte"
synthesis_1_5,satinwood_mimo,synth,,,,,,34520,5095.2,"full synthesis of rtl/ with ECO 1; 7317 registers; the correlation's products in another structure than release 1.3's"
spares_1_5,mimo_tile,final,,,,,0,160,21.11,"8 spare groups (6 grid, 2 control), 1.31% of own cell area, worst own cell 21.9 um from a complete group (target 30); five spoiled layouts each fail"
spares_1_5,satinwood_mimo,final,,,,,0,660,87.09,"33 spare groups (29 grid, 4 control), 1.38% of own cell area, worst own cell 41.3 um from a complete group (target 50); five spoiled layouts each fail"
layout_1_5,mimo_tile,15_eco,16.9,0.0,4.1,0,0,11387,1632.9,"sign-off's extraction in the flow (router's: 8.8, 4.3); nothing to repair; 57 hold cells"
layout_1_5,satinwood_mimo,15_eco,12.3,0.0,6.3,8,0,41687,47166.5,"sign-off's extraction in the flow (router's: 4.2, 7.5); nothing to repair; area with the tiles; update loop +32.0 ps in, +48.5 ps out"
release_1_5,mimo_tile,signoff,17.6,0.0,4.1,,0,11387,1632.9,"SIGNOFF PASS with --record and --release; power 7.980 mW; IR 0.49%; mutants 29/30 and 11/11"
release_1_5,satinwood_mimo,signoff,12.7,0.0,6.3,,0,41671,6407.8,"SIGNOFF PASS with --record and --release; power 148.53 mW; IR 1.17%; mutants 28/30 and 17/20; flat +12.3, +4.1; edge budgets at least 13.9 ps above"
make_signoff_1_5,both,signoff,12.7,0.0,6.3,,0,223863,,"fresh clone of 60e48ca: make signoff exited 0 in 43 min 56 s; both levels SIGNOFF PASS and every own check; synthesized netlists, DEFs, LEFs and views equal to the working build's byte for byte"
frozen_rebuild_1_6,both,final,,,,,,223863,,"fresh clone at v1.5: make in 581 s; netlists, DEFs, databases, listings, LEFs and Liberty byte for byte release 1.5's; GDS equal but for header dates"
eco2_stage,satinwood_mimo,1_metal,12.3,0.0,6.3,,0,41671,6407.8,"ECO 2 on 19 spares in 4 groups; 83 pins moved; 54 nets rerouted, 0 other; no cell or base layer changed; HELD's input +189.5 ps; update loop +31.8 ps in, +48.5 ps out"
eco2_equivalence,satinwood_mimo,equiv,,,,,,35139,,"full synthesis: 112 product bits undecided (with operators pinned too); correlation apart: 7322 of 7322 registers proved; block equivalent to its RTL in 14 s"
release_1_6,satinwood_mimo_eco2,signoff,12.7,0.0,6.3,,0,41671,6407.8,"SIGNOFF PASS with --record and --release; power 148.53 mW; IR 1.17%; mutants 28/30 and 20/20; flat +12.3, +4.1; views within 1.6 ps of flat; nets rerouted 54"
make_signoff_1_6,satinwood_mimo_eco2,signoff,12.7,0.0,6.3,,0,223863,,"fresh clone: make, then make signoff at 121e08a (tile and release 1.5's top pass; the ECO'd top's record check without its committed row) and make signoff-eco2 at 8b1fe62: every sign-off and own check passes in 70 min 32 s; layouts equal the working build's"
grade_start,mimo_tile,8_detail_place,-16.7,-160.5,23.3,,,11929,1694.8,"release 1.6's RTL at 833 ps; ideal clocks; 29 failing endpoints (gradient 22, filter 5, error 2); SLVT 11.1%"
grade_start,satinwood_mimo,8_detail_place,-141.5,-6545.4,22.9,,,39367,6089.5,"release 1.6's RTL at 833 ps on release 1.6's tile views; ideal clocks; 166 failing endpoints (correlation 146, gradient tree 20); SLVT 24.8%"
grade_layout_a0,mimo_tile,final,17.0,0.0,3.4,,,11944,,"flow of release 1.6 at 833 ps; sign-off extraction; routed SLVT 7.9%"
grade_layout_a0,satinwood_mimo,final,20.6,0.0,6.4,,,43319,,"flow of release 1.6 at 833 ps, correlation flat; sign-off extraction; routed SLVT 17.5%"
grade_layout_a1,satinwood_mimo,final,3.9,0.0,6.6,,,42451,,"correlation kept apart, north strip first in each chain; sign-off's slack check +3.96 and +2.45 ps; SLVT 24.8%"
grade_layout_a1_high,satinwood_mimo,final,28.4,0.0,6.4,,,,,"a1 with the top synthesized at high effort"
grade_layout_a2,mimo_tile,final,18.4,0.0,3.7,,,11482,1656.6,"high effort, power weight 0.05, hold budgets from a1's top; starts at 63.2%; SLVT 9.1%; 118 hold cells"
grade_layout_a2,satinwood_mimo,final,18.2,0.0,6.3,,,43878,,"high effort, correlation kept apart, on a2's tile; SLVT 12.1%; edge budgets pass with 12.0 ps"
grade_layout_a2_flat,satinwood_mimo,final,24.3,0.0,7.3,,,,,"a2 with the correlation flat, for the boundary's cost (6.1 ps)"
release_1_7,mimo_tile_1200,signoff,18.6,0.0,2.4,,0,11482,1656.6,"SIGNOFF PASS with --record and --release at 833 ps; power 9.007 mW; IR 0.46%; mutants 29/30 and 11/11"
release_1_7,mimo_tile,signoff,94.6,0.0,2.4,,0,11482,1656.6,"the same layout at 909 ps: SIGNOFF PASS with --record and --release; power 8.255 mW; IR 0.43%"
release_1_7,satinwood_mimo_1200,signoff,18.4,0.0,3.1,,0,43878,6704.1,"SIGNOFF PASS with --record and --release at 833 ps; power 167.26 mW; IR 1.32%; mutants 28/30 and 20/20; flat +18.2, +1.8; views within 3.1 ps of flat; edge budgets >= 12.0 ps above"
release_1_7,satinwood_mimo,signoff,94.4,0.0,3.1,,0,43878,6704.1,"the same layout at 909 ps: SIGNOFF PASS with --record and --release; power 154.06 mW; IR 1.21%; flat +94.2, +1.8"
make_signoff_1_7,satinwood_mimo_1200,signoff,18.4,0.0,3.1,,0,227590,,"fresh clone of 040c17f: make in 9 min 57 s, layouts equal the working build's; make signoff exits 0 in 51 min 1 s, all four configurations SIGNOFF PASS and every own check passes"
landing_top_floorplan,satinwood_mimo,8_detail_place,,,,,,,,"release 1.7's top: floorplan check PASS with the keep-outs (0 rows and 0 of 44189 legalized cells in a halo); eleven spoiled inputs each fail with their expected message"
landing_top_floorplan,satinwood_mimo,8_detail_place,,,,,,,,"TILE_CHANNEL 12.096 um in a copy of the settings: outline 423.072 x 205.200 um; floorplan check FAIL on all 14 channels"
landing_top_floorplan,both,ci,,,,,,,,".ci/run on a fresh clone of a1a478d with an empty HOME: pass in 16 min 21 s; the run of 832792e stopped at the top's early sign-off on a missing tile TT view"
