r10 Whole sign-off of the slice
===============================

The slice was routed a third time (no violation, 1 h 29 min at 8 threads), filled with all three threshold flavours' fillers, written as final database, DEF, netlist and GDS, and judged by `signoff run signoff/txs_slice.toml` (build/signoff/txs_slice, about 30 minutes) on the flow of commit a835f16 with the stage scripts of r07. The verdict was SIGNOFF FAIL, with 24 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - slack
     - pass
     - func SS setup +8.7 ps, FF hold +4.5 ps; shift SS +5,351 ps, FF hold +6.6 ps
   * - routing, drc, lvs, equiv, electrical
     - pass
     - no judged DRC violation
   * - structure
     - fail
     - constant outputs cfg_rdata[28..31] and unread inputs cfg_wdata[24..31], not listed under [[allow]]
   * - clocks, port_skew
     - fail
     - 64.7 ps at SS against 55.55 ps (56 of 2,511 port registers), 62.6 ps at TT and FF; ingress-entry leaf buffers in the east channel driven from branch buffers in the west channel, 45 um across the bank 1 and 2 macro pair
   * - ir, VDD
     - fail
     - 0.659% (4.61 mV) against 0.6%, eight nodes around the bank 1 macro clock buffer in the top row of the narrow channel
   * - record
     - fail
     - runs/signoff.csv not yet written with --record

Power was 35.2 mW, of which the macros' estimate is 30.3 mW. Utilization on the routed slice was 55.16% without fill. The fixes are for the next run from the clock tree: split any branch whose leaves lie across a macro pair, place the macro clock buffers 10 um south of their pins, and list or remove the constant and unread cfg\_ bits. An ECO on the routed database that tried the first two had its incremental detailed route diverge (over a million violations) and was stopped.
