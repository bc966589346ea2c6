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

TOP_PLACEHOLDER
