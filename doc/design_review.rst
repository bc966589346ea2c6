Hwange-TXS design review
========================

Each row is a case that was worked through the plan step by step and broke it, with the fix that the design now carries and the bench run, model check or flow run that covers it. Rows DR-1 to DR-11 come from the review of the plan before design work, and rows SR-1 to SR-6 from the second review of the changed design. Bench runs are named by their +test= plusarg, and the Murphi models run with make model.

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
     - bench runs single_stream and slice_spread (at most 6.0 cycles per flit), pick.m
   * - DR-3
     - A stream that is full (past its reservation or without link credits), disabled or invalid gets another flit. host_ready stays low, and all host ingress, control flits included, stalls, for a disabled or invalid stream until core reset.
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
     - Each domain's reset reaches the other through a reset synchronizer and resets both ends of the handshake. The acknowledge carries the request's toggle, so a stale one is dropped. A core-register access during core reset ends with ERROR.
     - bench runs fab_reset and core_reset
   * - DR-6
     - A clock-gated credit counter whose enable is low throughout reset keeps its count after a mid-traffic core reset. host_ready, reset synchronously, takes a beat in the cycle in which the reset arrives and loses it. The top's ports leave reset two cycles before the slices and lose a credit return.
     - serious
     - Every clock gate enable includes reset. host_ready, host_free_valid and egr_valid are forced low by the asynchronously asserted reset. The top's logic is released with the slices' delay, and the first live edge is E6.
     - bench run core_reset, and the four-state Icarus run on the netlists, which is made at sign-off and has not run yet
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
     - bench run one_slice (at most 6.0 cycles per flit)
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
     - Link credits survive a disable and an enable, and returns are added while the stream is disabled. A return is dropped only for an invalid stream number.
     - bench run disable_overfill, credit.m
   * - SR-4
     - A stream is disabled while its flits are stored and one is in a pick. The freed slot is read as payload of zeros or freed twice, and slot credits owed to the host are lost.
     - serious
     - New offers stop, a pick in flight completes and its read finishes, then each remaining slot is freed once. A flit discarded because its stream is disabled returns its slot credit.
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
