r24 Top ECO with new cells, in two rounds
=========================================

r23's routed top (route.odb and its SPEF, from the flow at commit 38d5e01) was put through a new ECO stage that inserts cells, routes the changed nets alone, and is followed by the final stage, the views and the GDS (make top-eco, make top-views top-gds, 12 threads for the ECO and 4 for the rest). The stage's script is flow/top/eco.tcl at commit e958e02. Its clock round ran inside make. Its timing round was started by hand with the same environment after a change to the stage's handling of unguided nets, since the clock round's result had been made three times with the same figures, and make then took both rounds' output and log as the stage's own (its record is written for the script's content at that commit). The slice is r11's, unchanged.

ECO rounds
----------

An edited net keeps the parasitics that it had when the session read its SPEF, so timing in a session that moves clock branches is not to be trusted. The stage therefore runs in two rounds, each in a session of its own: a clock round on route.odb, routed and extracted, and a timing round on the clock round's extraction. Every net that a round leaves unchanged is held as a special net while the changed ones route, as in r18's trial, and detailed routing of the changed nets takes 2 to 16 minutes instead of the two hours of a whole route.

The clock round did four things:

* 140 threshold swaps on the failing paths of route.odb (139 cells to RVT for hold at FF in the first pass, one in the second).
* Slice clock pins. The round estimates each slice's port registers at the pin's arrival plus the slice's own 268.1 ps (make slice-port-clocks) plus 10 ps for the slew at the pin, which r23's flat timing showed (628.8 ps flat against 618.3 ps estimated for u_slice0 at SS), and compares that with the mean of the top registers that face the slice. u_slice0 was 65.8 ps late, and its branch now takes its clock 57.7 ps earlier, ahead of delaybuf_43 and delaybuf_44, which were removed. That point is shared with u_slice1 and u_slice3, which moved by the same amount (47.2 and 52.7 ps late before, 12.1 and 6.7 ps early after), and with the root of the top's register tree (clkbuf_regs_0_core_clk, eight delay stages further on), which the round did not look at. u_slice2, 15.4 ps late, skips delaybuf_37 (17.6 ps).
* Clock leaves. The 11 leaf nets with a clock pin over 57 ps of slew at SS (about 55 ps at TT) got a BUFx12f at the centre of their far pins.
* Routing: 11 cells added, 3 removed, 25 nets routed in 7 minutes, no marker, no open net.

After the clock round's extraction, port skew was 42.5 ps at SS against 55.55 ps (0 of 872 port registers over), and hold had fallen to -42.0 ps at SS and -37.4 ps at FF, mostly scan-in paths into the payload chain, whose gated branch one of the leaf buffers made later.

The timing round delays early port registers (none were left to delay), repairs slew with 10% margin (159 buffers on 143 nets), gives sized cells their own size back (14), repairs setup by threshold swaps alone, and repairs hold at all three corners with 5 ps of margin. For hold repair only, the slice clock pins carry 15 ps and the 1,304 registers that capture slice outputs 25 ps of uncertainty over the SDC's 10 ps, since the slice's Liberty view reads boundary hold that much better than flat timing did on r23 (14.4 ps on u_slice0's ing_data[84] at FF, 25.8 ps on u_payload_chain.pay_q[528] at SS). It inserted 1,278 hold buffers, and detailed routing of its 2,864 nets took 16 minutes, with no marker and no open net.

Routing the changed nets
------------------------

Three timing rounds failed first:

* 55 open nets and no marker. Changed nets came out of the incremental global route without guides, and detailed routing left them unrouted without a message.
* A check added before detailed routing found 53 changed nets without guides, and a second incremental pass that changed them again gave them none. Giving every cell that repair had sized its own size back (an insertion-only repair) took the count to 38, all local nets of two to seven pins within about 10 um, and every net that reaches the detailed route without guides now gets guides from M1 to M5 over its pins.
* 21 open nets. The incremental global route drops the wires of some unchanged nets, and the round adds every net without a wire to the route, but that step came after the guide check. With the order changed, 59 nets got guides over their pins in the run kept, and all routed.

Timing
------

.. list-table:: Extracted timing through the stages, worst slack
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - route.odb (r23), scan enable free
     - +2.3 ps
     - -0.6 ps
     - -0.2 ps
     - -26.1 ps (TNS -425.1 ps)
   * - after the clock round
     - -28.1 ps
     - -42.0 ps
     - -36.9 ps
     - -37.4 ps (TNS -3,078.8 ps)
   * - timing round, in its session
     - +23.9 ps
     - +5.2 ps
     - +9.1 ps
     - +5.0 ps
   * - after the timing round
     - +20.1 ps
     - -39.9 ps (TNS -61.1 ps)
     - -29.8 ps
     - -27.1 ps (TNS -86.0 ps)
   * - final database
     - +10.4 ps
     - -39.9 ps
     - not reported
     - -27.1 ps

The setup miss after the clock round is the host_valid input to u_distributor.count_q[0], where two hold buffers (103 and 145 ps at SS) serve a zero minimum input delay. It is met again after the timing round.

The hold misses left after the timing round are scan-in paths into the payload chain with no cell between the two registers. Their cause was found on u_payload_chain.stage_q[235]_reg/SI: in the timing round's session it read +8.5 ps before and after every repair step, and -39.9 ps at SS after extraction. The net from u_register_core.cfg_rdata_q[15]_reg/QN (_01863_) held 21.2 fF on the clock round's extraction and 0.9 fF on the timing round's: slew repair had split its far load off onto a new buffer, and the session kept the old, long net's parasitics on the near load, whose hold slack was then read 48 ps too high. Slew repair therefore belongs in the clock round, whose extraction the timing round reads. That change was tried beside the sign-off run (see below).

Sign-off
--------

signoff run -j 10 signoff/txs_top.toml --record on r24's final database and GDS, 60 minutes beside other runs: SIGNOFF FAIL, 22 checks passed. Its figures were not kept in runs/signoff.csv, since the database is not adopted (see below)::

    OPEN  electrical   16 of 19 items passed, 1324 s
            fail slew/func/SS: 1 pins over; worst wire18288/A 0.3872 ns (at most 0.32)
    OPEN  slack        54 of 63 items passed, 1346 s
            fail hold/func/SS: -0.039862 ns (at least 0), u_register_core.cfg_rdata_q[15]_reg/QN to u_payload_chain.stage_q[235]_reg/SI; 2 of 21228 endpoints miss, by 0.06111 ns in all
            fail hold/func/FF: -0.027082 ns (at least 0), u_payload_chain.stage_q[508]_reg/QN to u_payload_chain.stage_q[784]_reg/SI; 9 of 21228 endpoints miss, by 0.08597 ns in all
    FAIL  lvs          6 of 7 items passed, 1484 s
            fail shorts: 441 shorts: ahb_hrdata[14] to ahb_hrdata[19] to ahb_hrdata[22] to ahb_hrdata[28], _01429_ to _03400_ to _05710_ to _20739_, ...
    OPEN  ir           1 of 2 items passed, 2022 s
            fail drop/VDD: 2.0376 % (at most 1.8), 14.3 mV at u_descriptor_memory.u_sram.u_macro (361.736, 36.72)
    FAIL  clocks       33 of 34 items passed, 2178 s
            fail pending/*: nothing fails under the pending row txs_top:clocks: remove the row
    FAIL  routing      4 of 35 items passed, 3097 s
            fail rules/Cut_Short/V2: 266 in .../routing/violations.txt: _00048_ and _08412_ at 104.409 40.725 um, ...
            fail rules/Lef58EolKeepOut/M2: 762 in .../routing/violations.txt: _00004_ and _25785_ at 124.569 40.950 um, ...
    FAIL  drc          3 of 10 items passed, 3579 s
            fail rule/M2.S.6: 126 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (282.48, 43.10) in txs_top, ...
    SIGNOFF FAIL txs_top (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: ir, slack, electrical

Every clock item passes: port skew and the clock slew at TT are met, and the clocks check fails only because the pending row for it no longer has a miss under it. Setup passes (+21.6 ps at SS), slew is down from 25 pins to one, and the hold misses are the scan-in paths above.

The routing, drc and lvs failures come from the way the changed nets were routed. Every unchanged net was marked special so that the router would keep its wires, but the router takes only the special wiring of a special net as fixed, and these nets kept ordinary wires. The changed nets were therefore routed through wires that the router did not see, mostly in the south band between x = 80 and 360 um where the hold buffers went, and neither router reported a marker. r18's trial used the same method and was judged by the router's own report only. The ECO's routing has to be made again, with the held wires turned into special wiring as 'signoff help closing' describes for a metal-only ECO, or with a plain detailed route of the whole database after the incremental global route. The database is not adopted, the flow's ECO stage goes back to r23's threshold swaps (the two-round script stays at commit e958e02), and r23 remains the best routed top.


Simulations and flat checks
---------------------------

make sim on r24's final netlists passed: scan shift through all 34 top chains and the slice's six, memory BIST on the 18 macros with a planted fault found in each, and the four-state check on the RTL and the netlist.

make phys-floorplan on r24 (its port-clock part reads the extracted flat design) shows how far the slice branches moved::

    figure u_slice0 port registers core_clk: 2502 registers, insertion delay 551.3 to 620.8 ps, mean 578.4 ps, skew 69.5 ps
    figure top registers facing u_slice0 core_clk: 638 registers, insertion delay 498.2 to 595.0 ps, mean 546.6 ps, skew 96.7 ps
    FAIL port clocks u_slice0: 3140 registers on both sides of the boundary within 73.7 ps of their mean 572.0 ps (at most 55.6), farthest u_global_pick.cand_valid_q[0]_reg/CLK

.. list-table:: Port registers at each slice boundary, flat design at SS, mean of the slice's against the top's facing registers, and the farthest from the joint mean
   :header-rows: 1

   * - Slice
     - r23
     - r24
   * - u_slice0
     - 628.8 against 562.3 ps, 94.8 ps
     - 578.4 against 546.6 ps, 73.7 ps
   * - u_slice1
     - 610.6 against 565.0 ps, 67.9 ps
     - 561.5 against 536.0 ps, 68.1 ps
   * - u_slice2
     - 579.2 against 565.1 ps, 60.0 ps
     - 562.2 against 535.2 ps, 76.2 ps
   * - u_slice3
     - 598.6 against 549.1 ps, 70.6 ps
     - 545.5 against 534.7 ps, 62.8 ps

The slice port registers came out within 9 ps of the ECO's estimates (570.6, 553.0, 563.0 and 542.5 ps), so the 10 ps allowed for the slew at the pin holds. The facing registers, however, moved earlier by 14 to 30 ps with the top's register tree, which hangs off the skipped point, so the slices still lie 11 to 32 ps after them (r23: 14 to 67 ps). The window is missed by top registers: the facing registers spread over 73 to 97 ps by themselves, and the farthest of each boundary is an early top register (the global pick's candidate flag, the free report, the distributor's ingress credit and valid). The boundary window needs the top's facing registers drawn together at the tree stage, and the slice branches moved at a point of their own. The flat timing part of make phys was not run on r24.

IR drop and the grid
--------------------

The top's VDD drop was measured against M8 and M9 strap width on copies of r23's final database, the straps redrawn by script on their centre lines with every V7 and V8 array built again at the crossings of a net's own straps, and with signoff run --only ir -j 2 under the repository's limits and bump points:

.. list-table::
   :header-rows: 1

   * - M8 and M9, per rail every 10 um
     - VDD
     - VSS
   * - one 1.6 um strap (r23)
     - 2.037% (14.3 mV)
     - 1.500% (10.5 mV)
   * - one 2.0 um strap
     - 1.752% (12.3 mV)
     - 1.378% (9.65 mV)
   * - a 2.0 um strap and a 0.5 um strap 2.5 um before it
     - 1.474% (10.3 mV)
     - 1.312% (9.19 mV)
   * - a 2.0 um strap and a 1.0 um strap 2.5 um before it
     - 1.288% (9.02 mV)
     - 1.259% (8.81 mV)

The worst nodes stay at the descriptor SRAM (VDD) and at a clock branch buffer at (285.2, 47.0) um (VSS) in every variant. 2.0 um is the widest strap that the technology LEF (MAXWIDTH) and the DRC deck (M8.W.5, M9.W.5) allow, and the gaps are 3.0, 1.25 and 1.0 um against the 1.0 um spacing rule for wide wires. pdngen drops a second stripe set of 0.55 um or wider beside a 2.0 um strap without a message, so the last variant can only be drawn by script. The third variant, which add_pdn_stripe builds, is the grid for the next top build: in the core grid, M8 and M9 take -width 2.0 -spacing 3.0 and a second stripe of -width 0.5 -spacing 4.5 at the offset plus 7.5 um. The sign-off drc and routing checks have not been run on the redrawn copies. The change needs the grid stage and everything after it, so r24 keeps r23's grid.

Flat timing's Liberty copy
--------------------------

make phys keeps a copy of the kit's sequential Liberty files without the condition on the clock gate's falling arc. The rule that makes the copy checked that no line of the copy held the condition, but the same condition stands on the cell's power and pulse-width groups, so the rule failed on every clean build. The copies in build/ dated from an earlier rule and had hidden it. The rule now looks for the condition on the falling arc alone (commit f62bd20). Its copies equal the old ones byte for byte, and its first check fails when it is given an already stripped file as its source.

Slew repair in the clock round
------------------------------

A copy of the stage with slew repair (and the return of sized cells to their own size) moved from the timing round to the end of the clock round ran in a scratch folder at 4 threads beside the sign-off, on the same route.odb. The clock round then added 169 cells and routed 336 nets, and the timing round added 1,175 cells and routed 2,348. Judged at the stage's own extraction, hold is now met where the session said it would be:

.. list-table:: Extracted timing at the end of each ECO, worst slack
   :header-rows: 1

   * - ECO
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
     - Port skew SS
   * - r24, slew repair in the timing round
     - +20.1 ps
     - -39.9 ps
     - -29.8 ps
     - -27.1 ps
     - 41.4 ps
   * - slew repair in the clock round
     - +15.8 ps
     - +2.2 ps
     - +5.5 ps
     - +3.1 ps
     - 38.7 ps

It leaves 7 pins over the slew limit at SS in its own report (wire18288/A at 398.7 ps, as in r24, then payload-chain data pins at 350.6 and 348.9 ps and a hold buffer's input), so a last slew repair after hold repair is still needed. Its routing used the same held nets, so it shares r24's shorts, and it had no sign-off run.

Not done
--------

- The ECO's routing with the held wires as special wiring, or as a plain detailed route, and its sign-off.
- Slew repair in the clock round with sign-off, and a last slew repair after hold repair.
- The flat timing part of make phys on r24, make handoff and the Liberty check on r24's views.
- The grid change for IR, which needs the grid stage and everything after it.
- A clean rebuild of the top with the flow at one thread count (r23's tree and global routing stages were made at 3 threads in a scratch folder).
