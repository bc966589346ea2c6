r04 Slice placement on the grown outline
========================================

The core was grown to 102.92 x 201.96 um (die 105.08 x 204.12 um) from the 5,104 um2 of cells and taps that r02 placed at 24 streams, plus 10% for the clock tree, hold buffers and routing repair, at 54%. Same RTL, SDC and settings as r02 otherwise.

.. list-table::
   :header-rows: 1

   * - Outline (core)
     - Setup WNS
     - TNS
     - Hold (no tree)
     - Utilization
   * - 102.92 x 178.47 um (r02)
     - +146.2 ps
     - 0
     - -7.8 ps
     - 58%
   * - 102.92 x 201.96 um
     - +138.1 ps
     - 0
     - -3.7 ps
     - 52%

Worst paths (place_paths.rpt)::

   138.1  14  u_config.addr_q[2]_reg/QN -> u_config.rdata_q[0]_reg/D
   162.6   7  ing_valid -> u_writer.flit_stream_q[0]_reg/D

Six scan chains of about 901 flops each are stitched by placement. SLVT is 12.2% of the placed cells. The placement picture (img/txs_slice_place.png) shows the engines drawn to the west part of the slice, where the south pins are, and the strip under bank 3 nearly empty; that strip is room for the tree and repair buffers, and routing congestion there is judged at global route in the next stage.

The 52% at placement is expected to reach about 54 to 57% after the tree and routing; the outline is fixed at RTL freeze from the routed slice. Not run: clock tree, routing, IR, hold at FF.
