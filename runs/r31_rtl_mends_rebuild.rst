r31 Three RTL defects mended, both levels laid out again from an empty build folder
===================================================================================

Three defects were found in the frozen RTL, and each was mended with a test that fails without the mend. Both levels were then laid out again by make from an empty build folder on a new machine, since the routed databases of r26 to r30 were gone with the old one, and an ECO on them was not possible. The slice holds one of the mends and the top the other two, so both levels changed.

Defects and tests
-----------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Level
     - Test and its failure before the mend
   * - A stream enabled again before its held flits had been dropped sent them. The drop ran only while EN was 0, one flit in the stream's turn of 64 cycles, so an enable stopped it and the flits left stayed eligible.
     - slice
     - enable_during_drops (run disable_overfill): ``stream 116 sent a flit that it held at its disable, which must be dropped``
   * - The AHB-Lite slave used the asynchronous fall of the core's live flag (a reset synchronizer's output) as data in its state machine, HRESP, HREADYOUT, STATUS and handshake reset, so capture-window skew could end a cut access OKAY with the previous data, or with a three-cycle ERROR. The core side took the fabric reset the same way.
     - top
     - unit test tb/unit/txs_ahb_slave_unit.sv (make unit): ``unit fail: hresp_q: read ended OKAY with 7a510001`` and ``unit fail: state_q: 2 wait states with HRESP high, expected only the last one``
   * - The TAP updated MBIST_CTRL and the instruction register on the rising edge that leaves Update-DR and Update-IR, half a tap_tck period late.
     - top
     - bist_hold_timing (run bist_tap): ``host_ready first high at E51 after MODE was cleared at tap_tck period 100 ns, expected E6``

Each side of the register crossing now sees the other through one two-stage synchronizer, which its state machine, STATUS and its end of the handshake reset all use. The core clears its acknowledge one core_clk cycle after it leaves live, so the fabric side sees the core go down no later than the cleared toggle. The sign-off crossing entry of scheme reset from u_reset_control.func_live_q and the fabric reset synchronizer is replaced by a synchroniser entry, and the crossing check passes 13 of 13 items on the placed top. Its first try failed on the clear of the core side's new synchronizer, which then went under gated_by::

    fail synchroniser/u_reset_control.func_live_q*: u_reset_control.u_fab_reset_sync.sync_q_reg to u_register_core.u_fab_live_sync.meta_q_reg: logic between stage 1 (...) and u_register_core.u_fab_live_sync.sync_q_reg takes u_reset_control.func_live_q_reg (a clear or an enable goes under gated_by)

The bench cases that place a core-register access in each of the first eight fab_clk cycles after core_rst_n falls and after BIST entry pass on the RTL before the mend as well, because RTL simulation gives every register the same value at the same edge. They fail on a slave without the wait state's HRESP raise, and the bench's AHB-Lite master now checks every ERROR response for its two cycles.

The first mutant check after the engine mend left two survivors in the new drop logic (drop_clear true with one flit left, on local 16; the drop turn stuck at 1, on u_slice3 local 3). The reference model now holds the drops to one every 64 cycles, less 5 cycles for the report path, and every one of the 96 streams is disabled with four flits and enabled again at once with link credits. Both mutants then fail::

    stream 112 sent a flit that it held at its disable, which must be dropped
    stream 99 returned slot credit 2 after its disable with 4 flits held 10 cycles after the write, and a drop every 64 cycles allows it from 59

.. list-table:: Bench and mutants, commit 9ef4920
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - bench (11 runs)
     - pass, 6.00 cycles per flit
     - pass, 6.00 cycles per flit
   * - mutants, all (85% of 30)
     - 30 of 30
     - 29 of 30
   * - mutants, control logic (70% of 20)
     - 19 of 20
     - 18 of 20

The survivors are those listed before the mends: the round reload that meets a service (resv_spent), the distributor's ingress-credit check, the pick-hold flag never cleared, and the control-queue hold at a stream pick.

Slice
-----

`make slice-final` and `make slice-views` at 8 threads (flow as in r26). Each stage, in seconds: synthesis 68, placement 278, clock tree 161, global routing 228, detailed routing 2,397, ECO 65, final 49. Detailed routing went through 12,085, 1,579, 1,084, 34, 7, 4, 4 and 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (before the mends)
     - r31
   * - setup at SS, sign-off
     - +13.1 ps
     - +15.8 ps
   * - hold at FF, sign-off
     - +1.4 ps
     - +1.3 ps
   * - synthesized cells
     - 36,961
     - 37,387
   * - utilization of the routed slice
     - 53.01%
     - 53.45%
   * - port skew at SS
     - 36.8 ps
     - 47.8 ps
   * - cell area without macros, sign-off
     - 5,559.0 um2
     - 5,651.7 um2
   * - IR drop, VDD and VSS
     - 0.181%, 0.187%
     - 0.219%, 0.221%
   * - power of the workload at TT
     - 34.28 mW
     - 34.26 mW

`signoff run -j 3 signoff/txs_slice.toml --record` at commit 9ef4920 on this database (build/signoff/txs_slice, 31 minutes beside the top's detailed routing) wrote the slice's rows of runs/signoff.csv::

    SIGNOFF PASS txs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=37387 ... cell_area_um2=5651.7 wire_length_um=3.229e+05 power_mw=34.26 period_ns=1.111 setup_slack_ns=0.015762 hold_slack_ns=0.001336 timed_endpoints=35595 exceptions=8 excepted_endpoints=0

Mutants caught in that run were 30 of 30 and 19 of 20 in control logic, and coverage 99.6% of lines and 98.6% of branches. The run before it, on the same database at commit b0f6054 and without the lock, passed the same checks.

Top
---

`make top-route` at 8 threads after the slice's views, and then `make top-gds top-views`, with 12 threads for detailed routing and the ECO stage (flow as in r30). Synthesis keeps 9,819 flops, since the two new synchronizers replace the two reset synchronizers of the crossing. Each stage, in seconds: floorplan 2, grid 124, placement 129, clock tree 392, global routing 1,564, detailed routing 3,333.

.. list-table::
   :header-rows: 1

   * - Stage
     - r30 (before the mends, r26's tree)
     - r31
   * - clock tree, setup at SS / hold at FF
     -
     - +6.5 ps / +3.1 ps
   * - register clock at SS, min / mean / max, after the tree
     -
     - 499.0 / 559.3 / 695.4 ps
   * - slice-row crossings placed at the channel mouths
     - 24 (22 moved, 2 inserted)
     - 32 (30 moved, 2 inserted)
   * - global route after repair, setup at SS / hold at FF
     - -4.2 ps / not recorded
     - +6.5 ps / +9.0 ps, no overflow
   * - detailed route, violations by iteration
     - 0 in 78.6 min
     - 17,007, 2,144, 1,315, 24, 1, 1, 0 in 55.6 min
   * - routed, flow extraction, setup at SS / hold at SS / hold at FF
     - -47.0 / -4.7 / +2.5 ps
     - +28.6 / +7.9 / -9.0 ps (TNS -15.2 ps)

The routed top reads slew over the 320 ps limit on the egress buffer's entry clock-gate enables and their drivers (up to 464.9 ps on u_egress_buffer.g_entry[7].u_entry_gate.u_icg/ENA), which the ECO stage's slew repair takes (132 violations found, 124 buffers inserted in its clock round).

ECO stage
---------

The ECO stage's clock round made 5 threshold swaps, 30 slice-boundary window buffers (86 and 95 facing registers before the window at u_slice0 and u_slice1, none at u_slice2 and u_slice3), 9 clock-leaf buffers and the slew repair (124 buffers in 128 nets, 25 cells resized), 163 cells in all, and released 2,897 nets for routing, 2,537 of them over changed cells. Its detailed route then stopped twice on DRT-1231 in the second optimization iteration, each time on a pin that the round had not changed, and the third route, with those ten nets' wires removed too, settled at 837 markers and held there for 60 iterations, so the stage failed its own check (stage time 99.5 minutes)::

    violations by iteration   12,635  734 | 13,139  1,214 | 13,544  1,591  1,323  840  837 ... 837
    [ERROR DRT-1231] Pin u_payload_chain.pay_q\[870\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_egress_buffer.g_entry\[1\].value_q\[0\]_reg/D does not have access point
    FLOW ERROR: 0 open nets and 837 routing markers after the ECO, against 0 and 0 before

Of the 837 markers, 535 are metal spacing and 95 shorts, 537 lie on M2, 401 name VDD or VSS, and 589 lie in the south band, most between x 200 and 400 um, where the egress buffer and the payload chain's end took the slew repair buffers. This is the case that stalled in r28 (165 markers in the route that the stage started again) and that r30 met before its session ended. The round routes the whole top again from the incremental global route's guides, and after a DRT-1231 it removes only the named nets' wires before the next route. The kit notes report that destroying every wire and keeping the guides routed such an ECO clean; that, and a check of the boundary window buffers, which are new since r28, against the marker places, is the next step. No ECO database was written, so the markers could not be read against the cells.

Top sign-off without the ECO
----------------------------

To read the new top at sign-off while the ECO stage is open, the routed database was put through the final stage directly (FINAL_SOURCE=route) in a scratch copy of the build folder, streamed to GDS, and `signoff run -j 12 signoff/txs_top.toml` was run on it from a copy of commit b488e69's tree (build/signoff/txs_top of the scratch folder, 20 minutes). This is not the flow's final database, and the run was not recorded in runs/signoff.csv::

    SIGNOFF FAIL txs_top (not signed off): 24 passed; failed: slack, clocks, levels, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: ... synth_cells=28502 ... cell_area_um2=7080.6 wire_length_um=7.369e+05 power_mw=32.995 period_ns=1.111 setup_slack_ns=0.019634 hold_slack_ns=-0.009016 timed_endpoints=64865 exceptions=17 excepted_endpoints=1314

.. list-table::
   :header-rows: 1

   * - Check
     - r31 routed, no ECO
     - r28 (before the mends, after the ECO)
   * - setup at SS, every mode
     - +19.6 ps
     - met (+5.3 ps in the ECO's extraction)
   * - hold
     - -9.0 ps at FF on 5 endpoints, -1.0 ps at TT on 1 (u_payload_chain.pay_q[290] to u_register_core.ack_rdata_q[5]/SI), +7.9 ps at SS
     - +2.9 ps at FF
   * - clock slew at TT
     - 130.8 ps on u_register_core.cfg_wdata_q[20]_reg/CLK, 52 of 9,819 pins over 60 ps
     - 59.86 ps
   * - port skew, core_clk at SS
     - 50.1 ps, none of 869 over 55.55 ps
     - 53.1 ps
   * - signal slew
     - 93 pins over 320 ps at SS (egress buffer entry clock-gate enables, up to 464.9 ps), 3 at TT and FF (wire17396/A 385.6 ps), on the pending list
     - 6 pins
   * - IR drop, VDD / VSS
     - 1.259% / 1.141% against 1.8%
     - 1.445% / 1.273%
   * - crossings, lvs, drc, routing, grid, gatesim, equiv, rtl, bench, mutants
     - pass
     - pass

These are the misses that the ECO stage's rounds repair (hold buffers, clock-leaf buffers, slew repair), so the top needs a working ECO stage to pass. levels failed only because the scratch folder held no run of the slice, whose run lies in the main build folder, and record because runs/signoff.csv still holds r28's figures of the top.

The simulations on this final netlist with the r31 slice pass (make sim-scan-top, sim-mbist and sim-xcheck-netlist from the scratch tree): 34 chains of 913 and 910 flops in the slices, 1,069 to 1,071 in the top's core_clk chains and 123 in its fab_clk chain, memory BIST on 18 macros with a planted fault found on each macro's own FAIL bit, and no control output unknown in 900 core_clk cycles from E6. The slice's six chains and the four-state run on the RTL pass too.

Not run on r31: make phys (flat timing, port-register clocks at the slice boundaries, IR per slice instance), the top's views, and a recorded sign-off of the top.
