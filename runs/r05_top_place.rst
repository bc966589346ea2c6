r05 Top placement
=================

txs_top was placed with the four slices as hardened blocks (abstract LEF and SS Liberty written from the slice's placement, r04), one row west to east, 9.83 um apart, the control queue in the west column, the descriptor memory in the south band, and the PLL keep-out (40 x 40 um) in the south-east corner under u_slice3 as a placement blockage and an M1 to M7 routing obstruction. The outline is 495.8 x 270.0 um (1.84 to 1). Timing is at SS with ideal clocks in func mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice view
     - Setup WNS
     - Hold (no tree)
     - Own utilization
     - Note
   * - first
     - stand-in slice abstract
     - -233 ps
     - 
     - 
     - host_ready and host_free\_ pins at the west end of the north edge, 200 um from the distributor
   * - second
     - r02 slice, 102.92 x 178.47 um
     - +7.0 ps
     - +11.5 ps
     - 12.3%
     - host handshake pins moved to the middle of the north edge, beside the distributor
   * - this run
     - r04 slice, 102.92 x 201.96 um
     - +19.1 ps
     - +11.2 ps
     - 11.9%
     - 

Worst path, this run::

   u_reset_control.func_live_q_reg -> host_free_valid   +19.1 ps
   u_reset_control.func_live_q_reg -> host_ready        +49.4 ps

Both are the ports that the reset and the BIST hold gate directly, so that no transfer is taken in the cycle a reset arrives. Bumps: 25 VDD and 24 VSS on the 50 um checkerboard; the bump at (475, 25) um touches the keep-out and feeds the PLL.

Scan: the top's 8,711 swapped flops fill the seven core_clk chains to 1,227 flops each, over the plan's about 1,200 by 2%; chain 31 (fab_clk) holds 122.

Figures that rest on the slice's timing view are estimates: the view comes from a placed slice with ideal clocks, and the fakeram views are typical only. Not run: clock tree, routing, IR, hold at FF.
