r08 Top clock tree
==================

The top was placed again with the 33 scan chains (r05 had 32) and taken through the clock tree and repair at SS and FF together by make top-cts at 4 threads, with views of the slice written from its placement (r04). Its placement gave a setup WNS of -34.1 ps and hold of +10.9 ps with ideal clocks, and eight core_clk chains of 1,071 to 1,074 flops and a fab_clk chain of 122.

The tree builder puts every macro clock pin, the four slices and the two SRAMs, on one macro tree, which it balances coarsely against the registers. With that tree the slices' pins arrived about 200 ps after the mean of the top's registers, whose own arrivals spread from 420 to 866 ps at SS, and hold repair stopped at the buffer limit::

   [INFO RSZ-0032] Inserted 6787 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree script now takes the macro clock pins off before the tree is built. Each slice's pin gets a branch of its own, driven early by the mean of the earliest and latest clock arrival that the slice's view gives, and each SRAM is hung on the register tree aimed at the registers' mean arrival. Leaf buffers whose registers arrive more than 40 ps after the mean get the same treatment. Sink clustering is left off, because with it the gated branches of the egress buffer and payload chain came out 150 ps apart, against 60 without.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrival SS (min, mean, max)
     - Setup WNS SS
     - Hold WNS SS
     - Hold WNS FF
     - Hold buffers
   * - stock macro tree
     - 420, 472, 866 ps
     - -197.8 ps before repair
     - -418.5 ps before repair
     - -388.0 ps before repair
     - 6,787, then stopped
   * - own slice and SRAM branches
     - 430, 479, 567 ps
     - -76.6 ps
     - -38.2 ps
     - -102.6 ps
     - 13,511

Global routing of that database had no overflow on M2 to M7 (17.5% of the resources, 764,544 um of wire), but its first timing with global-route parasitics read -529.5 ps of setup at SS and -151.8 ps of hold at FF before repair. Repair at global route brought that to -198.5 ps of setup at SS and -82.1 ps of hold at FF (hold TNS -22,495 ps), so the top is not yet ready for detailed routing. The worst setup paths are the ingress beat broadcast, one register in the north strip driving all four slices::

   slack_ps cells startpoint -> endpoint (SS, setup)
     -198.5   8  u_distributor.ing_beat_q[0]_reg/QN -> u_slice3/ing_beat[0]
     -182.9   8  u_distributor.ing_beat_q[0]_reg/QN -> u_slice2/ing_beat[0]
     -105.0   7  u_distributor.ing_beat_q[0]_reg/QN -> u_slice0/ing_beat[0]
      -95.9   7  u_distributor.ing_beat_q[0]_reg/QN -> u_slice1/ing_beat[0]
      -82.8  13  u_round_timer.phase_q[1]_reg/QN -> u_distributor.control_write_q_reg/D

The ing\_ register drives about 400 um of wire to u_slice3 and leaves the slice only 40% of the period. A copy of the ing\_ registers for each slice, placed over that slice's north pins, is the RTL change that this report asks for; it keeps the ingress credit loop's length, since each copy replaces the shared stage.

Not yet run: detailed routing, fill, GDS and the whole sign-off run of the top, and a build with the views of the routed slice.
