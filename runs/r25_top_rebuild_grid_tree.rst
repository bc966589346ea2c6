r25 Top rebuilt with the wider grid, the tighter tree slew and boundary hold margins
====================================================================================

The top was rebuilt by make from the grid stage with the flow of commits b1b983c (grid) and 47f46a4 (tree and global routing), 4 threads for every stage but detailed routing, which runs at 12. The slice is r11's. The run reached detailed routing and was lost in its fourth iteration when the machine it ran on was shut down, together with its databases, reports and logs. The figures below are the ones read from its reports while it ran; no report line can be shown for them, and no sign-off was run.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - grid
     - M8 and M9 straps 2.0 um wide instead of 1.6 um, and a 0.5 um strap of each rail midway in each gap
     - r23's VDD drop of 2.04% at the descriptor SRAM against the top's 1.8% share; on copies of r23 the same grid read VDD 1.47% and VSS 1.31% (r24 record)
   * - clock tree
     - leaf nets split while their worst sink slew at SS is over 65 ps instead of 75 ps, in up to five rounds instead of three
     - r23 left 8 leaf nets over the limit after three rounds, and 35 clock pins read over 60 ps at TT after routing
   * - clock tree
     - each slice clock pin driven 10 ps earlier than the slice's port-register arrival asks
     - flat timing of r23 read 628.8 ps at u_slice0's port registers against 618.3 ps estimated, the difference being the slew at the slice pin
   * - global routing
     - hold repair with 25 ps of extra hold uncertainty at the slice clock pins and 35 ps at the 1,304 top registers that capture slice outputs, and a 15 ps margin instead of 5 ps, the uncertainty removed afterwards
     - the slice's Liberty view reads boundary hold better than flat timing (14 ps at FF, 26 ps on a payload output at SS in r23), and r23's hold fell from +3.8 ps at global routing to -26.1 ps once routed and extracted
   * - ECO
     - two rounds with new cells, unchanged nets held as special wiring (commit a4d87dd)
     - r24's shorts came from held nets that kept ordinary wires; this stage was not reached in r25

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r23
     - r25
   * - clock slew split rounds (leaf nets over the limit)
     - 3 rounds, 8 left
     - 22, 12, 10, 0 (120 buffers)
   * - hold buffers at the tree stage
     - not recorded
     - 6,701
   * - setup at SS, tree stage / global routing
     - +1.5 ps at global routing
     - +4.0 ps / +1.2 ps
   * - hold at global routing, SS / FF
     - +3.8 ps at FF
     - +13.3 ps / +7.8 ps
   * - hold buffers at global routing
     - not recorded
     - 1,501
   * - port skew at SS, global routing
     - 58.1 ps at sign-off
     - 50.8 ps, none of 872 port registers over 55.55 ps
   * - mean register clock latency at SS
     - 504.8 to 627.0 ps (final)
     - 611.8 ps mean
   * - global routing overflow
     - 0
     - 0
   * - detailed routing violations by iteration
     - 0 after 7 iterations
     - 16,878, 1,994, 1,149, 19, then lost

Not checked
-----------

Detailed routing did not finish, so extracted timing, the clock items at TT, slew, IR drop on the new grid and every sign-off check are unknown for this flow. The new ECO stage has not completed on any routed top. On r23's routing its clock round, with held special wiring and without releasing neighbours, stayed at 22 to 32 routing markers for several iterations of about five minutes and was stopped; a version that also releases the nets with M1 to M3 shapes over changed cells was in its first iteration when the machine was shut down. The next build is a clean rebuild of both levels by make.

Rebuild on a new machine
------------------------

The slice was then rebuilt from its RTL by make on a new machine at 8 threads (make slice-final slice-views slice-port-clocks, 47 minutes, 31 of them in detailed routing). Its stage reports equal r11's: setup +13.1 ps at SS and hold +1.8 ps at FF in the ECO stage's own extraction, 44,606 cells, utilization 53.01% (11,260.7 of 21,242.2 um2). Port-register clock arrival, which the top's tree aims at::

  corner SS port_registers 2502 min_ps 241.2 mean_ps 268.1 max_ps 310.7 registers 5407 mean_ps 277.6
  corner FF port_registers 2502 min_ps 156.8 mean_ps 173.9 max_ps 192.0 registers 5407 mean_ps 176.1

The slice's sign-off was not run again on it. The top's rebuild on this slice was started and had finished its tree stage, unread, when the work had to land.
