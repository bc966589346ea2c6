r19 Top tree with each branch's first buffer beside its tap
=========================================================

This run judged one change to the clock tree stage, from r18's place.odb in a scratch folder at 3 threads, at the tree stage and then through the flow's global routing stage of commit ee8f6c6. It has not been routed in detail, and the change is not in the flow yet.

Cause
-----

A branch is a chain of clock buffers from a net of the tree (its tap) to a sink that must see the clock at its own time. Its stages were laid at 1/n, 2/n, ... n/n of the way from the tap to the sink, so the last buffer sat at the sink and the tap's own net carried the first 1/n of the distance, for a one-stage branch the whole of it, on top of its other loads. Branches therefore arrived later than planned (r18: 50 to 70 ps for many one-stage leaf branches and both SRAM clocks, for example u_control_queue's SRAM at 660.9 ps against 592.7 ps), and they slowed the other loads of their taps.

Fix
---

Stage k is laid at (k-1)/n of the way, so the first buffer sits beside the tap and every stage drives the wire to the next one.

.. list-table:: Tree stage, SS, placement estimate, r18's placement
   :header-rows: 1

   * - Figure
     - r18
     - This run
   * - core_clk register latency, min, mean, max
     - 551.7, 600.7, 744.2 ps
     - 551.1, 591.8, 687.1 ps
   * - top registers facing each slice, farthest from the boundary mean
     - 108 to 124 ps
     - 64 to 71 ps (limit 55.6 ps)
   * - hold before repair, SS and FF
     - -179.4, -119.5 ps
     - -131.8, -97.6 ps
   * - hold cells inserted at the tree stage, and their area
     - 1,760, +1.0%
     - 6,903, +1.0%
   * - after repair, setup SS, hold SS, hold FF
     - +1.3, +5.0, +2.6 ps
     - +0.8, +5.1, +2.6 ps

The spread fell from 192 to 136 ps and the facing registers came within 9 to 16 ps of the boundary window. The hold repair took four times the cells but the same area, 1.0% of the design in both runs (RSZ's own summary), so r18's repair used mostly the larger delay cells and this one smaller buffers; the paths behind the difference have not been read. A rule that aims clock gates on ungated leaves by their own registers was tried in the same run and found no gate more than 20 ps off once the leaves had been aimed, so it was left out. The change is meant for the next rebuild of the top.

.. list-table:: Global routing, after repair, same stage script
   :header-rows: 1

   * - Figure
     - r18
     - This run
   * - setup WNS SS
     - +1.6 ps
     - +1.7 ps
   * - hold WNS SS, FF
     - +5.2, -1.3 ps
     - +5.0, +5.0 ps
   * - pins over the 320 ps slew limit, SS
     - 45, up to 384.9 ps
     - 19, up to 325.3 ps, all payload chain gated leaf-buffer inputs
   * - core_clk register latency SS, min, mean, max
     - 582.7, 652.5, 843.4 ps
     - 550.1, 609.8, 754.2 ps
   * - overflow, wirelength
     - 0, 795,039 um
     - 0, 795,036 um

At global routing the tail of late registers grows again (687 to 754 ps), on the same payload chain gated branches whose roots drive 64 leaf buffers, so those roots are the next thing to change at the tree stage.
