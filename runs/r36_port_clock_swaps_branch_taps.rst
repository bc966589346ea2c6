r36 Top ECO again from r35's routed top: earlier branch taps for late facing registers, port-clock swaps
=========================================================================================================

r35's top missed two clock figures that earlier layouts had met. Sign-off read port skew at SS of 60.6 ps against 55.55 ps, with 70 of 867 port registers over and the distributor's ingress entries earliest. make phys-floorplan, run on r35 for this record, read the slice-boundary windows as 55.3, 80.4, 83.8 and 74.9 ps at u_slice0 to u_slice3 against 55.6 ps. Both were mended in the top's ECO stage, which make ran again from r35's routed database (route.odb unchanged) with the flow of commit 24ba9c1, at 12 threads as make pins it. The slice and every top stage before the ECO were taken unchanged from r35, since their inputs' contents are the same.

Cause
-----

On r35 the earliest port registers were the distributor's ingress entries. The ECO's timing round puts one clock buffer ahead of each early group, which moves it about 15 ps, and after the round's route the entries still lay up to 62.5 ps before the mean at SS (flow extraction). The whole spread of the port registers was 112.1 ps, from -62.5 to +49.6 ps, so the early ones could move only by a few picoseconds each without taking the latest over.

The boundary windows were set by the register block's cfg_wdata_q registers in the south band, which face all four slices. Their branches, built by the clock tree's facing-register round, leave the core_clk delay line at its last buffer (delaybuf_16_core_clk)::

    register u_register_core.cfg_wdata_q[5]_reg at 642.8
      clkfacing_89926                   BUFx12f_ASAP7_75t_SL   in 622.5 out 642.7
      clkbranch3_clkfacing_89926_A_3    BUFx12f_ASAP7_75t_SL   in 577.3 out 601.2
      clkbranch3_clkfacing_89926_A_2    BUFx12f_ASAP7_75t_SL   in 534.2 out 556.2
      clkbranch3_clkfacing_89926_A_1    BUFx12f_ASAP7_75t_SL   in 498.9 out 518.6
      delaybuf_16_core_clk              BUFx12f_ASAP7_75t_L    in 466.6 out 496.3   fanout 11
      delaybuf_15_core_clk              BUFx12f_ASAP7_75t_L    in 437.3 out 463.6   fanout 7

The clock round had already given the four stages of its own branch their SLVT flavour, and the register still lay 80.0 ps after the u_slice2 boundary's mean. Each buffer of the delay line adds about 30 ps at SS, and delaybuf_15 and delaybuf_16 lie within 12 um of the branch's first stage.

Fix
---

Two steps were added to the ECO (commit 24ba9c1), and nothing else changed.

* Clock round, after the SLVT swaps of the late facing registers: a facing register still later than the limit less 8 ps after a boundary's mean has the first stage of its own branch take its clock from the net ahead of the shared buffer that drives it, one buffer at a time while that buffer lies within 15 um, and only while the register stays within the same bound of the mean of every boundary that it faces. The edit is a change of connection, which the round's route lays.
* Timing round, last, on the round's own extraction: every port register outside 5% of the period less 6 ps from the clock mean at SS, TT or FF has the clock stage nearest its leaf take R to delay it or SLVT to advance it, unless another port register under that stage would then leave the same bound, and the rounds repeat until none is left. The data cells of any path then under 3 ps of hold at SS or FF take R where their setup keeps 30 ps. The flavours share one layout, so no route follows.

The clock round gave seven cfg_wdata_q branches an earlier tap::

    eco: late facing register u_register_core.cfg_wdata_q[5]_reg/CLK, 80.0 ps after the earliest boundary mean, branch clkbranch3_clkfacing_89926_A_1 taps ahead of delaybuf_16_core_clk, delaybuf_15_core_clk, 61.5 ps
    eco: late facing register u_register_core.cfg_wdata_q[15]_reg/CLK, 74.5 ps after the earliest boundary mean, branch clkbranch3_clkfacing_129930_A_1 taps ahead of delaybuf_16_core_clk, 32.2 ps

and the timing round's last step swapped 40 clock stages in two rounds and 8 data cells::

    eco: port clock round 1, 170 port registers outside 49.55 ps, 22 clock stages swapped
    eco: port clock round 2, 129 port registers outside 49.55 ps, 18 clock stages swapped
    eco: port clock round 3, 0 port registers outside 49.55 ps, 0 clock stages swapped
    eco: port clock timing round 1, 8 data cells swapped

Flow
----

.. list-table:: Top ECO stage, flow extraction
   :header-rows: 1

   * - Database
     - r35
     - r36
   * - clock round, edited and routed
     - 177 cells added, 92 clock stages to SLVT, 0 markers, 68 minutes
     - 177 cells added, 92 clock stages to SLVT, 7 branch taps, 0 markers, 73 minutes; setup +18.1 ps at SS, hold -20.9 ps at FF before the timing round's repair
   * - timing round, routed
     - +18.4 / +3.7 ps at SS / FF; port skew 62.5 ps at SS, 98 of 868 over
     - +18.4 / +4.0 ps; port skew 62.7 ps at SS, 113 of 868 over; 95 cells added, one slew repeater, 0 markers
   * - timing round, after the port-clock step
     - not in the flow
     - +18.4 ps setup at SS, hold +3.5 ps at SS and +4.0 ps at FF; port skew 49.4 / 42.1 / 37.9 ps at SS / TT / FF, 0 of 868 over
   * - final, after fill
     - +18.4 / +2.9 ps; 48,203 cells with taps, 71.58%
     - +18.4 / +2.6 ps; 48,209 cells with taps, 71.58%, no hold swap

The ECO stage took 156 minutes in all, the timing round 83 of them. Final, GDS and the three views took 5 minutes.

Sign-off
--------

The first whole sign-off of the top on this final database, at commit 24ba9c1, passed every item of every check and failed only on the pending row of the port skew, which asked for its removal::

    FAIL  clocks       33 of 34 items passed, 1197 s
            fail pending/*: nothing fails under the pending row txs_top:clocks: remove the row
    SIGNOFF FAIL txs_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The row was removed (commit b869025), and `signoff run -j 12 signoff/txs_top.toml --record` on the same database and GDS gave::

    PASS  clocks       33 of 33 items passed, 1148 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS txs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds its figures for the top. The slice's SIGNOFF PASS of r35 stands, since neither its RTL nor its flow changed.

.. list-table:: Top sign-off, r35 against r36
   :header-rows: 1

   * - Figure
     - r35
     - r36
   * - verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF PASS, 29 passed
   * - core_clk port skew at SS / TT / FF
     - 60.6 ps (70 of 867 over) / 49.0 / 41.7 ps
     - 48.0 / 40.8 / 36.8 ps, none over, in func and mbist
   * - earliest port register at SS
     - u_distributor.g_entry[1].value_q[141] 520.3 ps, mean 580.9 ps
     - u_distributor.g_entry[0].value_q[121] 535.0 ps, mean 583.0 ps
   * - setup at SS / hold at SS / hold at FF
     - +18.4 / +3.8 / +3.3 ps
     - +18.4 / +3.5 / +4.0 ps
   * - worst slew at SS
     - 309.3 ps, against 320 ps
     - 306.3 ps (_30419_/Y)
   * - register clock slew at TT
     - 49.8 ps, against 60 ps
     - 49.1 ps
   * - static IR, VDD / VSS
     - 1.488% / 1.392%, against 1.8%
     - 1.488% / 1.384%
   * - mutants, coverage
     - 29 of 30 and 18 of 20; 99.65% and 98.93%
     - the same

Project checks
--------------

make phys ran on the final databases of both levels, reading the top's first sign-off folder above (copied aside, since the second run empties its own), whose database, GDS and extraction are those of the recorded run. make phys-floorplan also ran on r35 for this record. make sim ran on r36's final netlists.

.. list-table:: Slice-boundary windows of make phys-floorplan at SS, against 55.6 ps
   :header-rows: 1

   * - Boundary
     - r34
     - r35
     - r36
     - farthest register on r36
   * - u_slice0
     - 49.3 ps
     - 55.3 ps
     - 47.5 ps
     - u_credit_decoder.slice_stream_q[2]
   * - u_slice1
     - 54.3 ps
     - 80.4 ps
     - 56.0 ps, fails
     - u_register_core.cfg_wdata_q[15]
   * - u_slice2
     - 57.5 ps
     - 83.8 ps
     - 58.9 ps, fails
     - u_register_core.cfg_wdata_q[15]
   * - u_slice3
     - 48.7 ps
     - 74.9 ps
     - 53.1 ps
     - u_payload_chain.pay_q[795]

The branch tap fell short of its estimate. On the routed ECO database the first stage of cfg_wdata_q[15]'s branch is clocked 17.9 ps earlier than on r35, against 32.2 ps estimated::

    clkbranch3_clkfacing_129930_A_1   in 498.9 (r35)   in 481.0 (r36)
    delaybuf_15_core_clk              out 463.6, fanout 7 (r35)   out 474.2, fanout 12 (r36)

The seven taps added to delaybuf_15's net slowed that buffer by 10.6 ps, and the new wire to the branch adds 6.8 ps. The estimate takes the arrival at the shared buffer's input and leaves out both, so u_slice1 misses by 0.4 ps and u_slice2 by 3.3 ps. u_slice2 stays within the 59.7 ps that the boundary read before the first ECO round, and u_slice1 does not meet its limit. This miss stands in signoff/pending and is open.

The other project checks pass on r36:

* Flat timing (make phys-timing) in func, shift and mbist at SS and FF: setup +18.4 ps at SS, hold +3.5 ps at SS and +3.9 ps at FF (shift), +15.9 ps at FF across a slice boundary (u_register_core.cfg_rdata_q[46]).
* Static IR per slice instance (make phys-ir) at 1.25 times peak: at most 1.951% on VDD (u_slice2) and 1.747% on VSS (u_slice0) against 3%.
* Utilization, channels and SLVT share: slice 53.4%, channels 9.94 um, SLVT 8.7% in the slice and 1.3% in the top.
* make sim: 34 top chains and the slice's six flushed and compared with the placement report, memory BIST on 18 macros with a planted fault found on each macro's own FAIL bit, and no control output unknown in 900 core_clk cycles from E6 on the RTL and on the netlist. make sim on r35's netlists gave the same.

Not run: `make signoff` from a clean checkout. This record's databases come from r35's stages through routing, built from a copy of the working tree, and from the ECO, final, GDS and view stages that make ran again from them with commit 24ba9c1.
