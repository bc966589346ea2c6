r12 Top on the frozen outline
=============================

The top was rebuilt on the frozen outline by make top-synth to top-route at 4 threads (6 for detailed routing), with the distributor's five beat registers (one for each slice and one for the control queue) and with views of the slice written from its clock tree. floorplan.tcl derives the die from the slice LEF as the specification's table does, and gave 523.368 x 261.630 um for the 111.888 x 195.750 um slice, with channels of 9.936 um. Figures are in func mode at SS and FF, with ideal clocks at placement, estimated parasitics after the tree and global-route parasitics after global routing. The grid took 147 s, placement 241 s, the tree 632 s and global routing 1,450 s.

Placement
---------

The first detailed route (r08) left 15,962 markers after its first pass, most of them on M2, and its placement had packed the egress buffer into the east of the south band at a density of 0.60. Global placement now runs at 0.45, and the egress buffer and payload chain spread from about x = 240 to 450 um at 28 to 36% cell area in each 40 um of the band (runs/img/txs_top_place.png). After the tree and the repairs at global routing that stretch holds 36 to 48%, and the band as a whole 22%. The scan enable is released from its case analysis for the port buffers and the electrical repair, so its 9,758 scan flops and 35 clock gates are buffered at placement (166 nets, at most 72 loads on one) instead of at global routing.

Each beat register lies in the north strip over the ing\_ pins of its slice, except the copy for u_slice3, which the timing-driven placer drew west toward the skid buffer (x = 286 to 408 um against pins at 412 to 520 um). Its paths into u_slice3 were not among the worst at any stage, so it was not guided. The control queue's copy lies in the west part of the strip (x = 45 to 254 um, mean 101 um), over u_slice0, where the strip turns down the west column toward the control queue.

A first build kept the host pins spread along the whole north edge. Placement then read -35.2 ps (the reset and beat nets into the two west beat registers), and global routing read -286.3 ps of setup at SS and -156.0 ps of hold at FF. The north strip is the only horizontal path along the slice row below M7, and it carried host_data toward the skid buffer in the middle as well as the beat bus out to the five registers. Nets there were detoured: one leaf clock net of the tree had 2.8 fF in the placement estimate and 56.4 fF on its global routes::

   6   56.4   21.0   52.9  675.9 ^ max_length10205/Y (BUFx16f_ASAP7_75t_SL)
             795.2  264.2  940.1 ^ u_free_report.stream_q[9]_reg/CLK (SDFHx1_ASAP7_75t_L)

The host pins now sit together in the middle of the north edge at a 0.48 um pitch, over the skid buffer, and placement reads +36.2 ps with no negative slack.

Scan chains
-----------

The top now holds 9,819 flops, of which 9,758 are scanned. The eight core_clk chains 24 to 31 need 1,205 flops each (chain 31 holds 1,201), over the specification's 1,200, and chain 32 (fab_clk) holds 122. The flow's limit is TOP_CHAIN_LIMIT of flow/top.mk, 1,200 by default, at which top-place fails; this build was made with TOP_CHAIN_LIMIT=1205. The CI floorplan check fails on it::

   floorplan: FAIL top chain length: longest chain 1205 flops, limit 1200
   floorplan: 25 passed, 1 failed

Clock tree
----------

Nine in ten registers sit behind a clock gate. The tree script judged a leaf by the registers directly on it, so a leaf that drives only gates was never moved. It now counts the registers below the gates on a leaf too. With the kit's HB delay cells allowed, the hold repair needed 5,675 buffers, where r08 needed 13,511 and stopped short. Each slice's registers see the clock within 12 ps of the top's mean at SS and 3 ps at FF.

Global routing
--------------

With timing left to the ECO stage, as in r08, global routing read -148.0 ps of setup at SS (TNS -23,204 ps), almost all of it on the reset and beat nets into the two west beat registers, and -51.0 ps of hold at FF. The estimate misses the detours that the north strip forces, so the stage now repairs design, setup and hold once more on the global routes and routes the changed nets again. That took the stage to 24 minutes, and left one setup endpoint and a few dozen hold endpoints::

   slack_ps cells startpoint -> endpoint (SS, setup)
     -84.0  13  u_distributor.read_select_q_reg/QN -> u_distributor.g_copy[4].u_copy_gate.u_icg/ENA
      -2.4   4  egr_ready -> u_egress_buffer.u_out_gate.u_icg/ENA
      -2.2   4  host_valid -> u_distributor.g_entry[0].u_entry_gate.u_icg/ENA

The first endpoint is the clock gate of the control queue's beat register. The gate hangs high in the tree, so its enable loses the insertion delay of the 258 registers below it (on the first build's global routes, 395 ps at the gate's clock pin against 580 ps at its registers, at SS). A region adjustment of 0.4 on M2 over the south band alone was tried once. That global routing reported 59.9 million M2 resources and read -229.8 ps of setup at SS, so the setting was dropped for the stock 0.25 on M2 to M7.

.. list-table::
   :header-rows: 1

   * - Stage
     - r08
     - This run
   * - placement, setup WNS SS (ideal clocks)
     - -34.1 ps
     - +36.2 ps
   * - clock tree, setup WNS SS
     - -76.6 ps
     - +0.2 ps
   * - clock tree, hold WNS SS and FF
     - -38.2 ps, -102.6 ps
     - +5.6 ps, +4.5 ps
   * - hold buffers after the tree
     - 13,511 (stopped at RSZ-0064)
     - 5,675
   * - register clock arrival SS (min, mean, max)
     - 430, 479, 567 ps
     - 503, 567, 706 ps
   * - global route, setup WNS SS
     - -198.5 ps
     - -84.0 ps (one endpoint, TNS -88.6 ps)
   * - global route, hold WNS FF
     - -82.1 ps (TNS -22,495 ps)
     - -81.5 ps (TNS -1,756 ps)
   * - global route overflow
     - 0
     - 0
   * - detailed route, markers after the first pass
     - 15,962 (95 minutes at 4 threads), stopped
     - 17,247 (59 minutes at 6 threads)

Detailed routing started from that database with the one setup endpoint and the hold misses left for the ECO stage, because they are few and local. Its first pass left about as many markers as r08's, with the same mix, so the egress buffer's density was not their main cause::

   [INFO DRT-0199]   Number of violations = 17247.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    299      0    267      0     97      0     11      0
   EOL                  0    641      0    155      0    167      0     15      0      1      0      3
   Metal Spacing       15    416      0    959      0    683      0     86      0     13      0      4
   Recheck             23   2771      0   1860      0    588      0    121      0     33      0      1
   Short                0   1842     69    377     18    542     26     84     14    201      3      3
   eolKeepOut           0   3498      0    539      0    736      0     48      0      3      0     15

The second pass had brought the count to 11,743 at 40% of its regions after 32 minutes, and was still running when this record was written. Where the markers lie was not found, since the router writes its report only when it ends.

Not run or unmet
----------------

- The scan chains are 5 flops over the specification's 1,200.
- With this outline no bump touches the PLL keep-out: the nearest, at (475, 25) um, ends 0.37 um west of it, so no bump lies above the PLL.
- Detailed routing had not converged, so the ECO stage, the final database, extracted timing, the top's GDS and the routed picture were not made. The setup and hold figures above rest on estimated and global-route parasitics only.
- The first global routing with an M2 region adjustment over the south band reported 59.9 million M2 resources, which cannot be right, and that setting was dropped without finding why.
- The views used are those of the slice's clock tree. Their LEF is identical to that of the slice's final views, and the final views put the slice's insertion delay 6 ps lower at SS and 1.4 ps lower at FF, so the slices' registers see the clock that much earlier than this build assumed.
- Port-register skew, IR drop and sign-off were not run on this build.
