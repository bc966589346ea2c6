r35 Both levels rebuilt at make's default thread count, ECO clock round past bracketed clock stages
===================================================================================================

`make signoff` on a clean checkout of commit 0ed7a16, at make's default of 4 threads, stopped in the top ECO's clock round, and make ended with exit code 2 before any sign-off ran::

    Error: eco.tcl, 734 invalid command name "NULL"
    build/txs_top/eco_clock.odb: FAILED, log build/txs_top/logs/eco_clock.log
    Error: eco.tcl, 31 child process exited abnormally
    build/txs_top/eco.odb: FAILED, log build/txs_top/logs/eco.log

Line 734 is the end of the round's block, which the tool names for any error inside it, and line 31 is the timing round's call of the clock round. Both levels were then built again from the RTL on a new machine with the flow of commit 445d4e8, through `make slice-final slice-views top-gds top-views` at the default thread count (12 for the routing stages, as make pins them).

Cause
-----

The clock round's step for late facing registers collected the names of the clock stages ahead of each register from the timing graph and found each stage again with the database's findInst. The timing graph gives a name with bare brackets, and the database holds it escaped, so a stage whose name holds a bracket is not found. On this rebuild two of the late facing registers are the payload chain's u_payload_chain.pay_q[799] and pay_q[798], whose leaf buffers belong to the tree of a payload stage's clock gate. On the routed database::

    u_payload_chain.pay_q[799]_reg leaf driver clkbuf_6_20__f_u_payload_chain.g_stage[3].u_stage_gate.gated_clk (BUFx12f_ASAP7_75t_L), findInst by that name: NULL

and a call on the result gives the error of the failed run::

    timing graph name: clkbuf_3_0_0_u_payload_chain.g_stage[3].u_stage_gate.gated_clk
    database name: clkbuf_3_0_0_u_payload_chain.g_stage\[3\].u_stage_gate.gated_clk
    findInst: NULL
    Error: bracket.tcl, 8 invalid command name "NULL"

1,205 of the top's 11,692 buffers and inverters after the clock tree have a bracket in their name. r34, built at 8 threads, had no such stage among its late facing registers. The step now keeps each stage as the database instance that the timing graph maps it to. The slice ECO's slew swap looked up its nets by name in the same way and now maps them too.

Flow
----

Each stage, in seconds. The slice's synthesis, floorplan, grid and scan stages were taken from an earlier start of the same commit, whose inputs are the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
   * - slice
     - placement 441, clock tree 200, global routing 462, detailed routing 5,483, ECO 68, final 39, GDS 10, views about 45 a corner
   * - top
     - floorplan 3, grid 156, placement 176, clock tree 548, global routing 2,212 (no overflow), detailed routing 4,232, ECO clock round 4,058, ECO timing round 3,597, final 109, GDS 28, views 33 a corner

The slice repeats r33: setup +15.8 ps at SS and hold +8.1 ps at FF in its ECO stage, utilization 53.45%, 45,519 cells with taps. `signoff run -j 3 signoff/txs_slice.toml --record` at commit 5a313da gave SIGNOFF PASS with 28 checks, and its figures equal r33's, so runs/signoff.csv did not change.

The top repeats r34 up to the clock tree (setup +6.9 ps at SS after it) and differs from global routing on, where r34 was built at 8 threads.

.. list-table:: Top, flow extraction, setup at SS / hold at FF
   :header-rows: 1

   * - Database
     - r34
     - r35
   * - global route, after repair
     - +0.4 / +11.9 ps, no overflow
     - -1.0 / -0.2 ps, no overflow; port skew 70.1 ps at SS, 173 of 868 port registers over 55.55 ps
   * - route
     - -89.8 / -7.6 ps
     - -1.1 / -1.6 ps
   * - ECO clock round, after swaps
     - +13.3 / -11.3 ps; port skew 80.6 ps at SS, 433 of 868 over
     - +8.2 / -18.3 ps; port skew 78.7 ps at SS, 377 of 868 over
   * - ECO timing round, edited
     - +12.3 / +5.5 ps; port skew 64.4 ps at SS, 139 of 868 over
     - +8.2 / +5.8 ps; port skew 62.5 ps at SS, 107 of 868 over, 0 at TT and FF; after its route +18.4 / +3.7 ps, 98 over at SS, no pin over the slew limit
   * - final, after fill
     - +12.3 / +3.4 ps; 48,059 cells with taps, 71.57%
     - +18.4 / +2.9 ps; 48,203 cells with taps, 71.58% of the core with the slices, no hold swap

The clock round made 101 threshold swaps, 92 of them on the clock stages of 78 late facing registers (up to 102.9 ps after a boundary's mean, u_register_core.cfg_wdata_q[5] at u_slice2, and 80.0 ps at most after the swaps), put 20 clock buffers ahead of 134 early facing registers and 4 clock-leaf buffers in place, and added 177 cells, with 0 routing markers after its route. No slice branch was changed.

The timing round made 13 threshold swaps, put 64 clock buffers ahead of 528 early port registers and added 89 cells, with no delay cell and 0 routing markers after its route.

Sign-off
--------

`signoff run -j 12 signoff/txs_top.toml --record` on the final database and GDS at commit 5a313da::

    OPEN  clocks       31 of 33 items passed, 891 s
            fail port_skew/func/SS/core_clk: 0.060558 ns (at most 0.05555), u_distributor.g_entry[1].value_q[141]_reg/CLK at 0.5203, mean 0.5809; 70 of 867 port registers over
    FAIL  electrical   19 of 20 items passed, 624 s
            fail pending/*: nothing fails under the pending row txs_top:electrical: remove the row
    SIGNOFF FAIL txs_top (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off, r34 against r35
   :header-rows: 1

   * - Figure
     - r34
     - r35
   * - verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF FAIL, 27 passed, only on a pending row that nothing fails under
   * - setup at SS / hold at FF
     - +12.3 / +3.4 ps
     - +18.4 / +3.3 ps
   * - core_clk port skew at SS / TT / FF
     - 62.3 ps (108 of 867 over) / 53.2 ps / met
     - 60.6 ps (70 of 867 over) / 49.0 ps / 41.7 ps
   * - worst slew at SS
     - 322.5 ps at wire16519/A
     - 309.3 ps at _29611_/B, against 320 ps
   * - register clock slew at TT
     - 51.3 ps
     - 49.8 ps, against 60 ps
   * - static IR, VDD / VSS
     - 1.487% / 1.40%
     - 1.488% / 1.392%, against 1.8%
   * - levels
     - failed on the slice record's date
     - pass

The electrical row of the pending list has been removed, so the only miss left at the top is the port skew at SS, which stays on the list with r35's figure. The levels check passes, since the slice's record now postdates the top's RTL files.

Not run on r35: make sim, make phys (flat timing, the slice-boundary windows and IR per slice instance), and `make signoff` itself. The build line of make signoff and the two sign-off runs were run one by one, from a copy of the working tree with the flow of commit 445d4e8, and not from a fresh clone. The slice-boundary window at u_slice2 (57.5 ps against 55.6 ps on r34) is therefore not measured on this layout.
