r07 Slice clock tree and routing
================================

The slice of r04 (102.92 x 201.96 um core, six scan chains stitched) was taken through the clock tree, repair at SS and FF together, global routing and detailed routing by make slice-cts, slice-grt and slice-route at 8 threads. Figures are at SS and FF with propagated clocks, estimated parasitics after the tree and global-route parasitics after global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS
     - Setup WNS FF
     - Hold WNS FF
     - Cells
     - Note
   * - placement (r04, ideal clocks)
     - +138.1 ps
     - -3.7 ps
     -
     -
     - 44,024 with taps
     -
   * - clock tree and repair
     - +29.6 ps
     - +15.1 ps
     - +280.2 ps
     - +9.4 ps
     -
     - 4,609 hold buffers
   * - global route, before repair
     - -19.1 ps
     - -53.2 ps
     - +259.1 ps
     - -72.0 ps
     -
     - TNS of hold -3,320 ps at SS and -24,650 ps at FF
   * - global route, after repair
     - -2.0 ps
     - +21.8 ps
     - +272.6 ps
     - +8.1 ps
     - 46,403
     - utilization 55.2% (11,466.6 um2 of cells, taps and macros on a 20,786.5 um2 core)

The four payload SRAMs' clock pins are taken off before the tree is built, and each is then fed by a buffer of its own from the ungated net of the nearest clock gate. They lead the registers (256 ps against 431 ps for the latest engine register at SS, cts_tree.rpt), which the write paths into them can spare, and their 50 ps hold needs no buffers. Repair after the tree inserted 4,609 hold buffers with the scan controls free, so that the shift paths are repaired too. The last setup miss after global routing is an input port into a clock gate enable of the ingress buffer::

   slack_ps cells startpoint -> endpoint (SS, setup)
       -2.0   4  ing_valid -> u_writer.g_entry[4].u_gate.u_icg/ENA
       29.8   4  ing_valid -> u_writer.g_entry[7].u_gate.u_icg/ENA
       31.4  10  u_config.addr_q[3]_reg/QN -> g_group[2].u_group.g_engine[7].g_present.u_engine.u_gate.u_icg/ENA

Global routing ended with no overflow on M2 to M6 (usage 34.9% on M2, 47.8% on M3, 26.9% overall, 412,320 um of wire).

Detailed routing converged to no violation in the third optimization pass (about 2,960 violations at 40% of the first pass, 1,484 after it, 1,097 and 481 in the next two passes, then none), in about 80 minutes at 8 threads with other runs beside it. That run's database was not kept: the stage script wrote the database only after fill and the placement checks, and it stopped in those steps (no utilization report was written) before writing it. The script now writes route.odb straight after detailed routing and leaves fill to the final stage, and the stage was run again. A first attempt before that ended in its second pass without a database, and its log does not show why.

Not yet run: the final stage (fill, DEF, netlist, GDS), timing on extracted parasitics, the views from the routed slice, and the whole sign-off run.
