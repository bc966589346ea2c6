r20 Top with copied clock roots and channels closed to the global router
========================================================================

This run rebuilt the top from its placed database (r18's, unchanged) through the clock tree and global routing stages with make at 4 threads, on the flow of commit 1c55e32. It carries three changes: the branch stages of r19, a copy of each wide clock root, and the channels closed to the global router by region adjustment instead of routing obstructions. Its detailed routing was started and stopped after the first iteration in favour of r23, so it has no routed database.

Wide clock roots
----------------

The tree builder roots each gated clock of the payload chain in one buffer that drives 64 leaf buffers over about 95 um. At global routing in r18 and r19 their inputs read up to 385 ps of slew against the 320 ps limit, and the chain's registers were the latest of the tree. A clock buffer of 32 loads or more now keeps its first 16 loads by location and gets a copy for each further 16, fed from its own input and placed halfway to its group, so the branch keeps its depth. The stage made 15 copies. At global routing no pin is over the slew or capacitance limit at SS, and the worst register clock pin reads 36 ps of slew at SS (probe on the database with the stage's guides).

Channels
--------

r18's detailed routing kept 35 shorts on M3 and M5 for fourteen iterations. M3 carries no power in the top and no cell pin, so the only fixed M3 shapes that a wire can short are obstructions, and the channel obstructions of r17 were the new ones. The channels are now closed to the global router alone with set_global_routing_region_adjustment at 1.0 on M3 and M5, which takes the same capacity out (M3 and M5 resources derated by 36.8% and 36.4% against 25.8% and 25.8% over the whole die in r19, whose obstructions removed the channels from the original resources instead), and the detailed router follows the guides.

Results
-------

.. list-table:: Tree stage and global routing, SS unless stated
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - register latency at the tree stage, min, mean, max
     - 551.1, 591.8, 687.1 ps
     - 569.8, 594.9, 723.6 ps
   * - top registers facing each slice, farthest from the boundary mean
     - 64 to 71 ps
     - 26 to 48 ps (limit 55.6 ps)
   * - hold cells at the tree stage
     - 6,903
     - 6,634
   * - global routing, setup SS, hold SS, hold FF
     - +1.7, +5.0, +5.0 ps
     - +10.4, +5.0, -23.4 ps (6 endpoints, TNS -65.8 ps)
   * - register latency at global routing, min, mean, max
     - 550.1, 609.8, 754.2 ps
     - 557.2, 613.5, 795.2 ps
   * - port registers over 55.6 ps from the mean, SS and FF
     - not measured
     - 4 (worst +109.0 ps) and 2 (+75.4 ps)
   * - pins over the slew limit at SS
     - 19, up to 325.3 ps
     - 0
   * - overflow, wirelength
     - 0, 795,036 um
     - 0, 793,331 um

The hold misses at FF are the control queue SRAM's write-data inputs from the distributor (-23.4 ps at wd_in[162]), and the port registers over the window are the credit decoder's stream and count registers. Both sit behind clock branches that came out late: the control queue SRAM's branch arrived 113.5 ps after its target and eleven branches of split leaves in the east of the south band 83 to 124 ps after theirs. The port skew of the top registers was measured at global routing for the first time in this run (report_port_skew, now in the global routing stage), with a scratch probe on r19's database for comparison: 3 port registers over at SS, worst +88.7 ps.

The first iteration of detailed routing ended with 16,810 violations (r18: 16,748) after 37 minutes. The run was then stopped, because r23 removed both misses above at global routing.
