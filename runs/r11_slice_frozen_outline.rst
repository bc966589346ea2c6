r11 Slice on the frozen outline
===============================

The slice was rebuilt from synthesis to GDS on the frozen outline: core 109.728 x 193.59 um, die 111.888 x 195.75 um, with each bank pair's channel opened from 18.0 to 21.4 um and the macros along the north edge as before. The floorplan script derives the width from the macro row and the height from 5,849 um2 of cells and taps at 54%. The M5 strap offset moved from 1.2 to 3.36 um, because at 1.2 um a strap pair would have straddled the east edge of bank 2 (x 72.64 um). All stages ran at 8 threads (make slice-place, slice-cts, slice-grt, slice-route, slice-timing, slice-views), and the floorplan check passed all 26 of its items, the slice's 12 among them, on the new place.odb.

Port skew
---------

In r10's database all 56 port registers over the limit belonged to ingress entry 0. Their branch buffer stood in the west channel and drove eleven leaves, some of them in the east channel, and the router took that net around the south end of the macro row (178.7 um, mostly M4). The estimate at the clock tree stage had put the same register at +13.8 ps::

   clkbuf_1_0__f_u_writer.g_entry[0].u_gate.gated_clk/Y   fanout 11   55.2 fF   32.9 ps
   clkbuf_leaf_15_u_writer.g_entry[0].u_gate.gated_clk/A  slew 207.0 ps   wire 67.9 ps
   u_writer.g_entry[0].data_q[152]_reg/CLK                 442.6 ps, mean 343.3 ps

Every entry clocks 134 registers in the west channel and 129 in the east one. On the new placement the tree builder moved each entry's clock gate to the centre of its registers, which lies on the bank 1 and 2 pair, and legalization then put gates and tree buffers in opposite channels. The first tree built on this outline estimated +94.1 ps at SS and took 7,286 hold buffers.

The clock tree stage now legalizes the tree right after building it, and then sorts its buffers by channel from the leaves up. A buffer with no load in its own channel moves to its loads, and loads in another channel get a buffer of their own there, fed from the same net. A buffer fed by a clock gate moves beside the gate. Each entry's tree therefore crosses the macro pair once, on the net of the buffer next to its gate (6 buffers moved, 12 added). The port registers then lay between -37.0 and +35.2 ps from the mean at the tree stage, and hold repair inserted 5,252 buffers.

.. list-table:: Port registers against the mean register latency (2,511 registers, limit 55.55 ps)
   :header-rows: 1

   * - Stage
     - SS
     - FF
     - Parasitics
   * - r10, sign-off
     - +64.7 ps, 56 over
     - +62.6 ps, 59 over
     - extracted
   * - clock tree
     - -37.0 ps, 0 over
     - -19.4 ps, 0 over
     - placement estimate
   * - global route
     - -38.3 ps, 0 over
     - -20.2 ps, 0 over
     - global route
   * - final
     - -36.8 ps, 0 over
     - -19.4 ps, 0 over
     - extracted (final_port_skew_func_*.rpt)

Macro clock buffers
-------------------

The four macro clock buffers now stand 10 um south of the clock pins (bank 0's at y 183.9 um against its pin at 194.2 um), still fed from the ungated net of the nearest clock gate. In r10 they stood in the top row of the channel beside the pins, and the drop peaked there.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Note
   * - synthesis
     - 174 s
     -
     -
     -
     -
     - same netlist as r10
   * - placement (ideal clocks)
     - 659 s
     - +177.3 ps
     - +0.3 ps
     -
     -
     - 50.1% utilization
   * - clock tree, before repair
     - 349 s
     - -15.4 ps
     - -61.9 ps
     - +287.5 ps
     - -43.7 ps
     - hold TNS -12.8 ns at SS
   * - clock tree, after repair
     -
     - +34.9 ps
     - +19.3 ps
     - +304.4 ps
     - +9.7 ps
     - 5,252 hold buffers
   * - global route, after repair
     - 498 s
     - +29.5 ps
     - +20.8 ps
     - +314.5 ps
     - +6.0 ps
     - no overflow, 395,391 um
   * - detailed route
     - 5,269 s
     -
     -
     -
     -
     - 0 violations
   * - slew ECO, extracted
     - 113 s
     - +13.1 ps
     - +3.5 ps
     - +303.9 ps
     - +1.8 ps
     - one driver swapped to SLVT
   * - final, extracted
     - 69 s
     - +13.1 ps
     - +3.5 ps
     - +303.1 ps
     - +1.4 ps
     - 53.01% utilization

Detailed routing went through 11,960, 1,516, 781, 24, 6 and 6 violations to none in 1 h 24 min. Shift mode on the final slice has +5,361 ps of setup at SS and +3.6 ps of hold at FF. SLVT is 10.2% of the cells.

Against r10
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - core
     - 102.92 x 201.96 um
     - 109.728 x 193.59 um
   * - utilization, routed, no fill
     - 55.16%
     - 53.01%
   * - hold buffers at the clock tree
     - 4,609
     - 5,252
   * - setup WNS, func SS
     - +8.7 ps
     - +13.1 ps
   * - hold WNS, func FF
     - +4.5 ps
     - +1.4 ps
   * - port skew, SS
     - 64.7 ps
     - 36.8 ps
   * - IR drop, VDD
     - 0.659%
     - 0.181%
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

Sign-off
--------

The first whole sign-off run (build/signoff/txs_slice, on the final database from route.odb) gave SIGNOFF FAIL with 26 checks passed. Clocks, IR, slack, DRC, LVS and routing passed, and two checks failed::

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 1 pins over; worst place4450/A 0.3246 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for txs_slice

place4450/A is the farthest of ten loads of net1098, which a BUFx16f drives across the slice (42 fF of wire) and which global routing had kept under the limit. The ECO stage (make slice-eco) was first run as a repair with new buffers (one slew buffer and three hold buffers at a 5 ps margin) and an incremental detailed route of the eight nets that changed. That route diverged as in r10 (636,460 violations at 30% of its first pass) and was stopped. The stage now swaps the driver of each net over the slew limit to the SLVT flavour of its cell, which shares the layout, so no wire changes. It swapped wire1098 from BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_SL, which took place4450/A to 316.2 ps at SS, and it fails if any violation is left (seen on route.odb with the swap left out: "FLOW ERROR: 1 slew violations left after the threshold swap"). Timing was unchanged. The final stage was then rebuilt with SLICE_ROUTED=build/txs_slice/eco.odb. A second sign-off run on that first version of the stage was stopped after lvs failed on 10 wires, vias or pins on M2 missing from the GDS: the stage had written its database after extraction, which drops the router's patch shapes (671 RECT patches in the DEF against 70,687). The stage now makes the swaps again on a fresh copy of route.odb and writes that copy, and sign-off was run a third time.

The third run (build/signoff/txs_slice) gave SIGNOFF FAIL with 27 checks passed, and record as the only failure, since runs/signoff.csv has no row for the slice until a run is made with --record::

   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   ERROR record       0 of 1 items passed

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +13.1 ps at SS (u_config.addr_q[4]_reg to an engine clock gate enable), hold +1.4 ps at FF (mbist_mode to mbist_q_reg)
   * - port_skew
     - 36.8 ps at SS, 23.5 ps at TT, 19.4 ps at FF, limit 55.55 ps
   * - clock pin slew
     - 52.8 ps at TT, limit 60 ps
   * - electrical
     - place4450/A 316.2 ps at SS, limit 320 ps
   * - ir
     - VDD 0.181% (1.27 mV), VSS 0.187% (1.31 mV), limit 0.6%
   * - power
     - 34.28 mW at TT, 30.26 mW of it the macros' estimate
   * - utilization
     - 53.01%, cells with taps and macros over the core (11,260.7 of 21,242.2 um2)

A fourth whole run, made with --record on the same databases and the flow of commit 471c6c1 (build/signoff/txs_slice_record, 27 minutes at 8 jobs), wrote the slice's row of runs/signoff.csv and gave the slice's first pass::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS txs_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Unchecked and open
------------------

Power was 34.28 mW at TT on the bench's workload, of which 30.26 mW is the macros' estimate, so power and IR drop are estimates. The IR drop now peaks inside the macros (VDD 0.181% at bank 0, VSS 0.187% at bank 3). Utilization came out at 53.0% rather than 54%, because repair needed about 200 um2 fewer cells than the outline allowed for. The worst hold path at FF is the mbist_mode input (+1.4 ps), and the worst path inside the slice has +2.0 ps, which is less than the 4 to 6 ps that flat timing at the top can take off a path inside a block. Flat timing with the top was not run.
