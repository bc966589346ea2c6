r23 Top routed with the reworked tree
=====================================

The tree and global routing databases of r23 (see the record of r21 to r23) were routed in detail, put through the ECO and final stages and the views by make (make top-views, 12 threads for detailed routing and the ECO, 4 for the rest) with the flow of commit 38d5e01. The slice is r11's, unchanged. A comment-only change to the tree stage followed (commit of this record), and the stage records were written again for it without a rerun.

Detailed routing
----------------

With the channels closed to the global router instead of obstructed (r20), detailed routing converged in seven iterations and 2 hours 9 minutes, where r18 kept 35 markers on M3 and M5 from its fourth iteration on::

    violations by iteration   16,727  1,790  1,080  30  6  6  0
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations

Wire length is 710,132 um (r18 at its 17th iteration: 712,514 um), 7,272 um of it on M7.

Timing
------

.. list-table:: Extracted timing through the last stages, SS for setup, FF for hold unless stated
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Hold FF
   * - global routing, estimate
     - +1.5 ps
     - +4.4 ps
     - +3.8 ps
   * - detailed routing, extracted
     - +6.6 ps
     - -6.4 ps
     - -26.1 ps (TNS -418.5 ps)
   * - after the ECO (191 threshold swaps)
     - -1.4 ps (TNS -2.0 ps)
     - +4.2 ps
     - -8.9 ps (TNS -17.5 ps)
   * - final database
     - -1.4 ps
     - -6.4 ps
     - -8.9 ps (TNS -13.9 ps)

The hold misses at FF after routing are the control queue SRAM's write-data inputs from the distributor's fifth copy (-26.1 ps at wd_in[1]). That SRAM's clock branch is the one branch that r23's tree left well late (69.9 ps at the tree stage), so its data must be slower by that much, and the estimate at global routing did not show the difference. The ECO swapped 139 cells on those paths to RVT in its first round and one in its second, which left wd_in[1] at -8.9 ps, scan_in[3] into u_slice0 at -4.0 ps and three ing_data paths into u_slice0 at -0.5 to -0.1 ps. The setup misses are two paths from u_reset_control.func_live_q to the distributor's first copy, the crossing class that r18 listed and that was not moved.

The ECO left 25 pins over the 320 ps slew limit at SS (worst _28085_/A at 401.4 ps, then the egress buffer's clock-gate SE pins at 336 ps and two distributor data inputs), because a threshold swap of the driver is all that the stage can do without new cells.

.. list-table:: Clock arrival at the top's registers, final database
   :header-rows: 1

   * - Clock, corner
     - Min
     - Mean
     - Max
   * - core_clk, SS
     - 504.8 ps
     - 562.9 ps
     - 627.0 ps
   * - core_clk, FF
     - 311.8 ps
     - 357.7 ps
     - 411.8 ps
   * - fab_clk, SS
     - 206.0 ps
     - 214.6 ps
     - 229.3 ps

The final database holds 46,172 cells with taps and 6 macros, 96,504 um2 of cell area.

Sign-off
--------

signoff run -j 10 signoff/txs_top.toml --record on this final database and GDS at commit ae9fbb2, 54 minutes beside other runs: SIGNOFF OPEN, 25 checks passed, 4 open on the pending list (ir, slack, clocks, electrical), 4 not applicable. The top's figures were written to runs/signoff.csv. Structure and crossings, which r16 failed for want of their listings, pass in a whole run::

    PASS  structure    7 of 7 items passed, 87 s
    PASS  crossings    13 of 13 items passed, 608 s
    OPEN  electrical   10 of 19 items passed, 1222 s
            fail slew/func/SS: 25 pins over; worst _28085_/A 0.4014 ns (at most 0.32), _44254_/A 0.3996 ns (at most 0.32)
    OPEN  slack        58 of 63 items passed, 1227 s
            fail setup/func/SS: -0.001407 ns (at least 0), u_reset_control.func_live_q_reg/QN to u_distributor.g_copy[0].data_q[94]_reg/D; 2 of 21235 endpoints miss, by 0.001987 ns in all
            fail hold/func/FF: -0.008866 ns (at least 0), u_distributor.g_copy[4].data_q[1]_reg/QN to u_control_queue.u_sram.u_macro/wd_in[1]; 5 of 21228 endpoints miss, by 0.01605 ns in all
    OPEN  clocks       28 of 33 items passed, 1784 s
            fail port_skew/func/SS/core_clk: 0.058137 ns (at most 0.05555), u_distributor.g_entry[0].value_q[149]_reg/CLK at 0.5048, mean 0.5629; 23 of 871 port registers over
            fail slew/func/TT: 81.108 ps (at most 60), u_credit_decoder.slice_count_q[0]_reg/CLK; 35 of 9819 pins over
    OPEN  ir           1 of 2 items passed, 1938 s
            fail drop/VDD: 2.0367 % (at most 1.8), 14.3 mV at u_descriptor_memory.u_sram.u_macro (361.736, 36.72)
    PASS  routing      6 of 6 items passed, 2473 s
    PASS  drc          3 of 3 items passed, 2956 s
    SIGNOFF OPEN txs_top (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Shift and mbist fail alike on slack, electrical and clocks (shift has no port-skew miss, its window being 500 ps), and their lines are in the run's report.json.

.. list-table:: Sign-off, r16 against r23
   :header-rows: 1

   * - Check
     - r16
     - r23
   * - checks passed
     - 23 (6 failed)
     - 25 (4 open)
   * - setup at SS
     - -88.3 ps, 6 endpoints
     - -1.4 ps, 2 endpoints
   * - hold at FF
     - -55.3 ps, 171 endpoints
     - -8.9 ps, 5 endpoints
   * - hold at TT, SS
     - -15.3, -2.3 ps
     - +3.2, +4.2 ps
   * - port skew at SS
     - 61.7 ps, 57 of 867 registers
     - 58.1 ps, 23 of 871 registers
   * - clock pins over 60 ps at TT
     - 308, worst 280.5 ps
     - 35, worst 81.1 ps
   * - pins over the slew limit at SS
     - 21, worst 760.9 ps
     - 25, worst 401.4 ps
   * - IR drop VDD, VSS, limit 1.8%
     - 2.24%, 1.81%
     - 2.04%, 1.50%
   * - power at TT
     - 167.6 mW
     - 168.5 mW

The project's own simulations (make sim) pass on r23's final netlists with the final slice: scan shift through all 34 top chains and the slice's six, memory BIST through the TAP on the 18 macros with a planted fault found in each, and the four-state check on the RTL and the netlist.

Causes of what is open
----------------------

The VDD drop peaks at the descriptor SRAM, which stands at (361.7, 36.7) um under the VSS bump of column 7 in row 0. The nearest VDD bumps, columns 6 and 8, are 50 um to either side, so the SRAM's VDD current and that of the south band around it run 50 um along M8 and M9 before they reach a bump. The denser SRAM grid of r18 took the drop from 2.24% to 2.04% and VSS under its own bump from 1.81% to 1.50%. Moving the SRAM 50 um west or east under a VDD bump, or mirroring the checkerboard, are the candidates. With the second, the site that the PLL takes from the core would be a VSS site instead of a VDD one.

The port-skew miss has turned round since global routing, where the worst port register was 45.7 ps late. On the final database the mean of all registers fell from 608.7 to 562.9 ps at SS and the distributor's entry registers, which lie near the tree's root, sit 58.1 ps early. The clock-slew pins at TT are leaves whose nets the split step judged on the placement estimate (75 ps at SS), and the worst is a credit decoder register. The 25 slew pins are signal nets that the ECO could only speed by a threshold swap of their driver.

Unchecked
---------

make phys ran on this database after sign-off (its floorplan and IR parts in make calls of their own beside the flat timing)::

    FAIL flat setup func SS: WNS -33.1 ps, TNS -68.6 ps, 5 endpoints under 0
    FAIL flat hold func FF: WNS -13.6 ps, TNS -3075.4 ps, 655 endpoints under 0, least slack allowed 0 ps; across a slice boundary -13.6 ps to u_slice0/u_writer.g_entry[1].data_q[84]_reg/D
    FAIL flat hold func SS: WNS -3.2 ps, TNS -3.6 ps, 2 endpoints under 0; across a slice boundary -3.2 ps to u_payload_chain.pay_q[528]_reg/D
    FAIL port clocks u_slice0: 3140 registers on both sides of the boundary within 94.8 ps of their mean 615.3 ps (at most 55.6)
    PASS ir u_slice2 VDD: 2.333% (16.33 mV) at 1.25 times peak, at most 3%
    PASS ir u_slice3 VDD: 1.515% (10.61 mV) at 1.25 times peak, at most 3%

Shift and mbist read the same hold figures (mbist setup -1.4 ps, shift setup met). The database checks pass (slice 53.0%, channels 9.94 um, SLVT 10.2% and 1.0%), and every slice instance passes IR at 1.25 times peak (worst u_slice2 VDD 2.333%, u_slice3 VSS 1.913%). Flat hold at FF misses across the boundary into u_slice0's writer registers, which sign-off times through the slice's Liberty view; that view was found optimistic at hold across the boundary by the hand-off's Liberty check, so the top's hold repair does not see these paths. The slice clock pins arrive 30 to 66 ps after the top registers that face them on the extracted flat design, against 26 to 29 ps late at the tree stage.

An ECO that inserts cells was not tried on this database. A trial on the routed slice (40 buffers before register inputs, their 80 nets rerouted after an incremental global route) showed that the detailed router's first iteration processes the whole block: it took 55 minutes at 3 threads, about the work of the first route's first iteration (24 minutes at 8 threads), and the trial was stopped in its second iteration, so on the top such an ECO costs about one full detailed route.
