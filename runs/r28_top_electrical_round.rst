r28 The slice-row crossings and the slow clock leaf on r27's routing
===================================================================

r27 left two classes open at sign-off: 6 pins over the 320 ps slew limit, all at the far ends of wires that cross the slice row, and 5 register clock pins at 60.75 ps of slew at TT against 60 ps, all on one leaf. This run tried a third ECO round for both on r27's ECO database, which did not converge in detailed routing in two runs, and then closed the clock leaf with a threshold swap at the end of the timing round, which keeps the routing.

Cause
-----

The six nets are single-load repeater wires from the last row of the south band (y 47 um) to the first row of the north band (y 248 um), or back, over u_slice1 and u_slice2. Read on r27's final database with sign-off's SPEF::

    net        driver               load          M7 um   M2-M6 um   R kOhm   C fF   slew SS
    net20985   wire20997 BUFx6f_SL  wire18201/A   195.1     93.4      4.52    57.3   461.5 ps
    net21031   wire21043 BUFx2_SL   wire18214/A   195.2     60.3      4.13    50.2   490.7 ps
    net21034   wire21046 BUFx2_SL   wire18289/A   196.0     90.0      5.37    40.2   390.3 ps
    net21035   wire21047 BUFx2_SL   wire18290/A   196.4     62.8      3.68    47.9   446.4 ps
    net21082   wire21094 BUFx2_SL   wire18327/A   195.8    105.8      7.20    42.3   485.7 ps
    net21083   wire21095 BUFx2_SL   wire18328/A   198.6     98.2      5.74    41.0   402.6 ps

The M7 span alone is about 2.4 kOhm. The rest of the resistance comes from 60 to 106 um of horizontal wire on M2 to M6 near the two ends, where the router led each net sideways to another M7 column; net21034 ran 77.7 um on M2. Over the slices the M7 power straps stand every 5.4 um, alternating VDD and VSS, 0.544 um wide, and the crossings share the columns between them. Four of the six drivers are BUFx2, sized by the clock round's slew repair in a session where the new wires had no parasitics. A BUFx16f in each driver's place, on the same wires, still left three over the limit (423, 347 and 376 ps at SS), so the fix has to shorten the wire as well.

The slow clock leaf is clknet_6_17__leaf_core_clk_regs, a BUFx12f_L driving 11 read-data flops of the register block (u_register_core.cfg_rdata_q) through a BUFx2 ahead of it. In its place a BUFx16f_SL gave 58.9 ps at TT and the BUFx12f_SL 59.9 ps, so most of the slew is the leaf's wire.

Electrical round, first run
---------------------------

The round read the timing round's database and extraction (r27's eco.odb and eco.spef, renamed eco_timing.*) and ran by hand at 12 threads from a copy of the flow folder. Every net with pins in both bands whose worst load was over 85% of the limit got a BUFx16f_SL driver and guides of its own over its pins' column, and every register leaf over 57 ps had its far half of registers moved to a copy of its buffer, fed from the same net and placed at their centre. It found 8 of the 24 crossings (net21010 at 291.1 ps and net21070 at 277.7 ps besides the six) and the one leaf (5 of its 11 registers to the copy), and rerouted 19 changed nets and 244 nets over changed cells.

The first run guided each crossing on M1 to M7 over its pins' box, 1.5 um to either side, and the router took the slices' obstructions inside those guides for routing room::

    iteration 0   11,246 violations (Short on M2 to M6: 392, 614, 980, 606, 978; eolKeepOut on M7: 1,425)
    iteration 1      182
    iteration 2   [ERROR DRT-1231] Pin u_distributor.g_entry\[1\].value_q\[10\]_reg/SE does not have access point
                  the round destroyed the wires of 5 nets and ran the detailed route again
    iteration 0   11,414   1: 325   2: 304   3: 166   4 to 64: 165
    FLOW ERROR: 0 open nets and 167 routing markers after the ECO, against 0 and 0 before

The stage stopped without writing a database, as it should, after 2 h 24 min. Of the 167 markers, 43 lie on the guided crossings, most on net20985 and net21082, which both run at x 236 um beside the VSS strap at 235.41 to 235.95 um and had gone down to M6 inside u_slice1 (Short with the slice and with VSS from y 51 to 211 um). Another 114 are M1 and M2 spacing between clock nets and the M1 and M2 rails in both bands, most of them the tree's root nets, which carry a double-spacing rule, and 10 are other nets. The timing round of r27 had the same kind of markers after its third iteration (105 on M2) and cleared them in its fourth; this run, in its second detailed route of one session, kept them through 61 iterations.

Electrical round, second run
----------------------------

The second run kept M1 to M6 out of the guides over the slices: M7 over the whole span, 3 um to either side of the pins, and M1 to M6 only in the two bands, 6 um to either side and 4 um beyond the pins::

    iteration 0   4,644 violations (Short on M5 and M6: 261 and 442; eolKeepOut on M7: 492)
    iteration 1     172 (Metal Spacing on M1 and M2: 14 and 99)
    iteration 2   [ERROR DRT-1231] Pin u_distributor.g_entry\[1\].value_q\[10\]_reg/SE does not have access point

It stopped on the same pin in the same iteration, a flop in the north band at (231.3, 257.9) um, 10 um north of the nearest changed driver, and its second detailed route had begun like the first run's. It was stopped there, after 1 h 20 min, since the first run had shown what follows. The round is not in the flow: a stage that stops in routing would stop every clean build. The crossings stay open (see below).

Clock leaf by threshold swap
----------------------------

The timing round now ends with a swap for register clock leaves over 57 ps at the worst corner: the buffer that drives such a leaf takes its SLVT flavour, which keeps the routing (commit of this record). On r27's extraction it finds the one leaf, at 62.4 ps at SS, and clkbuf_6_17__f_core_clk_regs takes BUFx12f_ASAP7_75t_SL. The swap was made on r27's ECO database by the same lines of the script in a session of its own (logs/eco_clock_leaf_swap.log), since the rest of the round had already run with the same script, and the stage's digest was written for the new script. Timing with sign-off's SPEF, one corner a session, before and after the swap::

    corner   leaf slew before   after   worst setup   worst hold
    SS       63.2 ps            61.6    +5.3 ps       +4.4 ps      (both unchanged)
    TT       60.75 ps           59.86   +163.7 ps     +8.1 ps
    FF       61.2 ps            60.6    +233.8 ps     +2.9 ps

Sign-off checks clock slew at TT only, where the leaf keeps 0.14 ps.

Sign-off
--------

make top-gds top-views reran the final stage, GDS and views on the swapped database (the final stage reads +5.3 ps at SS as on r27), and `signoff run -j 10 signoff/txs_top.toml --record` ran on them with the slice's r26 run beside it, 47 minutes::

    SIGNOFF FAIL txs_top (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row txs_top:clocks: remove the row
    clocks slew/func/TT pass 59.861 ps (at most 60), u_register_core.cfg_rdata_q[80]_reg/CLK; 0 of 9819 pins over

clocks failed only because its pending row was still listed, and the row has been removed. With the row removed, `signoff run --only clocks` on the same database (out folder build/signoff-clocks) read::

    PASS  clocks       33 of 33 items passed, 1245 s

The other figures are r27's to within 0.01 ps and 0.01 mW: setup +5.3 ps at SS and hold +2.9 ps at FF in every mode, port skew 53.2 / 47.6 / 47.1 ps at SS / TT / FF, IR VDD 1.445% and VSS 1.273%, drc, lvs and routing passed, power 169.07 mW. electrical reads the same six pins at SS, TT and FF in every mode, worst wire18214/A 490.7 ps at SS. --record wrote the run's figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - r27
     - r28
   * - clock slew at TT
     - 60.75 ps on 5 of 9,819 pins
     - 59.86 ps, none over 60 ps
   * - slew limit, 320 ps
     - 6 pins, worst wire18214/A 490.7 ps
     - the same 6 pins
   * - checks passed
     - 26 (slack failed on its stale row)
     - 27 (clocks failed on its stale row)

Simulations and physical checks
-------------------------------

make sim on r28's final netlists passed: scan shift through all 34 top chains and the 6 slice chains, memory BIST through the TAP on the 18 macros with a planted fault found in each, and the four-state check on the RTL and the netlists. make phys-ir and make phys-floorplan read as on r27: IR per slice instance at most 1.899% at 1.25 times peak (u_slice2 VDD), and the port-register clocks at u_slice0, u_slice2 and u_slice3 at 69.7, 59.7 and 70.8 ps from their boundary means against 55.6 ps (u_slice1 54.7 ps). make phys-timing was run in func only (PHYS_MODES=func), since the swap touches one clock leaf; shift and mbist stand at r27's figures::

    FAIL flat setup func SS: WNS -16.6 ps, TNS -30.5 ps, 2 endpoints under 0 (host_valid to u_distributor.count_q[0] and room_q)
    PASS flat hold func SS: WNS 4.4 ps
    PASS flat setup func FF: WNS 258.0 ps        PASS flat hold func FF: WNS 1.9 ps

r27 read -15.6 ps on the same two endpoints. The flat netlist's reference register for the input budgets, chosen nearest the mean clock arrival of all registers with the slices' own, moved from u_payload_chain.stage_q[95] (643.2 ps) to stage_q[297] (644.1 ps).

What stays open
---------------

The six crossings need the wire shortened, which the ECO cannot do on this routing without a detailed route that converges. Three ways remain, each a change before routing rather than an ECO: guides or a routing rule that keep each crossing in its own M7 column from the start (the global route's -resistance_aware option is untried), repeater rows in the channels between slices (a floorplan change), or the drivers sized for the wire in the global routing stage so that the clock round's slew repair never makes them. The DRT-1231 stop in the ECO's second detailed route, and that route's stall at 165 markers, are listed as weaknesses of the ECO stage: a round whose first detailed route stops now costs a whole route and does not converge.
