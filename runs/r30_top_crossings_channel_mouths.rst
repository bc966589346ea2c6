r30 Slice-row crossings laid through the channel mouths before global routing
==============================================================================

r28 left 6 pins over the 320 ps slew limit, all at the far ends of nets that cross the slice row, and an ECO round on the routed database could not reroute them. This run moves the fix ahead of routing: the global routing stage now places the two ends of every crossing at the mouths of the nearest channel, and the top was rebuilt from r26's clock tree stage through global and detailed routing. The ECO stage, with a new step for the slice-boundary clock window, follows from this routing.

Cause
-----

The crossings do not run over the slices. Read from r26's guides, every M7 segment that spans the slice row lies in a channel (x 162 to 167, 277 to 288 and 399 to 404 um) and none over a slice's interior, although the slices' abstract obstructs M1 to M6 only and the global router's M7 resources cover the whole die (812,202 of 1,198,467 after derating, 32.2% less). A global route of r26's database with M7 closed in the channels as well put the crossings through the slices' unobstructed 1.08 um edges on M3, M5 and M7, again never over an interior, and a trial with the other global router (-use_cugr) did lay M7 over the slices but left 20,083 overflows. So the global router, as used here, treats a slice's interior as closed on M7 too, and every crossing must reach a channel. In r26's routing the router did that inside the bands::

    net       pins x (um)    M7 column   M2-M6 um   slew at SS, route extraction
    net9308   235.8, 235.3   277.65       86.6      407.0 ps
    net9314   234.9, 234.7   279.95       98.7      368.6 ps
    net9315   235.8, 235.3   277.78       87.8      340.2 ps
    net9432   258.5, 258.3   277.71       42.9      472.0 ps
    net5511   258.5, 264.9   282.77       58.8      431.5 ps
    net9319   372.6, 369.6   400.14       62.8      355.0 ps
    net9313   279.1, 278.7   278.48        1.3       99.5 ps

A crossing whose pins already stood at a channel (net9313) read 99.5 ps. The ECO's slew repair then cut the slow crossings behind new BUFx2 repeaters, sized without their wires, which is how r28's six pins arose.

Fix
---

After the placement-estimate repair and legalization, the global routing stage finds every signal net with its driver in one band and a load in the other (24 on this database), picks the channel that adds the least wire in the bands, and places the crossing's two ends in the band rows at that channel's mouths, 1.5 um outside the row, up to five per channel 1.5 um apart. Where the crossing is a lone pair of repeaters (22 nets) the pair is moved and the driver takes BUFx16f; otherwise (2 nets) a BUFx6f receiver and a BUFx16f driver are inserted. The span net is kept from repair (dont_touch), so that no later repair buffers it on an estimate that cannot see the channel. The channel regions closed to the global router on M3 and M5 now reach 2 um into each slice, because a global routing cell that straddled u_slice0's free edge kept M3 open, and a trial put three crossings on 200 um of M3 there (320 to 341 ps estimated).

Two stage runs stopped at the stage's own supply check (FLOW ERROR: 56 supply pins are unconnected): first because the moved and inserted cells had no supply connection, and then because global_connect skips a cell kept from repair (ODB-0383). The cells are now connected after their placement, and only the span nets are kept from repair.

The ECO stage's clock round gains a step for the port-register clock window at the slice boundaries (make phys-floorplan). It takes the top registers that face each slice, with the slice's 2,502 port registers at the clock round's estimate, and gives every facing register that lies more than the 55.6 ps limit less 8 ps before that boundary's mean a BUFx4f in front of its clock pin, one for each leaf net (about 15 ps at SS). On r27 the earliest facing registers, the distributor's copy registers and the payload chain's first stage, lay up to 71 ps before the mean.

Results
-------

`make top-route` from r26's clock tree stage (commit 27852ee), at the pinned 4 threads for global routing and 12 for detailed routing. The global routing stage found the same 24 crossings, and every span's guide is one M7 column with at most 10 um of other layers (reports/grt_crossings.rpt)::

    net9308 moved driver wire9319 235.8 south, 1 far sinks at 235.3, channel 285.1, span net9308
    net5511 inserted driver place5511 258.5 south, 1 far sinks at 264.9, channel 286.6, span crossing_span18420
    guides: net9308 M7 201.8 um, M6 9.1 um, M2 to M5 1.1 um each

Detailed routing ended with 0 violations in 78.6 minutes (r26: 81). With route.spef, extracted after routing, the 27 nets that have pins in both bands (the 24 crossings and three clock trunk nets) read at most 250.3 ps of slew at SS (net9315), and the spans that r26 had over the limit read 95 to 250 ps::

    net        r26 route   r30 route
    net9308    407.0 ps    101.1 ps
    net9314    368.6       220.3
    net9315    340.2       250.3
    net9432    472.0       108.6
    net5511    431.5        95.7 (crossing_span18420)
    net9319    355.0        95.5

.. list-table::
   :header-rows: 1

   * - Stage
     - r26
     - r30
   * - global route before repair, setup at SS
     - -103.8 ps, TNS -2,450.8 ps
     - -56.8 ps, TNS -1,281.2 ps
   * - global route after repair, setup at SS / hold at FF
     - +1.2 ps / +7.8 ps
     - -4.2 ps on 3 endpoints (func_live_q to u_distributor.g_copy[0].data_q) / +3.1 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 0 violations, 81 min
     - 0 violations, 78.6 min
   * - routed setup at SS (route.spef)
     - -64.0 ps, TNS -125.2 ps
     - -47.0 ps, TNS -591.9 ps, worst bist_mode_stage2_q into the control queue SRAM's write data
   * - routed hold at SS / FF
     - -10.1 ps / +1.9 ps
     - -4.7 ps / +2.5 ps
   * - crossings over 320 ps, routed
     - 6, worst 472.0 ps
     - 0, worst 250.3 ps
   * - pins over 320 ps at SS, routed
     - 111
     - 73, none on a crossing, worst _28085_/A at 418.7 ps
   * - register clock at SS, min / mean / max
     - 501.8 / 563.0 / 655.1 ps
     - 514.5 / 568.0 / 646.6 ps

The routed setup misses and the 73 slew pins are in the bands, the kind that r27's ECO closed on r26 (111 slew pins to the 6 crossings). As far as it had run when this record was written, the ECO's clock round made 64 threshold swaps, left every slice branch unchanged, and its new window step found 235, 2, 102 and 222 facing registers before their window at u_slice0 to u_slice3 (boundary means 597.2, 588.3, 588.8 and 596.5 ps at SS) and delayed 561 of them on 79 leaf nets. With the clock-leaf buffers and the slew repair, it added 204 cells and routed 397 changed nets and 3,532 nets over changed cells again. Its detailed route stopped 19 minutes in on DRT-1231 at u_egress_buffer.g_entry[0].value_q[134]_reg/SE, a pin that the round did not change, and the stage started the route again with the wires of the 5 nets on that register taken off, which is the case that stalled in r28.

The ECO stage had not finished when this record was written, so nothing of r30 has been through the final stage or sign-off. The ECO stage takes two whole detailed routes (r27: the clock round alone ran for about 3.5 hours), so the ECO, final stage and sign-off of this routing follow in a later run. The run's slew figures were read in a session of their own with sign-off's constraints and the stage's route.spef at SS, outside the flow.
