r02 Slice placement on the plan's outline
=========================================

txs_slice was placed on the outline that the plan's 4,300 um2 of cells gives at 54% (core 102.92 x 178.47 um), with the four payload macros as two facing pairs along the north edge, ing\_ pins north and the rest in the west 60 um of the south edge. Timing is at SS with ideal clocks, 5% derates and 33 ps of setup uncertainty, in func mode.

.. list-table::
   :header-rows: 1

   * - Streams
     - Setup WNS
     - TNS
     - Hold (no tree)
     - Utilization
     - Cells and taps
   * - 32
     - +59.8 ps
     - 0
     - -1.8 ps
     - 60%
     - 5,413 um2
   * - 24
     - +146.2 ps
     - 0
     - -7.8 ps
     - 58%
     - 5,104 um2

Worst path at 24 streams (place_paths.rpt)::

   146.2   7  ing_valid -> u_writer.flit_stream_q[1]_reg/D
   168.4  14  u_config.addr_q[2]_reg/QN -> u_config.rdata_q[*]_reg/D

Timing is met with margin, so the RTL needed no timing change. Utilization is not: 58% at placement leaves no room for the tree, hold buffers and routing repair under 54%. The flow's floorplan now sizes the core from 5,600 um2 of cells (the placed 5,104 um2 plus 10%), which gives 102.92 x 201.96 um (r04).

Hold is shown before the clock tree and means nothing yet. Not run: clock tree, routing, IR.
