r18 Top rebuilt with the PLL bump, the SRAM grid, nine core_clk chains and a reworked tree
=========================================================================================

This run rebuilt the top from synthesis with make at 4 threads (12 for detailed routing), on the slice of r11. It carries five changes, each aimed at a miss of r16: the bump array and the grid around the PLL pad, a denser grid over the two top SRAMs, a ninth core_clk scan chain, the clock tree stage, and tie cells and clock roots at global routing.

Bump array and PLL pad
----------------------

The array laid from (25, 25) um left the pad of its last column 0.37 um west of the keep-out, so no bump fed the PLL. The array is now centred on the die, 11 columns from x = 11.684 um and 5 rows from y = 30.815 um, and the M8 and M9 straps are laid from the same origin. The pad at (511.684, 30.815) um lies wholly over the keep-out and feeds the PLL. The review of the changed plan (rows PR-1 to PR-7) found that the straps still ran under that pad, so M8 and M9 are now kept 1 um clear of it. The bump report of the power grid stage::

    511.684 30.815 PLL
    # VDD: 27 bumps, 216 source points
    # VSS: 27 bumps, 208 source points

The floorplan check passes on the new grid (25 of 25 at the power grid stage, 30 of 30 at placement) and fails on tests/cases/bumps_no_pll.txt, the bump report of the old array::

    floorplan: FAIL top PLL bump: 0 pads over the keep-out feed the PLL {}, 0 bumps misassigned {}
    floorplan: FAIL top PLL pad clear: 0 core strap shapes under the PLL pads

SRAM grid
---------

r16's worst drop was at the descriptor SRAM (2.24% on VDD against 1.8%). In the sign-off solver's current file the V5 crossings near it carried up to 0.85 mA each through one cut of 11.8 ohm, about 10 mV, because the core's M5 straps are 0.12 um wide. Each top SRAM now has M5 straps of 0.216 um and M6 straps of 0.288 um at a 2.16 um pitch for each rail, joined to its M4 pins, to each other and to the core's M7.

Scan chains
-----------

The top's 9,636 core_clk scan flops were stitched into eight chains of 1,205. A 34th scan port gives nine chains of 1,068 to 1,071 flops, and the floorplan check's limit is 1,200 again.

Clock tree
----------

The slice clock pins were aimed at the middle of the slice's whole tree (243 ps at SS from the view's earliest and latest tree paths), and the slice's port registers came out 40 to 70 ps after the top registers that face them. make slice-port-clocks now measures the port registers on the routed slice: 241.2 to 310.7 ps at SS, mean 268.1 ps, and 9.5 ps from the mean of all the slice's registers, so the slice's own tree needs no change for the boundary. The top drives each slice pin early by that mean.

r16's final database had 331 clock pins over 60 ps at TT, on 30 leaf nets whose registers the leaf served from up to 100 um away. A leaf net whose worst register or clock-gate slew is over 75 ps at SS is now split into groups behind clock buffers at their centres (17 nets, 90 buffers; 8 nets stay over 75 ps on the placement estimate). Leaves whose registers lie more than 20 ps off the mean (40 ps before) are aimed at it again, and the 69 clock buffers that the moves left without loads are removed.

.. list-table:: Clock tree stage, SS, placement estimate
   :header-rows: 1

   * - Figure
     - r16
     - r18
   * - core_clk register latency, min, mean, max
     - 521.8, 564.9, 651.4 ps
     - 551.7, 600.7, 744.2 ps
   * - hold buffers inserted at the tree stage
     - 5,695
     - 1,760
   * - setup and hold before repair, SS
     - not kept
     - -204.6 ps, -179.4 ps
   * - after repair, setup SS, hold SS, hold FF
     - not kept
     - +1.3, +5.0, +2.6 ps
   * - top registers facing each slice, SS
     - 458 to 622 ps (final)
     - 556 to 725 ps, 108 to 124 ps from the boundary mean

The hold buffers fell to a third, but the tail of late registers grew. The late registers are the payload chain's gated branches (g_stage[2] and g_stage[3] under their clock gates) and the groups behind the new split buffers, which the leaf moves did not reach, because a move only re-aims an ungated leaf by the mean of all the registers below it. The boundary window is therefore not met at the tree stage.

Global routing
--------------

The first global route of this tree read 365 ps of slew on the single tie-high that synthesis gives the TAP's and reset synchronizers' set pins (59 loads over 43 um), and 354 ps at the inputs of the payload chain's gated leaf buffers, whose roots each drive 64 of them over 95 um. The stage now gives each tie load a cell of its own, and puts the strongest clock buffer at clock roots of 32 loads or more. The tie net is clean. The sized roots did not help: 45 leaf-buffer inputs of the payload chain read up to 384.9 ps.

.. list-table:: Global routing, after repair
   :header-rows: 1

   * - Figure
     - r17 (r16's tree)
     - r18
   * - setup WNS SS (TNS)
     - -4.7 ps (-16.7 ps)
     - +1.6 ps (0)
   * - hold WNS SS
     - -29.7 ps
     - +5.2 ps
   * - hold WNS FF (TNS)
     - -11.0 ps (-21.0 ps)
     - -1.3 ps (-1.3 ps)
   * - pins over the 320 ps slew limit, SS
     - 0
     - 45, all payload chain gated leaf-buffer inputs
   * - core_clk register latency SS, min, mean, max
     - 525.1, 592.9, 662.7 ps
     - 582.7, 652.5, 843.4 ps
   * - overflow, wirelength
     - 0, 797,219 um
     - 0, 795,039 um

Slice-row crossings
-------------------

Every top net that crosses the slice row is listed by scripts/phys/row_crossings.tcl from the global routes (PHYS_TOP_DB=build/txs_top/grt.odb PHYS_CROSSINGS=FILE openroad -exit scripts/phys/row_crossings.tcl). On r17's global routes it found 40 nets in 11 classes, on r18's 27, every one on M7 inside the row, with M6 only in short jogs. The 11 clock nets of r17 that ended in buffers driving nothing are gone with the idle buffers.

.. list-table:: Crossings of the slice row, r18 global routes
   :header-rows: 1

   * - Driver unit
     - Sink unit
     - Nets
     - Longest
     - Stages
     - What it is
   * - core_clk port
     - clock tree
     - 3
     - 316.9 um
     - 27
     - tree nets to the north strip, since core_clk enters on the south edge
   * - u_distributor
     - u_control_queue
     - 2
     - 294.7 um
     - 5
     - control-flit beats to the queue's write logic, placed in the south band
   * - u_distributor
     - u_distributor
     - 3
     - 238.3 um
     - 4
     - the distributor's queue_free_q and control_write_q, placed in the south band beside their readers
   * - u_distributor
     - u_payload_chain
     - 6
     - 266.8 um
     - 6
     - scan shift only
   * - u_distributor
     - u_reset_control
     - 1
     - 217.2 um
     - 4
     - scan shift only
   * - south units
     - u_distributor
     - 1
     - 250.8 um
     - 3
     - the control-queue copy's clock-gate enable, computed in the south band
   * - u_global_pick
     - u_distributor
     - 1
     - 255.4 um
     - 4
     - scan shift only
   * - u_payload_chain
     - u_distributor
     - 5
     - 259.4 um
     - 6
     - scan shift only
   * - u_reset_control
     - host_ready, host_free_valid ports
     - 1
     - 228.6 um
     - 3
     - reset gating of the north outputs, placed beside func_live_q in the south band
   * - u_reset_control
     - u_distributor, u_free_report
     - 4
     - 286.1 um
     - 9
     - func_live_q to its north loads

Each class now routes on M7 over the slices or through a channel, with repeaters sized by the repair at global route, and none misses setup there. Two classes still cross where moving logic would remove the crossing: the distributor's control-queue counters, pulled into the south band by their readers, and func_live_q, whose north loads a second register in the north strip would serve with one crossing into its D pin. Neither was changed in this run. The scan hops shift at 100 MHz and carry no risk at core speed.

ECO with new cells
------------------

An ECO stage that inserts and sizes cells on the routed database was tried on r16's routed top (route.odb and its SPEF, 4 threads, 39 minutes): threshold swaps as before, then repair_design, setup repair and hold repair with delay cells, legalization of the new cells alone, and an incremental global route. Detailed routing of the 985 changed nets alone was reached by holding every other signal net as a special net, since the router otherwise rips up and routes every net again (a first trial was at 30% of its first iteration after 20 minutes). It ended with no routing marker and no open net, but extraction then read worse timing than before it::

    eco_before  corner SS setup_wns -161.5 setup_tns -1421.9 hold_wns -28.0 hold_tns -30.2
    eco_before  corner FF setup_wns  245.7 setup_tns     0.0 hold_wns -61.6 hold_tns -4510.0
    eco_timing  corner SS setup_wns -356.6 setup_tns -1095.0 hold_wns -73.8 hold_tns -7253.4
    eco_timing  corner FF setup_wns  115.4 setup_tns     0.0 hold_wns -38.8 hold_tns  -527.2

The worst path is again the distributor's double crossing of the slice row into the control-queue copy's clock-gate enable. The changed nets were routed around fixed wires, and a crossing that repair had given new repeaters took a long detour. The stage was therefore not adopted, and this run's ECO is the threshold-swap stage of r16. The trial, with a step that copies the gated clock roots of 32 loads or more so that no leaf input passes 320 ps, is kept for the next attempt. This is the first of the attempts at an ECO with new cells.

Detailed routing
----------------

make top-route at 12 threads, beside the checks of this session::

    16,748 -> 2,048 -> 1,211 -> 96 -> 43 -> 42 -> 42 -> 39 -> 39 -> 39 -> 38 -> ... -> 35 -> 43 markers

At the tenth iteration the markers were shorts on M3 (14) and M5 (21) and spacing on M6 (2), the two layers that the channel obstructions close; where they lie has not been read, since the router writes its report only at the end. The count stayed between 35 and 43 from the fourth to the eighteenth iteration, about 3 hours 45 minutes into the stage, and the run was stopped without a database, as not converging. r16 went from 9 to 0 over its last iterations. Sign-off, the ECO and the final stage have not run on r18.

Not done
--------

- The whole top sign-off run on r18, and make sim and make phys on its final netlists.
- The late tail of the tree (r19 narrows it at the cost of hold buffers), the boundary window at the slice ports, and the payload chain's gated roots, which the ECO trial copies but which need the tree stage or a working ECO.
- Moving the distributor's control-queue counters and a north copy of func_live_q, each a placement or RTL change with its own review.
