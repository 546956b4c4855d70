run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_01,place,-0.670,-311.7,-0.007,0.0995,,38411,place_01_lost_exceptions.rst
place_02,place,-0.805,-168.0,-0.007,0.0995,,38191,place_02_first_full_size.rst
place_03,place,-0.364,-88.5,-0.007,0.0986,,35121,place_03_early_check.rst
place_04,place,-0.453,-97.1,-0.007,0.1000,,35160,place_04_crossings.rst
place_05,place,0.001,0.0,-0.007,0.0987,,36131,place_05_equivalence.rst
synth_02,place,-0.164,-7.29,-0.007,,,37091,synth_02_clock_groups.rst
place_06,place,-0.044,-0.098,-0.007,,,37896,place_06_scheduler.rst
cts_01,cts,0.018,0.0,0.010,,,36812,cts_01_insertion.rst
route_01,route,0.023,0.0,0.010,0,510,,route_01_pins_on_tracks.rst
route_01b,route,0.028,0.0,0.010,0,40,36746,route_01_pins_on_tracks.rst
signoff_01,signoff timing,-4.440,-887.8,-0.094,0,40,36746,signoff_01_first_timing.rst
cts_02,cts,0.019,0.0,0.010,,,38301,cts_02_extracted_insertion.rst
route_02,route,0.036,0.0,0.015,0,40,38568,cts_02_extracted_insertion.rst
signoff_02,signoff timing,-4.587,-498.8,-0.006,0,40,38568,signoff_02_routed_timing.rst
route_03,route,-0.394,-198.9,0.016,,4621,,route_03_crossing_bounds.rst
eco_01,eco,0.024,0.0,0.022,0,40,39027,eco_01_modes.rst
signoff_03,signoff (stopped),0.039,0.0,0.018,0,,39027,signoff_03_whole_run.rst
grid_01,eco,0.029,0.0,0.021,0,40,38975,grid_01_stacked_vias.rst
grid_02,eco,0.029,0.0,0.021,0,40,38937,grid_02_kit_widths.rst
signoff_04,signoff (whole),0.016,0.0,0.016,0,13,38975,signoff_04_whole_run.rst
signoff_05,signoff (drc only),,,,,0,38937,grid_02_kit_widths.rst
ck01,eco,0.023,0.0,0.019,0,40,38874,cts_03_sram_leaves.rst
ck02,eco,0.023,0.0,0.016,0,40,38925,place_07_macro_sides.rst
signoff_06,signoff (whole),0.020,0.0,0.013,0,0,38925,signoff_06_whole_run.rst
signoff_07,signoff (drc only; --seed 1),,,,,0,38925,signoff_07_review_draws.rst
signoff_08,signoff (drc only; --seed 2),,,,,0,38925,signoff_07_review_draws.rst
deck_01,kit deck (whole die; killed out of memory in front-end rules),,,,,,38925,signoff_07_review_draws.rst
deck_02,kit deck (V0 to V3 and M1 to M3; whole die),,,,,0,38925,signoff_07_review_draws.rst
mutants_02,signoff (mutants only; --seed 1),,,,,,,signoff_07_review_draws.rst
mutants_03,signoff (mutants only; --seed 1; bench with row_skip),,,,,,,signoff_07_review_draws.rst
signoff_09,signoff (bench; coverage; mutants; gatesim),,,,,,38925,signoff_09_row_skip.rst
deck_03,kit deck (M4 to V9; whole die),,,,,0,38925,signoff_07_review_draws.rst
deck_04,kit deck (front end; whole die; stopped on GATE.AUX.2),,,,,,38925,signoff_07_review_draws.rst
deck_05,kit deck (front end after GATE.AUX.2; stopped on ACTIVE.AUX.3),,,,,,38925,signoff_07_review_draws.rst
deck_06,kit deck (front end up to GATE.AUX.1; whole die),,,,,0,38925,signoff_07_review_draws.rst
deck_07,kit deck (front end after GATE.AUX.2 but ACTIVE.AUX.3 and ACTIVE.LUP.1; whole die),,,,,0,38925,signoff_07_review_draws.rst
place_08,floorplan (outline fixed at freeze),,,,,,,place_08_frozen_outline.rst
synth_03,synth,,,,,,34107,synth_03_unit_sizes.rst
place_09_alt,route (second netlist; floorplan of fe7f952; global-route repair figures),0.037,0.0,0.018,2179 tracks after repair (rerouted),93,37982,place_09_template_columns.rst
place_09_fp1,place (bank and lane regions; before timing repair),-0.807,-14.6,-0.006,,,38077,place_09_template_columns.rst
place_09_fp2,route (frozen netlist; gap and bank regions; global-route repair figures),0.040,0.0,0.016,0,40,37967,place_09_template_columns.rst
place_09_fp3,route (second netlist; gap and bank regions; global-route repair figures),0.016,0.0,0.014,0,40,38050,place_09_template_columns.rst
paths_01,worst-paths report (signoff_06 layout; sign-off's parasitics),0.022,0.0,0.014,,,38925,paths_01_signoff_06.rst
views_01,views (make views; views-check),,,,,,66227,views_01_handoff.rst
bench_01,signoff (lock; design; bench; coverage),,,,,,,mutants_04_out_of_step.rst
mutants_04,signoff (mutants only),,,,,,,mutants_04_out_of_step.rst
mutants_05,signoff (mutants only; --seed 1),,,,,,,mutants_04_out_of_step.rst
gatesim_01,signoff (gatesim only; netlists of make eco at 445706d),,,,,,,mutants_04_out_of_step.rst
signoff_10,signoff (whole; stopped after 6004 s; electrical failed),,,,,,,signoff_10_port_buffer.rst
views_02,views (make views; views-check failed in 3 of 9),,,,,,,views_02_so11.rst
cts_04,clock spread (make clock-spread; layout of 62ac806),,,,,,,cts_04_channel_skew.rst
signoff_12,signoff (whole; stopped before verdict; mutants open at 25 of 30; all other reported checks passed),,,,,,,signoff_12_stopped.rst
cts_05,finish (leaf buffers in the template regions; flow's extraction; views-check 8 of 9),0.028,0.0,0.018,,,,cts_05_leaf_regions.rst
route_04,congestion map (make congestion-picture; routing stage's guides; layout of ea516ce),,,,0,,,route_04_congestion_map.rst
views_03,views (make views; views-check 8 of 9, shift FF scan_out hold -15.5 ps; layout of 4b5f0ed),,,,,,,views_03_leaf_regions.rst
signoff_13,signoff (whole; commit 4b5f0ed; stopped after 51 min on capture setup -164 ps at SS in its timing reports),,,,,,,cts_05_leaf_regions.rst
signoff_14,signoff (whole; layout of ea516ce = 1264759; clocks failed on clock slew at TT, 71.0 ps; mutants open at 25 of 30),0.006,0.0,0.015,0,0,,signoff_14_release.rst
paths_02,worst-paths report (layout of ea516ce; sign-off's parasitics),0.007,0.0,0.015,,,,paths_02_release.rst
cts_06,finish (one SRAM a leaf, on branch leaf-regions; flow's extraction; clock slew probe 0 pins over 60 ps),0.018,0.0,0.021,,,,cts_06_sram_leaves.rst
views_04,views (make views; views-check 8 of 9, shift FF scan_out hold -3.9 ps; layout of 1189b76),,,,,,66227,views_04_release.rst
signoff_15,signoff (whole; layout of 1189b76; SIGNOFF OPEN with mutants alone open at 25 of 30; clock slew 45.7 ps),0.027,0.0,0.013,0,0,,signoff_15_release.rst
paths_03,worst-paths report (layout of 1189b76; sign-off's parasitics),0.027,0.0,0.013,,,,paths_03_release.rst
views_05,views (ECO repairs the scan outputs against the latest sclk sink; views-check 9 of 9; layout of 88d7328),,,,,,66227,views_05_scan_out_hold.rst
signoff_16,signoff (partial: 12 checks passed, goals in error for want of the bench in the list, then passed with it; layout of 88d7328),0.027,0.0,0.013,0,0,,signoff_16_partial.rst
signoff_17,signoff (whole; release 1.0; layout of 6e1f154; SIGNOFF OPEN with mutants alone open at 25 of 30; .ci/run passed first in the same clone),0.027,0.0,0.013,0,0,,signoff_17_release.rst
paths_04,worst-paths report (layout of 6e1f154; sign-off's parasitics),0.027,0.0,0.013,,,,paths_04_release.rst
views_06,views (release 1.0; views-check 9 of 9; layout of 6e1f154),,,,,,66227,views_06_release.rst
eco_02,eco (mended RTL; scan_en on sclk in shift with a false path into the controllers' synchronizers; the early sign-off on its placement failed constrained),0.023,0.0,0.021,0,40,,eco_02_mends_and_scan_en.rst
eco_03,eco (mended RTL; scan_en's 1.0 ns bound into the controllers' synchronizers; shift setup -4.391 ns on that bound alone),0.017,0.0,0.021,0,40,,eco_02_mends_and_scan_en.rst
views_07,views (layout eco_03; views-check 9 of 9; the bad view caught),,,,,,66227,views_07_mended_layout.rst
signoff_18,signoff (whole; layout eco_03 of 28511ab; clocks failed on slew at TT, 60.4 ps at 2 pins; slack open on the scan_en bound alone; mutants open at 24 of 30),-4.417,-8.728,0.0115,0,0,,signoff_18_mended.rst
cts_07,cts (clock stage alone on eco_04's placement: as before; 45 ps slew aim; 40 ps; 40 sinks a leaf; pclk insertion 389.9 / 369.7 / 370.4 / 373.5 ps on estimates),,,,,,,cts_07_sram_leaf_reach.rst
eco_04,eco (disabled-camera mend; SRAM leaves within 20 um; 40 sinks a leaf; worst clock pin 46.0 ps at TT on the flow's extraction; shift setup -4.194 ns on the scan_en bound alone),0.0178,0.0,0.0211,0,40,39175,cts_07_sram_leaf_reach.rst
views_08,views (layout eco_04; views-check 9 of 9; the bad view caught),,,,,,,cts_07_sram_leaf_reach.rst
ci_01,ci (.ci/run on a fresh clone of fc068e6; 10 passed in 3064 s beside other runs),,,,,,,ci_01_fresh_clone.rst
bench_02,bench (scenario window_columns in the lane_overflow run; a hand-written column-3 copy of mutant 2 caught; sign-off's own mutant 2 was not),,,,,,,bench_02_window_columns.rst
bench_03,bench (window-address reset and unrequested-count faults, each alone: ring and reset_pclk fail on them with the checks of f349826; all 12 runs pass on the unchanged RTL),,,,,,,bench_03_register_faults.rst
signoff_20,signoff (partial: lock design bench coverage mutants at cb24024; mutants open at 24 of 30 with signoff_18's survivors),,,,,,,signoff_19_partial.rst
signoff_19,signoff (partial: clocks slack electrical on eco_04; electrical passed; slack open on the scan_en bound alone; stopped before the clock check ended),-4.220,,,,,,signoff_19_partial.rst
eco_05,eco (capture rotation in the prediction round; whole flow from synthesis at ad2352b; worst clock pin 48.4 ps at TT on the flow's extraction; shift setup -4.172 ns on the scan_en bound alone),0.0209,0.0,0.0216,0,40,39165,eco_05_capture_rotation.rst
views_09,views (layout eco_05; views-check 9 of 9; the bad view caught; tightest setup +4.3 ps at SS),,,,,,,eco_05_capture_rotation.rst
signoff_21,signoff (whole; layout eco_05 at ad2352b; SIGNOFF FAIL: electrical on the test_mode net and two hold buffers at SS and TT, gatesim on late_prediction's time limit, clocks only on the stale slew row; slack open on the scan_en bound; mutants open at 25 of 30),-4.205,,0.0157,0,0,,signoff_21_eco05.rst
ci_02,ci (fresh clone of 5e8c27b with nothing else running; 10 passed in 2903 s),,,,,,,ci_02_fresh_clone_alone.rst
ci_03,ci (fresh clone of f349826 with nothing else running; 10 passed in 2179 s; mutants 25 of 30 as in signoff_21),,,,,,,ci_03_fresh_clone_alone.rst
gatesim_01,gatesim (alone; layout eco_05 rebuilt at f349826, same DEF; all 12 runs pass from 4 starts on both netlists; fails only on the pending row of the time-out with nothing under it; row removed),,,,,,,gatesim_01_eco05_new_checks.rst
ci_04,ci (fresh clone of 585f634 with nothing else running; 10 passed in 1984 s; mutants 25 of 30),,,,,,,ci_04_fresh_clone_alone.rst
eco_06,eco (capture engines idle through an fclk reset; constant-net electrical repair; ECO slew target 260 ps; router marker step; whole flow at 7a723de; shift setup -4.190 ns on the scan_en bound alone),0.0319,0.0,0.0218,0,40,39219,eco_06_fclk_capture_reset.rst
ci_05,ci (fresh clone of 7a723de with nothing else running; 10 passed in 2020 s; bench runs 124 s; mutants 25 of 30),,,,,,,ci_05_fresh_clone_alone.rst
views_10,views (layout eco_06; views-check 9 of 9; the bad view caught; tightest setup +3.6 ps at SS and hold +8.5 ps at FF),,,,,,,eco_06_fclk_capture_reset.rst
signoff_22,signoff (whole; layout eco_06 at a86bd65; SIGNOFF OPEN: 26 passed; electrical and gatesim pass; slack open on the scan_en bound at -4.204 ns SS; mutants open at 25 of 30),-4.204,,0.0143,0,0,,signoff_22_eco06.rst
bench_04,bench (fclk reset check in reset_fclk: fails on the RTL before 659233c with stray completes of slots 12 and 10 and slot 21 late; all 12 runs pass with the mend),,,,,,,bench_04_fclk_capture_reset.rst
