Hwange-TXS design review
========================

Each row is a case that was worked through the plan step by step and broke it, with the fix that the design now carries and the bench run, model check or flow run that covers it. Rows DR-1 to DR-11 come from the review of the plan before design work, and rows SR-1 to SR-6 from the second review of the changed design. Rows BR-1 and BR-2 are faults that bench runs found in the RTL. Rows MR-1 to MR-4 are the counterexamples of the protocol models, each a variant of a model with one rule switched off, and each names the bench case that must repeat it. Rows PR-1 to PR-7 come from the review of the changed bump plan and SRAM grid, made from the requirements and the changed specification alone. Bench runs are named by their +test= plusarg, and the Murphi models run with make model. A case that the bench does not have yet is marked as open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With one register per slice on the payload AND-OR chain, a u_slice0 flit reaches the egress buffer three cycles later than a u_slice3 flit. A u_slice0 frame followed by a u_slice3 frame has only two beats between the payloads, so one beat of each is ORed together.
     - serious
     - The top delays each slice's read strobe so that strobe delay and chain stages add up to the same number of cycles for every slice, and every flit leaves the chain at the same cycle after its pick.
     - bench run alternate_ends, with every egress beat checked against the reference model
   * - DR-2
     - One backlogged stream alone, or one per slice, is still pending when the next pick captures, so every second frame is empty: 12 cycles per flit, 76.8 Gb/s.
     - serious
     - A pending stream takes part in the next pick with the state that its pending pick leaves. The post-service state first chosen for this failed SR-1, and the true-state merge of SR-1 replaces it.
     - bench runs single_stream (6.00 cycles per flit) and slice_spread (at most 6.0), pick.m
   * - DR-3
     - A stream that is full (past its reservation or without link credits), disabled or invalid (local number 24 to 31) gets another flit. host_ready stays low, and all host ingress, control flits included, stalls, for a disabled or invalid stream until core reset.
     - serious
     - The host sends only against per-stream slot credits, which come back on host_free\_. A flit for a full, disabled or invalid stream is accepted and discarded with ERR.DISCARD and a count in DISCARDS. Disabling a stream frees its slots.
     - bench run disable_overfill
   * - DR-4
     - A stream with PACE 4 alone on the port reloads its pacing counter after the next pick has captured, so it is served every fifth or sixth pick, 409 or 341 flits a round instead of 512.
     - serious
     - Pacing is stated in picks. A stream served in pick n is eligible again from pick n+P exactly. The service loads the counter with P-1, and every later pick counts it down before its capture.
     - bench run paced_idle, pick.m
   * - DR-5
     - fab_rst_n during a core-register read leaves a stale acknowledge, which ends the first access after reset with the old data while that access is never done. core_rst_n alone lets a pending write land in the freshly reset registers, and a held core reset hangs the bus.
     - serious
     - Each domain's reset reaches the other through a two-stage synchronizer, whose output is that side's only view of it, for its decisions and for the reset of its end of the handshake. The acknowledge carries the request's toggle, so a stale one is dropped. A core-register access during core reset ends with ERROR.
     - bench runs fab_reset and core_reset, and the AHB-Lite slave's unit test
   * - DR-6
     - A clock-gated credit counter whose enable is low throughout reset keeps its count after a mid-traffic core reset. host_ready, reset synchronously, takes a beat in the cycle in which the reset arrives and loses it. The top's ports leave reset two cycles before the slices and lose a credit return.
     - serious
     - Every clock gate enable includes reset. host_ready, host_free_valid and egr_valid are forced low by the asynchronously asserted reset. The top's logic is released with the slices' delay, and the first live edge is E6.
     - bench run core_reset (a beat and a credit return at E6 taken, a credit return at E5 ignored), and the four-state Icarus run on the netlists, which is made at sign-off and has not run yet
   * - DR-7
     - mbist_mode, a raw tap_tck bit, drives core_clk multiplexers. tap_trst_n in mid-March switches some wrappers and not others, BIST data lands at functional addresses while the engines count stored flits, March patterns go out as payload, and a beat taken in the first BIST cycle is lost.
     - serious
     - The BIST mode is synchronized into core_clk, with case analysis on the synchronizer output. The functional logic is held in reset while it is high, and its fall aborts the BIST and restarts traffic from reset. It is forced to 0 in scan_mode.
     - bench run bist_tap
   * - DR-8
     - A keep-out centred under u_slice2 leaves 10 um of south band above it, about 342 horizontal tracks for about 386 nets of payload chain and far-slice controls.
     - serious
     - The keep-out sits in the south-east corner under u_slice3. The slices' south pins stay within their west 60 um, and the egress pins and chain end lie west of the keep-out, so no top net crosses it.
     - top placement with the keep-out blockages, the CI floorplan check, and the routing check at sign-off
   * - DR-9
     - With four ingress credits per slice and all traffic in one slice, a five-cycle credit loop plus one displaced write per read gives exactly four beats in six cycles. One more boundary register drops the rate to 131.7 Gb/s.
     - minor
     - Eight ingress credits and an eight-beat ingress buffer per slice.
     - bench run one_slice, all traffic in the 24 streams of u_slice0 (at most 6.0 cycles per flit)
   * - DR-10
     - The slice outline was not sized for 54%. The plan's own figures give 50.7% after synthesis and 56 to 59% once scan, hold buffers, taps and routing growth are added, and the flop count was about 650 low.
     - minor
     - Utilization is defined on the routed slice (cells with taps, plus macros, over the core), and the outline is set at RTL freeze from the first routed slice.
     - the CI floorplan check and the placement report
   * - DR-11
     - The tree-stage estimate used a 21-bit key and left out flop overhead. With the 22-bit key and the index select a stage needs about 920 ps of 1,111 ps.
     - minor
     - The budget is corrected in the specification (Tree-stage timing).
     - slice placed slack at SS
   * - SR-1
     - Four QOS streams of PACE 4, one per slice. Under the post-service rule all four are pending when pick n+1 captures, the three that were not served enter with their pacing reloaded, the frame is empty, and the port carries 76.8 Gb/s instead of a frame in every slot.
     - serious
     - The pick takes ten cycles. The pending stream is kept out of the next pick's tree and merged in an added stage once its outcome is known, with its true served or unserved state.
     - bench run slice_spread, pick.m
   * - SR-2
     - Sixteen control flits sent back to back while egr_ready is low overflow the control queue, because beats still on their way to it are not counted.
     - serious
     - The distributor counts free control-queue entries including beats in transit and holds a control beat, with host_ready low, until an entry is free.
     - bench run registers_ctrl
   * - SR-3
     - A stream is disabled before its partner has returned its eight credits. The returns are dropped while it is disabled, and after it is enabled again it waits for credits forever.
     - serious
     - Link credits survive a disable and an enable, and returns are added while the stream is disabled. A return is dropped only for an invalid local number (24 to 31). The slice that owns the number drops it and flags ERR.CREDIT_DROP, and the top forwards every return.
     - bench run disable_overfill, credit.m
   * - SR-4
     - A stream is disabled while its flits are stored and one is in a pick. The freed slot is read as payload of zeros or freed twice, and slot credits owed to the host are lost.
     - serious
     - New offers stop, a pick in flight completes with its slot credit returned at the service, then each remaining flit is dropped and its slot credit returned once. These flits are dropped without ERR.DISCARD and without a DISCARDS count. A flit that arrives for the disabled stream is discarded with ERR.DISCARD and a count, and returns its slot credit. A write that clears EN applies at one edge within the AHB transfer, and flits sent during the transfer may fall on either side.
     - bench run disable_overfill
   * - SR-5
     - With case analysis on the BIST mode in func and in mbist, no mode times the release of the functional reset at BIST exit or the abort of the BIST controllers.
     - serious
     - The slice's functional reset is asserted while its registered rst_n is low or its registered BIST mode is high. In func mode the BIST mode is not held by case analysis, so these paths are timed at 900 MHz.
     - the func-mode SDC, in which the path is timed, and bench run bist_tap
   * - SR-6
     - A top IR run that loads no current into the slice instances passes 1.8% on almost any grid.
     - serious
     - Each slice instance is loaded at the top with the current of its own sign-off run at the same workload, and the top's IR run fails if a slice draws no current.
     - not built yet: the top IR run at sign-off
   * - BR-1
     - One backlogged stream alone, with credits and no pacing. With slot credits returned after the read, the slot loop (service, slot credit, refill, storage, capture) took 36 cycles against the 4 x 6 = 24 cycles that four slots cover, so the stream ran at 9.02 cycles per flit, and no stream could send more than four flits in 36 cycles.
     - serious
     - The slot credit returns at the service (T+11), before the read. A refill beat for a slot that is still being read waits in the slice's write stage until that read has ended. The loop then ends with the refill captured at T+26, 2 cycles inside the budget, provided the host answers a slot credit at once.
     - bench run single_stream (6.00 cycles per flit). pick.m still returns the slot credit after the read.
   * - BR-2
     - All 24 streams of one slice backlogged with WEIGHT 0. The slice pointer used by pick n+1 was sampled before pick n's service, so the equal-priority streams were served as two interleaved sequences (7, 22, 8, 23, ...) instead of 0, 1, 2, ...
     - minor
     - Tree stage 1 keeps two winners a group, one ordered from the last served stream and one from the stream offered in the pick in flight, and stage 2 chooses between them once the grant is known. At the merge a held stream that lost goes first among equal keys, except after streams that lie between it and the last served stream.
     - bench run one_slice (order 0, 1, ..., 23, 0), its case rotation_late_streams (streams that become eligible late and offers lost to another slice, every slot compared with the rotating order), its case moved_order_groups (in every group of four, the stream after pick n's winner against one before it that turned eligible a pick later), slice_spread for the order among slices, and the pick_rotation setup of pick.m with its failing pick_one_order variant.
   * - MR-1
     - Variant pick_post_service of pick.m. A pending stream enters the next pick with its post-service state. A stream with two flits and one credit loses pick n to a control flit, pick n+1 judges it as served with no credit left, and frame n+1 is empty while the stream is eligible.
     - serious
     - The true-state merge of SR-1. The stream is held out of the next pick's tree and judged at the merge with the state that the outcome of its pick leaves.
     - pick.m (the variant fails as it should), and bench case lost_pick_to_control in registers_ctrl: with the control queue full, a stream holding two flits and one credit loses picks to control flits and must be served in the frame right after the last control frame.
   * - MR-2
     - Variant pick_post_service_slices of pick.m. Two QOS streams of P = 2 in two slices, each with flits and one credit, are both pending when pick n+1 captures. The one that lost pick n is judged as served, and frame n+1 is empty.
     - serious
     - The true-state merge of SR-1.
     - pick.m (the variant fails as it should), slice_spread with four QOS streams of PACE 4 one per slice, and bench case lost_pick_paced_slices in slice_spread: one QOS stream of PACE 2 in each slice with one credit at a time, and no frame slot empty while one of them is eligible.
   * - MR-3
     - Variant credit_early_return of credit.m. The link partner returns credits before the block is live. A return sampled during core reset or at E5 is ignored, and its credits are lost for good.
     - serious
     - The link partner sends no credit return before E6 after a core reset. A return sampled at E6 is taken.
     - credit.m (the variant fails as it should), and bench run core_reset, which sends returns at E5 and at E6 and checks through STREAM_STAT that only the second counts (case credit_return_reset_edges).
   * - MR-4
     - Variant credit_link_kept of credit.m. Frames, credit returns and the partner's owed credits are kept across a core reset while the block clears its counter, so credits are lost at every reset and the stream starves after enough of them.
     - serious
     - A core reset resets the credit exchange of every stream. Frames and returns in flight are dropped, and the link partner sends each stream's initial credits again from E6.
     - credit.m (the variant fails as it should), and bench case core_reset_credit_restart in core_reset: after a reset under traffic and fresh initial credits from E6, each stream's STREAM_STAT credits equal the partner's free slots once traffic rests, and every stream keeps sending.
   * - PR-1
     - The bump array centred on the die puts the pad at (511.684, 30.815) um wholly over the keep-out, but the M8 and M9 straps are laid 2.5 um either side of every bump centre, that one too. Two straps of each rail run under the PLL's pad, so the pad either lands on core VDD and becomes a core source, against the requirement and against sign-off's list of 54 sources, or lands on nothing.
     - serious
     - The power grid stage keeps M8 and M9 1 um clear of every pad that touches the keep-out, and the M8 straps that it cuts stop there. The pad lands on no core shape and is left to the chip's PLL hookup, which can take the PLL's ground from the core VSS straps that cross the keep-out outside the pad.
     - the floorplan check (top PLL bump, top PLL pad clear), which fails on tests/cases/bumps_no_pll.txt, and the grid check at sign-off
   * - PR-2
     - The strap rules cannot be checked from the specification. "Two straps of each rail under every pad" holds only for a 5 um interleave at 10 um per rail, and the widths and pitches of M7 to M9 are not given, nor whether an M7 strap of each rail crosses each SRAM.
     - minor
     - The grid table gives width, pitch and offset of every layer at both levels (Power grid).
     - the grid check at sign-off and the per-layer grid table
   * - PR-3
     - The south-east corner loses a VDD bump. In the south band east of x = 411.684 um the only core bump is VSS (461.684, 30.815) um, so the egress buffer and chain end, the top's densest switching, are fed VDD from 58 to 67 um away.
     - minor
     - No change to the plan. The drop there is read from sign-off's IR map of the top against the top's 1.8% and recorded with the run.
     - ir at sign-off of the top, and the IR map of the top
   * - PR-4
     - The IR limits have no voltage base. 1.8% is 11.3 mV at 0.63 V and 12.6 mV at 0.7 V, so the 10 mV seen in the SRAM's V5 cuts uses 79 to 88% of the top's share depending on the base.
     - minor
     - The specification states that static drop is computed at the typical supply, 0.7 V, with the power of the peak workload (Power grid).
     - ir at sign-off
   * - PR-5
     - The slice's four 5 mW SRAMs are fed by the slice's M5 straps. If those take one cut a crossing like the top's, the cuts alone take about 3.2 mV of the slice's 3.8 to 4.2 mV.
     - minor
     - No change to the slice. Its drop is measured at the slice's own sign-off against 0.6% and passes (r11).
     - ir at sign-off of the slice
   * - PR-6
     - The slice's 0.6% is counted from its M6 power pins, which are long straps that the top feeds only where M7 crosses. If the slice run takes whole pins as ideal and the top run stops at the pins, the drop along M6 between crossings is in neither budget.
     - minor
     - The per-instance IR script solves each slice instance's own grid fed from the top's drop at its pins, and holds the sum to 3% at 1.25 times peak.
     - make phys (IR per slice instance)
   * - PR-7
     - The plan does not say that the top's M1 to M7 power stops at the keep-out. Rails follow rows, and a placement blockage removes no rows, while no routing below M8 may lie over the keep-out.
     - minor
     - The keep-out's routing obstructions on M1 to M7 keep every rail and strap out of it, and the floorplan check now fails on any power shape below M8 over it.
     - the floorplan check (top keep-out power)
