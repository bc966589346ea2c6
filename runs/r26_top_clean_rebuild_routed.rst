r26 Both levels rebuilt from an empty build folder, the top routed on the new grid
================================================================================

Both levels were built by make from an empty build folder with the flow of commit 7f708b1 (flow files as in a4d87dd): make slice-final slice-views slice-port-clocks at 8 threads, then make top-gds top-views at 4 threads, with 12 for the top's detailed routing and ECO. The slice was signed off on this build. The top was routed in detail for the first time with the 2.0 um M8 and M9 straps, the 65 ps tree slew limit and the boundary hold margins of r25. Its routed database was also put through the final stage directly, without the ECO stage, in a scratch copy of the build folder (FINAL_SOURCE=route), and `signoff run` was run on that copy, to read the new grid and tree at sign-off while the ECO stage ran on the main build.

Slice
-----

The slice repeats r11 in every figure that its stages report: setup +13.1 ps at SS, hold +1.4 ps at FF at sign-off, 44,606 cells, utilization 53.01%, port-register clock arrival 268.1 ps mean at SS and 173.9 ps at FF. Detailed routing took 63 minutes at 8 threads on this machine, against 31 minutes for the same stage in the previous rebuild::

    SIGNOFF PASS txs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.013101 hold_slack_ns=0.001431 timed_endpoints=35163 ...

Top through global routing
--------------------------

Every stage up to global routing equals r25, which ran the same flow at the same thread counts on another machine: setup +4.0 ps at SS after the tree, and at global routing setup +1.2 ps at SS, hold +13.3 ps at SS and +7.8 ps at FF, 1,501 hold buffers, no overflow, and port skew 50.8 ps with none of 872 port registers over 55.55 ps::

    corner SS setup_wns 1.2 setup_tns 0.0 hold_wns 13.3 hold_tns 0.0
    corner FF setup_wns 228.2 setup_tns 0.0 hold_wns 7.8 hold_tns 0.0
    port_skew SS +50.8 ps at u_register_core.ack_rdata_q[24]_reg/CLK, mean 611.8 ps, 0 of 872 port registers over 55.55 ps

The repair at global routing found 42 slew violations before repair (worst hold11817/Y at 336.6 ps) and inserted 71 buffers on them; the stage's reports show none left.

Detailed routing
----------------

Detailed routing converged in six iterations and 81 minutes at 12 threads::

    violations by iteration   16,878  1,994  1,149  19  2  0
    route: 0 violations

.. list-table:: Extracted timing after detailed routing, flow extraction
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -64.0 ps (TNS -125.2 ps)
     - -10.1 ps
   * - FF
     - +241.4 ps
     - +1.9 ps

Setup fell by 65 ps from global routing on two classes. The worst is u_distributor.count_q[0] to the enable of the control queue copy's clock gate (u_distributor.g_copy[4].u_copy_gate), which runs from the north strip down the west column through two long wire repeaters of 168 and 201 ps each, and whose gate is clocked at 331 ps against 606 ps at the launching register, because the gate sits near the root of the tree. The second is u_reset_control.bist_mode_stage2_q into the control queue SRAM's write data (-21.7 ps at wd_in[55]), through a hold delay cell of 240 ps and an AO21x1 that drives 21.4 fF at 346 ps of slew. Both are paths into the west column whose long wires the global routing estimate read shorter than the router laid them::

    Startpoint: u_distributor.count_q[0]_reg
    Endpoint: u_distributor.g_copy[4].u_copy_gate.u_icg
         1   47.3   17.9   34.0  848.6 v wire18244/Y (BUFx16f_ASAP7_75t_R)
         2    3.6   23.9  168.3 1016.9 v wire18243/Y (BUFx16f_ASAP7_75t_R)
         1   58.6   18.6   35.8 1148.8 v wire9319/Y (BUFx16f_ASAP7_75t_R)
         1    2.6   35.0  200.6 1349.5 v wire18201/Y (BUFx16f_ASAP7_75t_SL)
                          331.3 1442.3   clock network delay (propagated)
                                 -64.0   slack (VIOLATED)

Register clock arrival on the routed database is 501.8 / 563.0 / 655.1 ps (min, mean, max) at SS and 314.7 / 355.6 / 426.2 ps at FF, for 9,643 core_clk registers. Utilization is 71.5% of the top's core (96,719 of 135,238 um2, slices included).

Sign-off of the routed database without the ECO stage
-----------------------------------------------------

The final stage (fill, netlist, extraction, views) was run on route.odb in a scratch copy of the build folder, with the flow files of this commit, and `signoff run -j 8 signoff/txs_top.toml` on that copy. The copy lies outside the checkout's parent, so its lock check read no lock (N/A) and the limits are those of signoff/txs_top.limits.toml as committed. The run ended::

    SIGNOFF FAIL txs_top (not signed off): 23 passed; failed: ir, levels, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

levels failed because the scratch copy held no sign-off run of the slice beside it (the slice's own run, SIGNOFF PASS, is in the main build), and record failed because the figures recorded with r23 (setup -1.4 ps, cell area 6,857.1 um2, power) differ from this database's. drc passed on 287 of 1,431 windows with only the marker classes of stock blocks. The checks:

.. list-table::
   :header-rows: 1

   * - Check
     - r23 (after its ECO)
     - r26 (no ECO)
   * - slack
     - setup -1.4 ps at SS, hold -8.9 ps at FF
     - setup -64.0 ps at SS on 6 endpoints (TNS -125.2 ps) in func and mbist; hold met in every mode and corner
   * - electrical
     - 25 slew pins at SS, worst 401.4 ps
     - 111 slew pins at SS, 26 at TT, 24 at FF, worst wire18214/A 472.0 ps
   * - clocks
     - port skew 58.1 ps on 23 registers; 35 clock pins over 60 ps at TT, worst 81.1 ps
     - port skew 55.7 ps on 1 register (u_register_core.ack_rdata_q[24]); 15 clock pins over 60 ps at TT, worst 92.3 ps (u_distributor.g_copy[4].beat_q[0])
   * - ir, VDD / VSS at the workload's power
     - 2.04% / 1.50%
     - 1.27% / 1.17%, within the top's 1.8%
   * - passed
     - 25
     - size, structure, design, equiv, rtl, bench, crossings, coverage, placement, gatesim, lvs, grid, power, parasitics, corners, macros, exceptions, constrained, sdc, routing, mutants, drc, goals

The ir check itself reports FAIL, because the pending list still held a row for it::

    FAIL  ir           2 of 3 items passed, 2433 s
            fail pending/*: nothing fails under the pending row txs_top:ir: remove the row
            note: static, with ideal supplies: VDD at the 432 points of power.sources; VSS at the 316 points of power.sources

The row has been removed. The wider M8 and M9 straps and the second strap of each rail therefore close the top's IR share on a routed build, as the copies of r23 had predicted. Hold at FF, which r23 missed by 8.9 ps after its ECO, is met here before any ECO, which the 15 ps margin and the slice-boundary uncertainty of the global routing stage were meant to give. What is left (setup on two paths into the west column, slew on long wires, 15 clock pins and one port register) is the work of the ECO stage's clock and timing rounds.

ECO stage
---------

The ECO stage ran on the main build in parallel. Its clock round read setup -64.0 ps at SS before its edits and +13.1 ps after 27 threshold swaps, skipped no slice branch stage, gave 9 clock leaves a buffer of their own and added 148 cells (282 nets to route, 2,539 neighbours over changed cells released, 43,385 nets held as special wiring). Its first bounded detailed route went 5,089, then down to 50, 33 and 26 markers, stopping at 26 in the stubborn-tile iterations; the stage then released the 8 held nets named in the markers and started its second attempt, which had not ended when this record was written. The ECO'd database has therefore not been extracted or signed off.

Not run
-------

make phys (flat timing, port-register clocks at the slice boundaries, IR per slice instance) and make sim were not run on r26, so the pending rows phys-timing and phys-floorplan still carry r23's figures. The IR maps in runs/img/ are r23's.
