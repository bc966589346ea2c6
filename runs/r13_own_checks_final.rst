r13 Own checks on the final slice
=================================

make sim and the database half of make phys-floorplan were run on the slice's final netlist and database, built with the frozen outline and routed. The top carries the new ingress beat register for each slice and for the control queue, so its chains 24 to 30 now hold 1,205 flops and chain 31 holds 1,201. Its final database had not been built, so the top's netlist was written from its database after global route (build/txs_top/grt.odb) with read_db and write_verilog and passed to make through SIM_TOP_NETLIST. Each top simulation links the final slice netlist into all four instances.

.. code-block:: sh

   make sim-scan-slice sim-xcheck-rtl
   make sim-scan-top sim-mbist sim-xcheck-netlist SIM_TOP_NETLIST=build/simcheck/txs_top_grt2.v
   make phys-floorplan PHYS_SLICE_DB=build/txs_slice/final.odb PHYS_TOP_DB=build/simcheck/top_grt2/grt.odb

.. list-table::
   :header-rows: 1

   * - Check
     - Netlists or data
     - Result
     - Time
   * - sim-scan-slice
     - final slice netlist
     - pass, chains of 901, 901, 901, 901, 901 and 898 flops, each as the placement's chain report
     - 104 s
   * - sim-scan-top
     - top after global route with the final slice netlist
     - pass, 33 chains as the reports: slices as above, 24 to 30 of 1,205, 31 of 1,201, 32 of 122
     - 349 s
   * - sim-mbist
     - the same
     - pass, DONE with no FAIL bit 6,115 core_clk cycles after START, 10 writes and 10 reads a word on each of the 18 macros, and each macro's planted fault on its own FAIL bit in 18 more runs
     - 383 s
   * - sim-xcheck-rtl
     - RTL
     - pass, 388 host beats, 77 frames, no control output unknown in 900 core_clk cycles from the first live edge
     - 4 s
   * - sim-xcheck-netlist
     - top after global route with the final slice netlist
     - pass, the same counts as the RTL
     - 137 s
   * - phys-floorplan, databases
     - final slice database, top after global route
     - The slice is routed, at 53.0% utilization (cells with taps 5,643 um2 and macros 5,618 um2 on a 21,242 um2 core) and 10.2% SLVT (4,273 of 41,734 cells). The channels are 9.94 um, the top's SLVT share is 0.9% and the whole design's 8.4%. The routed-top test fails, because a database after global route has no signal wires.
     - 12 s
   * - phys-floorplan, port clocks
     - none
     - not run, it reads both levels' whole sign-off runs and build/signoff/txs_top does not exist (the target fails on the missing top netlist)
     - 15 s
   * - phys-timing
     - none
     - not run, for the same reason
     -
   * - phys-ir
     - none
     - not run, for the same reason
     -

On final data, the slice's scan check and the slice half of every top simulation have run. The top half of sim-scan-top, sim-mbist and sim-xcheck-netlist rests on the netlist after global route, which the top's detailed route, ECO and fill stages will still change, so these three must run again on the top's final netlist. Flat timing, clock balance at the slice port registers and IR per slice instance have no result on this design. A figure from the slice's run with a stand-in for the top would not be one, so phys-ir was not run with a stand-in.

The slice's routed utilization is 53.0%, a point under the 54.0% that the outline was frozen for, and inside the check's tolerance of one point. The core is the frozen 109.728 by 193.59 um, and the routed cells with taps take 5,643 um2 where 54.0% would need 5,853 um2.

No check was changed, because none depends on the new RTL. The slice's ports are the same, the scan testbench finds chain lengths up to 2,048 flops and takes the expected lengths from the placement reports, and the BIST testbench names the macro instances, which did not move. The scan and four-state checks were seen to fail again on their bad inputs with the new netlists, and every sim-mbist run plants a fault in each macro in turn. tests/cases/scan_cut.sed on the final slice netlist leaves chain 0 unseen at scan_out (FAIL 1 of 6 chains), and +force_x=egr_valid in sim-xcheck-netlist gives 882 unknown control output samples.
