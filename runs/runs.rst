Runs
====

Every run was made on this repository's flow with 3 to 8 threads (12 for the top's detailed routing from r14 on), in func mode at SS with ideal clocks unless the record says otherwise. Hold before a clock tree is shown for completeness only, and hold after it is at FF. DRC is the detailed router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - slice, top
     - synthesis
     - 
     - 
     - 
     - not run
     - not run
     - slice 40,343 cells at 32 streams, 36,961 at 24; top 26,428
     - r01_trial_synthesis.rst
   * - r02
     - slice
     - placement
     - +146.2 ps
     - 0
     - -7.8 ps
     - not run
     - not run
     - 58% of 102.92 x 178.47 um
     - r02_slice_place_plan_outline.rst
   * - r03
     - top, RTL
     - bench
     - 
     - 
     - 
     - 
     - 
     - 7 of 11 runs passed, then 11 after the fixes
     - r03_bench_slot_loop.rst
   * - r04
     - slice
     - placement
     - +138.1 ps
     - 0
     - -3.7 ps
     - not run
     - not run
     - 52% of 102.92 x 201.96 um
     - r04_slice_place_outline.rst
   * - r05
     - top
     - placement
     - +19.1 ps
     - 0
     - +11.2 ps
     - not run
     - not run
     - 495.8 x 270.0 um, own cells 11.9% of the free area
     - r05_top_place.rst
   * - r06
     - both
     - own checks
     - 
     - 
     - 
     - 
     - 
     - each check failed once on a wrong input
     - r06_own_checks.rst
   * - r07
     - slice
     - detailed route
     - -2.0 ps at global route
     - 0
     - +8.1 ps
     - 0
     - 0 (database of that run not kept)
     - 55.2% of 102.92 x 201.96 um, 46,403 cells
     - r07_slice_cts_route.rst
   * - r08
     - top
     - global route
     - -198.5 ps at global route (-76.6 ps after the tree)
     - -930.6 ps
     - -82.1 ps
     - 0
     - not run
     - 13,511 hold buffers
     - r08_top_cts.rst
   * - r09
     - both
     - own checks
     -
     -
     -
     -
     -
     - simulations pass on the netlists after global route and the tree; physical checks on stand-ins
     - r09_own_checks_netlists.rst
   * - r10
     - slice
     - sign-off
     - +8.7 ps
     - 0
     - +4.5 ps
     - 0
     - 0 judged
     - 55.16%, SIGNOFF FAIL (structure, port skew, IR 0.659%, record)
     - r10_slice_signoff.rst
   * - r11
     - slice
     - sign-off, frozen outline
     - +13.1 ps
     - 0
     - +1.4 ps
     - 0
     - 0 judged
     - 53.01% of 109.728 x 193.59 um, 41,734 cells; SIGNOFF PASS
     - r11_slice_frozen_outline.rst
   * - r12
     - top
     - detailed route, first passes
     - -84.0 ps at global route (+0.2 ps after the tree)
     - -88.6 ps
     - -81.5 ps at global route (+4.5 ps after the tree)
     - 0
     - 17,247 after the first pass
     - 5,675 hold buffers; 523.37 x 261.63 um
     - r12_top_frozen_outline.rst
   * - r13
     - both
     - own checks
     -
     -
     -
     -
     -
     - simulations pass on the final slice and the top after global route; flat timing and IR not run
     - r13_own_checks_final.rst
   * - r14
     - top
     - final database and GDS, threshold-swap ECO
     - -61.4 ps, extracted (-159.4 ps before the ECO)
     - -1,384.8 ps
     - -86.4 ps at FF, extracted
     - 0
     - 0
     - 71.39% of 523.37 x 261.63 um with the slices as macros, 46,547 cells
     - r14_top_first_route.rst
   * - r15
     - top
     - global route, judged there
     - +5.0 ps at global route (+1.9 ps after the tree)
     - 0
     - -26.1 ps at global route (+4.5 ps after the tree)
     - 0
     - not run
     - 5,695 hold buffers after the tree, register clock 552 to 676 ps at SS
     - r15_top_clock_branches.rst
   * - r16
     - top
     - final database and GDS, whole sign-off run
     - -88.3 ps at sign-off (-161.5 ps extracted before the ECO)
     - -173.8 ps
     - -55.3 ps at FF at sign-off
     - 0
     - 0
     - 71.33% of 523.37 x 261.63 um with the slices as macros, 45,897 cells; SIGNOFF FAIL, 23 checks passed
     - r16_top_signoff.rst
   * - r17
     - top
     - global route, judged there
     - -4.7 ps at global route
     - -16.7 ps
     - -11.0 ps at FF at global route
     - 0
     - not run
     - channels obstructed on M3 and M5, no pin over the slew limit
     - r17_top_channel_layers.rst
   * - r18
     - top
     - detailed routing, stopped
     - +1.6 ps at global route
     - 0
     - -1.3 ps at FF at global route
     - 0
     - 35 to 43 markers from the 4th to the 18th iteration
     - PLL bump, SRAM grid, nine core_clk chains, tree reworked, 45 gated leaf-buffer inputs over the slew limit at global route
     - r18_top_bumps_tree.rst
   * - r19
     - top
     - global route, judged there
     - +1.7 ps at global route
     - 0
     - +5.0 ps at FF at global route
     - 0
     - not run
     - register latency 550 to 754 ps at SS at global route, 19 gated leaf inputs up to 325.3 ps; 6,903 hold cells (+1.0% area) at the tree stage
     - r19_top_branch_stages.rst
   * - r20
     - top
     - detailed routing, stopped after its first iteration
     - +10.4 ps at global route
     - 0
     - -23.4 ps at FF at global route (TNS -65.8 ps)
     - 0
     - 16,810 after the first iteration
     - copied clock roots, no pin over the slew limit; 4 port registers over the window at SS (+109.0 ps); register latency 557 to 795 ps at SS
     - r20_top_root_copies.rst
   * - r21
     - top
     - clock tree, judged there
     - +5.3 ps at the tree stage
     - 0
     - +4.6 ps at FF at the tree stage
     - not run
     - not run
     - stage estimate 55 ps: register latency 557 to 697 ps at SS, facing registers up to 95 ps from the boundary mean
     - r21_top_branch_taps.rst
   * - r22
     - top
     - clock tree, judged there
     - +2.6 ps at the tree stage
     - 0
     - +5.0 ps at FF at the tree stage
     - not run
     - not run
     - late branches planned again: register latency 566 to 722 ps at SS
     - r21_top_branch_taps.rst
   * - r23
     - top
     - sign-off (SIGNOFF OPEN, 25 passed; slack, clocks, electrical and ir open)
     - -1.4 ps at sign-off (+1.5 ps at global route)
     - -2.0 ps
     - -8.9 ps at FF at sign-off, 5 endpoints (+3.8 ps at global route)
     - 0
     - 0 after 7 iterations
     - six branches a tap; 46,172 cells, 96,504 um2; port skew 58.1 ps, 35 clock pins over 60 ps at TT, 25 slew pins, IR VDD 2.04%
     - r21_top_branch_taps.rst, r23_top_routed.rst
   * - r24
     - top
     - sign-off of an ECO with new cells on r23's routing (SIGNOFF FAIL, 22 passed; not adopted)
     - +21.6 ps at sign-off
     - 0
     - -39.9 ps at SS and -27.1 ps at FF at sign-off, 9 scan-in endpoints
     - not reported
     - 0 in the router's report; sign-off's routing and drc checks fail and lvs finds 441 shorts
     - 47,617 cells, 96,649 um2; clocks met (port skew, clock slew at TT), 1 slew pin, IR VDD 2.04%
     - r24_top_eco_rounds.rst
   * - r25
     - top
     - detailed routing, iteration 4 (19 violations), then lost with its machine
     - +1.2 ps at global route
     - 0
     - +13.3 ps at SS, +7.8 ps at FF at global route
     - 0
     - not finished
     - 120 clock slew buffers, 6,701 + 1,501 hold buffers; port skew 50.8 ps at global route; grid with 2.0 um M8 and M9 straps
     - r25_top_rebuild_grid_tree.rst
   * - r26
     - slice, top
     - slice: final, SIGNOFF PASS; top: detailed routing (0 violations), final stage and sign-off without the ECO stage
     - top -64.0 ps (+1.2 ps at global route); slice +13.1 ps
     - top -125.2 ps
     - top met at SS, TT and FF at sign-off; slice +1.4 ps at FF
     - 0
     - 0
     - top 96,719 um2 with slices (71.5%); IR VDD 1.27%, VSS 1.17%
     - r26_top_clean_rebuild_routed.rst
   * - r27
     - top
     - ECO stage completed on r26's routing (two rounds, each a plain detailed route to 0 violations), final stage, sign-off
     - +5.3 ps at SS after the ECO (clock round's routing -149.6 ps)
     - 0
     - met at SS, TT and FF at sign-off (+2.9 ps at FF)
     - 0
     - 0
     - 48,488 cells, 96,747 um2 with slices (71.5%); 281 cells added by the ECO; 6 slew pins left on the row crossings
     - r27_top_eco_routed.rst
   * - r28
     - top
     - electrical ECO round on r27's ECO database (two runs, both stopped in detailed routing: DRT-1231, then 165 markers); clock-leaf SLVT swap at the end of the timing round, final stage, sign-off
     - +5.3 ps at SS
     - 0
     - met at SS, TT and FF at sign-off (+2.9 ps at FF)
     - 0
     - 0 (the electrical round's stalled route: 165 and 172 markers, not kept)
     - as r27, one clock buffer to SLVT; clock slew at TT 59.86 ps; 6 slew pins left on the row crossings
     - r28_top_electrical_round.rst
   * - r29
     - top
     - trial outside the flow: incremental detailed route (single-step mode) after eight driver swaps on r28's ECO database
     - 
     - 
     - 
     - 0
     - 282 after the incremental step, 0 after two marker steps; 65 minutes at 12 threads
     - not timed
     - r29_top_incremental_route_trial.rst
   * - r30
     - top
     - global and detailed routing from r26's tree with each slice-row crossing placed at its nearest channel's mouths (two earlier global routing runs stopped at the supply check); ECO stage started, not finished
     - -47.0 ps at SS, routed (global route -4.2 ps)
     - -591.9 ps
     - -4.7 ps at SS, +2.5 ps at FF, routed
     - 0
     - 0
     - 44,228 top cells without taps, 9,010 um2 (r26 44,054, 8,990 um2); crossings at most 250.3 ps of slew routed (r26 472.0 ps); 73 slew pins in the bands
     - r30_top_crossings_channel_mouths.rst
   * - r31
     - slice
     - whole flow and sign-off from an empty build folder with the engine's drop mend
     - +15.8 ps at SS, sign-off
     - 0
     - +1.3 ps at FF, sign-off
     - 0
     - 0
     - 53.45% of 109.728 x 193.59 um, 5,651.7 um2 of cells; SIGNOFF PASS, 28 checks
     - r31_rtl_mends_rebuild.rst
   * - r31
     - top
     - placement to detailed routing from an empty build folder with the crossing and TAP mends; the ECO stage failed (837 markers after DRT-1231 twice); final stage and sign-off without the ECO in a scratch folder
     - +28.6 ps at SS routed; +19.6 ps at sign-off without the ECO
     - 0
     - -9.0 ps at FF at sign-off without the ECO (5 endpoints), +7.9 ps at SS
     - 0
     - 0 routed; 837 in the ECO's route
     - 47,757 cells with taps, 71.52% of the core with the slices; SIGNOFF FAIL, 24 checks passed, without the ECO
     - r31_rtl_mends_rebuild.rst
   * - r32
     - top
     - r31's routed top through the ECO stage, each round routed from guides with every signal wire removed, the final stage with one hold swap, GDS, views and a recorded whole sign-off
     - +22.3 ps at SS, sign-off
     - 0
     - +0.9 ps at FF, sign-off
     - 0
     - 0 after each ECO round
     - 47,947 cells with taps, 71.54% of the core with the slices; SIGNOFF PASS, 29 checks
     - r32_top_eco_from_guides.rst
   * - r33
     - slice
     - r31's routed slice through the ECO stage with its new hold swaps (77 cells to RVT), final stage, views and a recorded sign-off
     - +15.8 ps at SS, sign-off
     - 0
     - +8.1 ps at FF, sign-off
     - 0
     - 0
     - 53.45% of 109.728 x 193.59 um; SIGNOFF PASS, 28 checks
     - r33_crossing_reset_mend_relayout.rst
   * - r33
     - top
     - whole flow from synthesis with the crossing mend and the clock tree's facing-register round, ECO stage, final stage, GDS, views and a recorded whole sign-off
     - +20.3 ps at SS, sign-off
     - 0
     - +0.7 ps at FF, sign-off
     - 0
     - 0 routed and after each ECO round
     - 48,348 cells with taps, 71.56% of the core with the slices; SIGNOFF FAIL, 28 checks passed, IR VDD 1.885% against 1.8%
     - r33_crossing_reset_mend_relayout.rst
   * - r34
     - top
     - whole flow from synthesis with the held crossing data, the SRAM grid halos and the slice clock branches, ECO stage (timing round run again by hand after a repeater stop), final stage, GDS, views and a recorded whole sign-off
     - +12.3 ps at SS, sign-off
     - 0
     - +3.4 ps at FF, sign-off
     - 0
     - 0 routed and after each ECO round
     - 48,059 cells with taps, 71.57% of the core with the slices; SIGNOFF FAIL, 25 passed, port skew 62.3 ps at SS, one slew pin 322.5 ps, IR VDD 1.487%
     - r34_held_crossing_data_grid_halo_relayout.rst
   * - r35
     - slice, top
     - both levels from the RTL at make's default 4 threads (12 for routing), ECO stage in one piece past the bracketed clock stage names, final stage, GDS, views and recorded sign-off of both levels
     - slice +15.8 ps, top +18.4 ps at SS, sign-off
     - 0
     - slice +8.1 ps, top +3.3 ps at FF, sign-off
     - 0
     - 0 routed and after each ECO round
     - slice 45,519 cells with taps, 53.45%, SIGNOFF PASS, 28 passed; top 48,203 cells with taps, 71.58% of the core with the slices, SIGNOFF FAIL, 27 passed, port skew 60.6 ps at SS (pending) and a stale electrical pending row
     - r35_clean_rebuild_eco_stage_names.rst
   * - r36
     - top
     - ECO stage run again from r35's route with earlier branch taps for late facing registers and the port-clock step, final stage, GDS, views and a recorded whole sign-off
     - +18.4 ps at SS, sign-off
     - 0
     - +4.0 ps at FF, +3.5 ps at SS, sign-off
     - 0
     - 0 after each ECO round
     - 48,209 cells with taps, 71.58% of the core with the slices; SIGNOFF PASS, 29 passed, port skew 48.0 ps at SS; make phys-floorplan 56.0 ps at u_slice1 and 58.9 ps at u_slice2 against 55.6 ps
     - r36_port_clock_swaps_branch_taps.rst
