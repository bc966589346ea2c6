r21 to r23 Top clock branches that arrive late
==============================================

These three runs judged changes to the clock tree stage against r20's late branches, each from r18's placed database in a scratch folder at 3 or 4 threads. r23's change was then taken into the flow (commit 38d5e01), and r23's tree and global routing databases were adopted as the flow's: the stage records hold the digests of the committed inputs, but the two stages ran at 3 threads where make runs them at 4, so a rebuild from a clean checkout may differ in detail.

Cause
-----

A branch whose sink comes out early is mended by stages added at the sink and by a smaller last stage, but a late one is not. In r20, 25 of 131 branches arrived 26 to 124 ps late, most of them leaf buffers in the east of the south band, with the control queue SRAM and the slice clock pins. r21 tested the idea that a stage takes longer than the 30 ps that plans it by planning with 55 ps. A probe on r21's database read the stages of a late three-stage branch at 29 to 33 ps each, so the estimate was right, and the late branches stayed (68 to 97 ps late). r22 laid each late branch again from the taps as measured once the round was built, and the same taps came back for most of them, so the taps' arrivals were not the cause either (29 late, 30 to 122 ps late afterwards).

The cause is the limit of two branches for each tap. The early taps of the south band, the trunk nets and the delay chain from the core_clk pin, were taken by the first sinks of the round, and the sinks planned later could only reach a late tap. r23 lets a tap feed six branches. Each added branch loads its tap with one buffer input, because the first stage now stands beside the tap. r22's second planning of late branches is kept. In r23 it took 8 branches of the first round, and the built tree still holds 18 branches 18 to 70 ps late: the control queue SRAM (69.9 ps), the descriptor SRAM (40.5 ps), the slice clock pins (26 to 29 ps) and 14 split leaves in the south band (18 to 21 ps).

Results
-------

.. list-table:: Tree stage, SS, placement estimate
   :header-rows: 1

   * - Figure
     - r20
     - r21
     - r22
     - r23
   * - change
     - (flow of 1c55e32)
     - stage estimate 55 ps
     - late branches planned again
     - and six branches a tap
   * - register latency, min, mean, max
     - 569.8, 594.9, 723.6 ps
     - 556.7, 589.4, 697.1 ps
     - 566.4, 594.5, 721.8 ps
     - 570.8, 591.2, 619.3 ps
   * - facing registers, farthest from the boundary mean
     - 26 to 48 ps
     - 47 to 95 ps
     - 23 to 47 ps
     - 23 to 48 ps
   * - branches more than 18 ps late in the built tree, latest
     - 25 or more, 123.8 ps
     - 23, 96.9 ps
     - 26, 122.1 ps
     - 18, 69.9 ps
   * - hold cells, design area
     - 6,634, 96,402 um2
     - 4,038, 96,326 um2
     - 6,755, 96,416 um2
     - 6,703, 96,383 um2
   * - setup SS, hold SS, hold FF after repair
     - +1.3, +5.0, +5.0 ps
     - +5.3, +5.4, +4.6 ps
     - +2.6, +5.0, +5.0 ps
     - +3.4, +5.1, +4.5 ps

r23 through the flow's global routing stage (commit 1c55e32's, unchanged since):

.. list-table:: Global routing, after repair
   :header-rows: 1

   * - Figure
     - r20
     - r23
   * - setup SS, hold SS, hold FF
     - +10.4, +5.0, -23.4 ps
     - +1.5, +4.4, +3.8 ps
   * - register latency SS, min, mean, max
     - 557.2, 613.5, 795.2 ps
     - 550.0, 608.7, 675.7 ps
   * - port registers over 55.6 ps from the mean
     - 4 at SS (+109.0 ps), 2 at FF
     - none, worst +45.7 ps at SS and +39.6 ps at FF
   * - fab_clk port registers, worst
     - +18.4 ps, limit 100 ps
     - +18.6 ps
   * - hold cells added at global routing
     - 606
     - 524
   * - overflow, wirelength
     - 0, 793,331 um
     - 0, 791,735 um

The spread grows from 48 ps at the tree stage to 126 ps at global routing, as in every earlier run, so the window at the port registers is met with 10 ps to spare at SS. The setup margin at global routing is 1.5 ps. r23 went on to detailed routing.
