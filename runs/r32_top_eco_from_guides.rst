r32 Top ECO routed from guides, final stage and whole sign-off of the mended top
================================================================================

r31's routed top (commit c56d3f2, same RTL, constraints and slice) was taken through the ECO stage again with each round's detailed route started from guides with every signal wire removed (commit 23e0674), and a repeater for a long wire that the clock round's repair left over the slew limit (commit 668e63f). Flow at 8 threads, 12 for the ECO stage's routes.

ECO stage
---------

In r31 the clock round released only the 2,897 nets around its 163 changed cells. Its route stopped twice on DRT-1231 and then held 837 markers, of which 421 named a clock net, most of them the clock roots (clknet_0_*, delaynet_*, core_clk_regs) that carry the tree's non-default rule of double spacing, on M2 beside the rails. Those nets could not move their access past the wires held in place around them. Routed from guides with every signal wire removed, both rounds follow the route stage's course.

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Detailed route, violations by iteration
     - Time
   * - clock
     - 5 threshold swaps, 30 slice-boundary window buffers (86 and 95 facing registers at u_slice0 and u_slice1), 9 clock-leaf buffers, slew repair; 163 cells added, 360 nets changed, 45,430 unchanged nets routed again from their guides
     - 17,244, 2,139, 1,316, 43, 2, 2, 0
     - 3,169 s for the round
   * - timing
     - 8 threshold swaps, 10 early port registers delayed (2 buffers), one slew repeater (_44800_/A), hold repair; 27 cells added, 53 nets changed, 45,764 unchanged nets routed again
     - 17,354, 2,062, 1,204, 22, 1, 1, 0
     - 2,668 s for the round

.. list-table:: Flow extraction, setup at SS / hold at TT / hold at FF
   :header-rows: 1

   * - Database
     - Figures
   * - route (r31)
     - +24.6 / -1.0 / -9.0 ps
   * - clock round, routed, after 8 slew drivers took SLVT
     - +24.6 / -1.2 / -12.2 ps; port skew 51.9 ps at SS, 0 of 870 port registers over 55.55 ps; one pin over the slew limit (_44800_/A, 417.9 ps)
   * - timing round, routed
     - +27.2 / +5.0 / +0.9 ps; port skew 52.1 ps at SS, 0 of 870 over 55.55 ps; 0 pins over the slew limit after one driver took SLVT; no last threshold swap

The first timing round routed to 0 markers and then stopped in its own changes report on a count that only the clock round set; the report was mended and the round run again from the clock round's database (commit 668e63f). The clock round's database was made at commit 23e0674, and its digest was written again for commit 668e63f, whose clock round is the same.

Final stage
-----------

`make top-final top-gds top-views` (final 152 s with the hold swap below, GDS 35 s, a Liberty view a corner in about 37 s). After fill the final stage's extraction read hold -1.2 ps at SS on one scan path, u_free_report.stream_q[5] to u_distributor.g_copy[1].data_q[154]/SI, against +3.7 ps in the ECO stage's last extraction. A first whole sign-off of this database (not recorded, stopped after the slack check) failed slack on the same path by 1.172 ps in func, shift and mbist at SS, and passed electrical (19 of 19), clocks, crossings (13 of 13), lvs, grid, power and the rest that had run.

The final stage now gives the cells on a path that misses hold at SS or FF on its own extraction their RVT flavour where setup at SS keeps 30 ps, and writes the database, DEF and netlists again from it (commit 148e16e). The launching flop took SDFHx1_ASAP7_75t_R, with 740.2 ps of setup slack, and the final stage then read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +32.2 ps
     - +3.7 ps
   * - FF
     - +291.7 ps
     - +0.9 ps

47,947 cells with taps, 71.54% of the core with the slices; 413 of 43,792 logic cells SLVT (0.9%).

Top sign-off
------------

`signoff run -j 10 signoff/txs_top.toml --record` from the tree of commit 148e16e, with the pending rows txs_top:slack, txs_top:clocks and txs_top:electrical removed, 25 minutes::

    SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=28502 die_area_um2=1.3693e+05 core_area_um2=1.3524e+05 cell_area_um2=7099.5 wire_length_um=7.3497e+05 power_mw=170.1 period_ns=1.111 setup_slack_ns=0.022269 hold_slack_ns=0.000944 timed_endpoints=64865 exceptions=17 excepted_endpoints=1314

.. list-table::
   :header-rows: 1

   * - Check
     - r32
     - r31 routed, no ECO (not recorded)
   * - setup, every mode
     - +22.3 ps at SS in func (egr_ready to u_egress_buffer.u_out_gate.u_icg/ENA), +32.2 ps in mbist
     - +19.6 ps
   * - hold, every mode
     - +0.9 ps at FF and +5.0 ps at TT (u_free_report.taken_q[3] to u_distributor.g_copy[2].data_q[26]/SI), +3.7 ps at SS
     - -9.0 ps at FF on 5 endpoints
   * - clock slew at TT
     - 59.65 ps on u_free_report.stream_q[0]_reg/CLK, none of 9,819 pins over 60 ps
     - 130.8 ps, 52 pins over
   * - port skew, core_clk
     - 52.0 ps at SS, 47.5 ps at TT, none of 869 over 55.55 ps
     - 50.1 ps at SS
   * - signal slew
     - none over 320 ps; worst _26772_/Y 318.6 ps at SS
     - 93 pins over at SS
   * - IR drop, VDD / VSS
     - 1.448% at the descriptor SRAM / 1.228% against 1.8%
     - 1.259% / 1.141%
   * - crossings, lvs, drc (287 of 1,431 windows), routing, grid, gatesim, equiv, rtl, bench, mutants, levels, goals
     - pass
     - pass, levels and record failed in the scratch folder

runs/signoff.csv holds these figures for the top. The simulations on this final netlist with the r31 slice pass (make sim): 34 chains of 910 to 913 flops in the slices, 1,069 to 1,071 in the top's core_clk chains and 123 in its fab_clk chain, compared with the placement report; memory BIST on 18 macros with a planted fault found on each macro's own FAIL bit; no control output unknown in 900 core_clk cycles from E6, on the RTL and on the netlist.

Physical checks
---------------

`make phys THREADS=8` on r32's final databases and its sign-off parasitics (the IR part reads the sign-off run's report), 27 minutes: 2 of 3 checks failed, both on the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - r32
   * - flat timing, setup
     - met in func, shift and mbist at SS and FF; func +7.0 ps at SS, mbist +20.0 ps
   * - flat timing, hold
     - met at SS in every mode (+3.7 ps); at FF -1.9 ps on 11 endpoints (TNS -6.3 ps) in every mode, all inside u_slice0 and u_slice1: u_tree.stage1_moved_q[167] to u_merge.last_served_q[3] (-1.9 and -1.5 ps), an engine's pace_q[1] to u_config.rdata_q[5] (-1.0 and -0.6 ps), and seven more under 0.5 ps
   * - port-register clocks at the slice boundaries
     - within 62.7, 74.3, 95.5 and 83.3 ps of their mean against 55.6 ps (u_slice0 to u_slice3); the facing top registers spread over 112.5 to 133.6 ps at SS and the slices' port registers over 84.5 ps
   * - database figures
     - slice utilization 53.4%, channels 9.94 um, SLVT slice 8.7%, top 0.9%, whole design 7.1%: pass
   * - IR per slice instance at 1.25 times peak
     - pass, at most 1.947% (u_slice2 VDD) and 1.746% (u_slice0 VSS) against 3%

The flat hold misses lie on paths that the slice's own sign-off meets at +1.3 ps at FF: the slice keeps less hold margin than flat timing takes from the top's clock at its pin.
