r14 Top routed on the slice's final views
=========================================

The top was rebuilt from synthesis with the views of the final slice (r11) in place of the views from the slice's clock tree that r12 used, by make top-cts, top-grt and top-route at 4 threads, 12 for detailed routing (TOP_ROUTE_THREADS). Synthesis gave 28,515 cells. Figures are in func mode at SS and FF, with ideal clocks at placement, estimated parasitics after the tree, global-route parasitics after global routing and extracted parasitics after detailed routing. The grid took 168 s, placement 242 s, the tree 548 s and global routing 1,887 s.

Placement and clock tree
------------------------

Placement read -10.2 ps of setup at SS with ideal clocks (TNS -18.3 ps), where r12 read +36.2 ps on the tree's views. The scan chains are as in r12 (1,205 flops on chains 24 to 30). After the tree, setup read -0.3 ps at SS and hold +1.1 ps at FF, with 4,525 hold buffers, and the registers' clock arrived between 482.5 and 669.7 ps at SS (mean 576.0 ps).

Global routing
--------------

Before its repair, global routing read -245.5 ps of setup at SS (TNS -109,373.9 ps) and -212.7 ps of hold at FF. After the repair it read -97.2 ps (TNS -3,344.5 ps) and -128.1 ps (TNS -728.9 ps), with no overflow. The register clock now arrived as late as 953.4 ps at SS, on branches of the tree that cross the slice row; runs/r15_top_clock_branches.rst gives the cause and the fix, which came after this run.

A second round of repair on the rerouted nets was tried, because the first round had left the control queue copy's clock gate enable at -84 ps in r12 after legalization moved one of its buffers. Legalization after the first round carried 16 cells more than 20 um, all long-wire buffers that the electrical repair had put over the slices (the farthest 99.6 um, from (289.3, 146.6) um). The second round read -189.7 ps of setup and -191.7 ps of hold, so it was dropped, and the database of the first round was routed.

Detailed routing
----------------

The first complete detailed route of the top ended with no violation after 1 h 54 min at 12 threads. The markers fell from 16,590 after the first pass to 1,825 after the second, as on the slice (11,960 and 1,516), so the 17,247 markers of r12's first pass had only needed the later passes. That database was lost: the stage placed fill before writing it, and filler_placement stopped because its list held LVT fillers alone::

   route: 0 violations
   [ERROR DPL-0050] No fillers found for RVTN.

The stage now writes its database right after routing, and the final stage places fillers of every threshold flavour. The route was run again from the same global-route database.

The second route took 1 h 37 min of detailed routing at 12 threads (the stage 1 h 43 min), passing through 16,590, 1,825, 1,013, 17, 1, 1 and 0 markers, and wrote the database with no violation. On its extracted parasitics (one rule set for both corners) the old tree's late branches dominate::

   corner SS setup_wns -159.4 setup_tns -1420.7 hold_wns -68.0 hold_tns -12505.4
   corner FF setup_wns 174.8 setup_tns 0.0 hold_wns -83.4 hold_tns -18750.1
   corner SS clock core_clk registers 9643 latency_ps min 413.8 mean 552.3 max 802.3

The worst setup endpoint is again the enable of the control queue copy's clock gate (-159.4 ps). The gate is clocked from high in the tree, some 300 ps before the registers that it gates and the register that launches the path, and the enable runs from the distributor in the north strip to the gate in the west column. The worst hold endpoints are shift paths between the beat register copies, whose clocks differ by up to 390 ps on this tree.

ECO and final database
----------------------

The ECO stage (make top-eco) changes no wire, because an incremental detailed route diverged twice on the slice (r10, r11). Cells on failing setup paths at SS take SLVT where their hold at FF keeps 20 ps, cells on failing hold paths at FF take RVT where their setup at SS keeps 30 ps, four rounds each, and the drivers of slew violations take SLVT. The swaps are made again on a fresh copy of the routed database. It made 1,120 swaps in 91 s::

   eco: setup round 1, 140 cells to SLVT
   eco: hold round 1, 867 cells to RVT
   eco: 1120 swaps, 62 slew violations left

.. list-table:: Top, func mode, extracted
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - setup WNS SS (TNS)
     - -159.4 ps (-1,490.6 ps)
     - -61.4 ps (-1,309.0 ps)
   * - hold WNS FF (TNS)
     - -83.4 ps (-18,295.7 ps)
     - -70.2 ps (-9,842.4 ps)
   * - hold WNS SS (TNS)
     - -68.0 ps (-12,505.4 ps)
     - -34.7 ps (-1,836.1 ps)
   * - routing markers
     - 0
     - 0 (no wire changed)
   * - SLVT share
     - 1.2% (508 cells)
     - 1.3% (564 of 42,392 cells)

The remaining misses need new cells, which need new wires, so they are left for the rebuild from the tree of r15 rather than for an incremental route on this database.

The final stage (make top-final) placed 968,976 fillers of the three flavours and extracted the database. Utilization of the top's core is 71.39% with the slices and SRAMs counted as macros (46,547 cells). In func mode, with the scan controls held::

   corner SS setup_wns -61.4 setup_tns -1384.8 hold_wns -34.7 hold_tns -1857.9
   corner FF setup_wns 156.4 setup_tns 0.0 hold_wns -86.4 hold_tns -13151.4
   corner SS clock core_clk registers 9643 latency_ps min 413.8 mean 550.8 max 798.0

The worst hold endpoints at FF are now the credit return inputs into the credit decoder (-86.4 ps at crd_data[4], whose registers sit on late branches), and 62 pins are over the slew limit at SS, among them scan_mode (736.4 ps). scan_mode is held by case analysis, so buffer_ports and repair_design leave its net unbuffered, as they did the scan enable until placement released it. make top-views wrote the top's Liberty at SS, TT and FF, one session each, from an SDC whose inputs are driven ideally.

make top-gds stopped with "gds: ERROR txs_slice has no layout": flow/top.mk named the slice's layout SLICE_GDS, which flow/slice.mk already sets to its list of cell layouts, so the slice's GDS was never passed. The GDS of this run was streamed by the same script with the slice's final.gds on its list (211.7 MB). The variable is now TOP_SLICE_LAYOUT; the change to flow/top.mk makes the next make rebuild the top from synthesis, which the tree of r15 needs anyway.

Simulations on the final netlists
---------------------------------

make sim-scan-top, sim-mbist and sim-xcheck-netlist ran on this run's final.v with the final slice netlist::

   sim-scan-top PASS: 33 chains, 33 compared with the placement report
   sim-mbist PASS: DONE with no FAIL bit, every macro's accesses complete, each macro's fault on its own FAIL bit
   sim-xcheck-netlist PASS: no control output unknown in 900 core_clk cycles from E6, 388 host beats, 77 egress frames

make phys-floorplan passed its database items on this run's final.odb (channels 9.94 um, SLVT 1.3% at the top and 8.4% over the whole design), and failed its port-register clock item, which reads the top's sign-off run::

   PASS slvt txs_top: 564 of 42392 logic cells, 1.3% (at most 35%)
   figure slvt of the whole design: 17660 of 209328 logic cells, 8.4%
   FAIL cannot read build/signoff/txs_top/layout/final.v

Not done
--------

The top's whole sign-off run, flat timing and the IR check per slice instance were not run on this database before the stop. Its tree is the one that r15 replaces, so the next run rebuilds the top from synthesis with make and signs off that top.
