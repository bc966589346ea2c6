r17 Top channels closed below M7 for nets that cross the slice row
==================================================================

This run judged a change to the top's global routing stage. It was made from r16's cts.odb in a scratch folder, with the global routing stage of this record, at 4 threads as make runs it. The top has not been routed from it: r16 was already in detailed routing with the stage before this change, and its sign-off run came first.

Cause
-----

The slices leave the top M1 to M6 only in the three channels between them and in the 1.08 um that each slice's obstructions leave free along its east and west edges. The channels hold no rows, so the electrical repair's repeaters for a net between the south band and the north strip are legalized to the two ends of the crossing, and the global router took the 200 um between them on M3 in a channel, the cheapest layer by vias (36 ohm/um against M7's 12.5). On r14's routed top, extracted at SS, such a net (net18352, from wire18363 at y = 248.4 um to wire18157 at y = 47.0 um) ran on M3 at x = 277.9 um, inside slice u_slice1's free edge, and its load saw 643.7 ps of slew against 320 ps. On r16's global routes the worst setup path crossed the row twice, with 152.4 and 191.8 ps in the two crossing stages::

     1   33.1   21.6   38.0  935.4 v wire17458/Y (BUFx16f_ASAP7_75t_R)
     1    5.2   27.7  152.4 1087.9 v place6238/Y (BUFx6f_ASAP7_75t_SL)
     ...
     1   37.9   17.6   31.6 1253.0 v wire17434/Y (BUFx16f_ASAP7_75t_SL)
     1    2.0   33.7  191.8 1444.8 v wire17232/Y (BUFx16f_ASAP7_75t_SL)

A first trial lowered the global router's capacity on M3 and M5 in the channels by 95% with region adjustments (on r14's cts.odb, at 3 threads): 9 of 13 repeater inputs over the slew limit stayed, because the narrow gcells along the slice edges kept a track.

Fix
---

The global routing stage obstructs M3 and M5, the vertical layers below M7, over each channel and the free edges of the two slices beside it (x from 1.08 um inside the west slice to 1.08 um inside the east one, over the slice row's height). Crossings then run on M7. The obstructions stay in the database, so detailed routing keeps to them.

.. list-table:: Top, func mode, global routes of r16's tree (cts.odb of r16), 4 threads
   :header-rows: 1

   * - Figure
     - r16 (stage before the change)
     - This run
   * - before repair, setup WNS SS (TNS)
     - -256.7 ps (-107,720.7 ps)
     - -172.1 ps (-46,348.4 ps)
   * - before repair, hold WNS FF (TNS)
     - -59.8 ps (-3,595.8 ps)
     - -65.1 ps (-5,209.9 ps)
   * - after repair, setup WNS SS (TNS)
     - -60.1 ps (-81.0 ps)
     - -4.7 ps (-16.7 ps)
   * - after repair, hold WNS SS (TNS)
     - -25.6 ps (-41.5 ps)
     - -29.7 ps (-115.0 ps)
   * - after repair, hold WNS FF (TNS)
     - -24.9 ps (-73.4 ps)
     - -11.0 ps (-21.0 ps)
   * - pins over the 320 ps slew limit at SS
     - 19 (worst 498.6 ps, repeater inputs of crossings)
     - 0
   * - register clock arrival, SS (min, mean, max)
     - 549.0, 592.9, 683.7 ps
     - 525.1, 592.9, 662.7 ps
   * - overflow, wirelength after repair
     - 0, 797,414 um
     - 0, 797,219 um

The worst setup endpoints are now the distributor copies' data registers from the reset register u_reset_control.func_live_q (-4.7 ps). The worst hold endpoint is a shift path from the control queue into the payload chain (u_payload_chain.stage_q[149], SI, -29.7 ps at SS), with 139 ps between the launch and capture clocks: a skew that the tree stage leaves, not a crossing.

Not done
--------

make's own global routing stage (make top-route THREADS=4, commit 34d1108) repeated this run's figures exactly. Its detailed routing (12 threads, beside the r16 sign-off run and checks) went 16,301 -> 2,015 -> 922 -> 25 -> ... -> 2 markers by the 38th iteration, and was stopped there with the session, before it had written a database. The ECO stage and sign-off have not run with this change.
