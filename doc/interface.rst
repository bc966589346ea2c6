Hwange-TXS interface
====================

Hwange-TXS schedules the transmit side of one network port. The host writes flits for 96 connection streams (four slices of STREAMS_PER_SLICE = 24) into the block, the link partner returns link credits, and the block sends one flit frame every six cycles of core_clk to the link layer. This document gives what is seen at the ports and registers of txs_top, and at the ports of the slice partition txs_slice, fully enough to verify the block from.

All core_clk ports are sampled and driven on the rising edge of core_clk. A transfer on a valid/ready pair takes place at a rising edge at which both are high. Unless a row says otherwise, outputs come from registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - Scheduler clock, 900 MHz (1.111 ns).
   * - core_rst_n
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer.
   * - fab_clk
     - in
     - AHB-Lite clock, 500 MHz (2.0 ns), asynchronous to core_clk.
   * - fab_rst_n
     - in
     - Fabric reset, active low, asynchronous assertion, synchronized release.
   * - tap_tck
     - in
     - Test clock of the TAP, up to 50 MHz.
   * - tap_trst_n
     - in
     - Asynchronous reset of the TAP, active low.

Edge numbering. E1 is the first rising edge of core_clk at which core_rst_n is sampled high after a reset, E2 the next, and so on. F1 and later are the same for fab_clk and fab_rst_n.

.. list-table:: Reset of one clock domain alone
   :header-rows: 1

   * - Reset
     - What it resets
     - Ports while it is asserted
     - First live edge
   * - core_rst_n
     - All core_clk logic of the top and of the four slices: stream configuration, counters, stored flits, control queue contents, error flags and counters. The descriptor SRAM keeps its contents. Registers held in fab_clk keep their values.
     - host_ready, host_free_valid and egr_valid are low from the moment core_rst_n falls (they are gated asynchronously). crd_valid is ignored. A frame in progress on egress is cut short. An AHB-Lite access to a core_clk register completes with an ERROR response.
     - E6. host_ready is high after E5, so a beat can be accepted at E6. A credit return sampled at E6 is taken; one sampled at E5 or earlier is ignored. AHB-Lite accesses to core_clk registers complete normally once the fabric side has seen the core side leave reset, which is at most 8 fab_clk cycles after E6.
   * - fab_rst_n
     - The AHB-Lite slave, the fab_clk registers (SCRATCH) and the fabric side of the register crossing. A core-register write in flight may land or not, a read in flight has no effect, and neither is acknowledged. The core_clk logic and traffic carry on unchanged.
     - ahb_hreadyout is high and ahb_hresp is OKAY. Transfers are not taken.
     - F3. An address phase sampled at F3 is taken and completes normally, including one to a core_clk register.
   * - tap_trst_n
     - The TAP controller and its data registers. MBIST_CTRL returns to 0, so a running memory BIST is aborted and the core logic restarts from its reset state, as for a fall of MBIST_CTRL.MODE.
     - tap_tdo is low (not driven by a shift).
     - The first tap_tck rising edge with tap_trst_n high moves the TAP as IEEE 1149.1 gives.

No port accepts a transfer while the logic behind it is in reset, and none while memory BIST holds the core logic in reset.

Host ingress (north edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - host_valid
     - in
     - A beat is offered.
   * - host_ready
     - out
     - The block can take a beat. Depends only on internal state, never on host_valid in the same cycle.
   * - host_data[255:0]
     - in
     - Beat data.
   * - host_stream[6:0]
     - in
     - Global stream number {slice[1:0], local[4:0]}. Ignored for a control flit.
   * - host_ctrl
     - in
     - The beat belongs to a host control flit.
   * - host_free_valid
     - out
     - One slot credit is returned for stream host_free_stream. At most one a cycle. Not flow-controlled.
   * - host_free_stream[6:0]
     - out
     - Stream of the returned slot credit.

A flit is four beats, beat 0 first, taken in four transfers with equal host_stream and host_ctrl. Idle cycles may lie between the beats of a flit, but the beats of two flits never interleave. The block counts beats from reset, so the first transfer after reset is beat 0 of a flit.

Each stream owns four payload slots. The host starts with four slot credits for every stream and sends a stream flit only against one. A slot credit comes back on host_free\_ when the slot is free again:

.. list-table::
   :header-rows: 1

   * - Event
     - host_free\_ report
   * - A pick serves a stream flit (host_free_valid rises three edges after the slice applies the grant, before the flit is read)
     - one for that stream
   * - A stream is disabled while it holds flits (after any pick that is already in flight has finished its read)
     - one for every flit that it held
   * - A flit arrives for a disabled stream (a valid number with STREAM_CTRL.EN low)
     - one for that stream, because the host spent a credit on it
   * - A flit arrives for a stream that holds four flits already, or for an invalid stream number
     - none, because the host sent without a credit

A flit of the last two rows, and one that arrives for a disabled stream, is accepted and discarded. ERR.DISCARD is set and DISCARDS counts it. Flits that a stream held when it was disabled are dropped without an error and are not counted. An invalid stream number is a local number at or above STREAMS_PER_SLICE, which is 24 in this build, so the port serves 96 streams and local numbers 24 to 31 of every slice are invalid. The STREAM_CTRL, STREAM_RESV, STREAM_STAT and STREAM_PRIO registers of an invalid stream read 0 and ignore writes.

Control flits (host_ctrl high) go to the control queue, which holds 16 flits. A control beat is held, and host_ready falls, while the control queue has no room for it. Because host_ready covers one skid buffer for all beats, stream beats behind a held control beat wait too. No control flit is ever lost or overwritten. host_ready likewise falls while the slice of the next beat has no ingress credit.

host_free\_ reports made for different causes in the same cycle are queued inside the block and all come out, one per cycle. A report is never dropped.

Egress to the link layer (south edge)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - egr_valid
     - out
     - A beat is offered. Once high, egr_valid, egr_data and egr_sof hold until the beat is taken.
   * - egr_ready
     - in
     - The link layer takes the beat. It may fall on any beat.
   * - egr_data[255:0]
     - out
     - Beat data.
   * - egr_sof
     - out
     - The beat is the header of a frame.

A frame is six beats: header, payload beats 0 to 3 of one flit, and the credit slot. Frames follow each other without gaps while egr_ready is high and work is available, so the sustained rate is one frame every six cycles. While egr_ready stays high, the header of a frame is sampled at edge T+21 of its pick, so frame slots show at egress as header times six cycles apart. The block sends a frame only for an eligible stream or a queued control flit. It never sends an empty frame.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [6:0]
     - Global stream number. 0 for a control flit.
   * - [7]
     - 1 for a control flit, 0 for a stream flit.
   * - [23:8]
     - Frame sequence number: frames sent since core reset, modulo 65,536, starting at 0.
   * - [31:24]
     - 0.
   * - [95:32]
     - The stream's 64-bit descriptor, as in DESC_HI and DESC_LO when the pick was made. 0 for a control flit.
   * - [255:96]
     - 0.

The credit slot beat is all zeros. The link layer places its own receive credits there.

A core reset or memory BIST entry can cut a frame short. The link layer discards a frame that ends before its sixth beat, and the next egr_sof starts a new frame.

Credit return (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - crd_valid
     - in
     - A credit return is present. One a cycle at most. No ready.
   * - crd_data[15:0]
     - in
     - [6:0] global stream number, [11:8] credit count (0 to 15), [7] and [15:12] are ignored.

Each stream is one virtual channel of the link and has a link credit counter of eight bits, 0 after core reset. The link partner sends the stream's initial credits as credit returns. A credit return adds its count to the counter, and each frame sent for the stream takes one. A stream is eligible only while its counter is at least 1. The counter saturates at 255 and sets ERR.CREDIT_OVF. A credit return for an invalid stream number is dropped and sets ERR.CREDIT_DROP. A credit return for a disabled stream is added as usual, so the credits survive a disable and a later enable.

A credit return sampled at edge C counts for the eligibility of every pick whose T is C+4 or later.

A core reset also resets the credit exchange of every stream. The link layer resets its side with it: frames and credit returns in flight are dropped, and the link partner sends each stream's initial credits again, from E6 on. A credit return sampled before E6 is lost.

Scheduling rules
----------------

A pick happens every six cycles (a frame slot), whether or not a frame is sent. Pick 0 after a core reset or BIST exit has T at E7, and pick n at E7 + 6n (T as defined under Slice timing). 2,048 frame slots make a bandwidth round. Every stream has a configuration in STREAM_CTRL and STREAM_RESV.

A stream is eligible for a pick when all of these hold:

.. list-table::
   :header-rows: 1

   * - Condition
     - Applies to
   * - STREAM_CTRL.EN is 1, and no flit held when the stream was last disabled is still to be dropped
     - every stream
   * - at least one complete flit is stored
     - every stream
   * - the link credit counter is at least 1
     - every stream
   * - the bandwidth remainder is at least 1
     - QOS streams only
   * - the stream is not held by pacing
     - QOS streams only

Remainder. At the start of each round the remainder of every stream is loaded with STREAM_RESV.RESV. Each frame sent for the stream takes one, down to 0. A QOS stream therefore sends at most RESV flits a round. A service and the round's reload that meet in one cycle give RESV minus 1. The remainder is 0 after reset and a write to STREAM_RESV does not load it, so a QOS stream configured after reset becomes eligible at the next round start, at most 2,048 frame slots later. ROUND tells software where the current round stands.

Pacing. STREAM_CTRL.PACE is the interval P in picks. A QOS stream served in pick n is not eligible in picks n+1 to n+P-1 and is eligible again from pick n+P, if the other conditions hold. P of 0 or 1 means no pacing. Every service starts the interval, QOS or not. A single QOS stream with P = 4 that is always backlogged and has credits is served in exactly one pick of every four, which is 512 flits a round.

Priority. Each stream has a 16-bit priority, 0 after reset. It is cleared when the stream is served. Otherwise, once every frame slot, it grows by STREAM_CTRL.WEIGHT while the stream holds at least one complete flit, whether or not the stream is eligible, and saturates at 65,535. Software sets WEIGHT in proportion to the stream's reservation.

Selection. Among the eligible streams the one with the highest priority wins. Ties are broken by a rotating order: within a slice the stream nearest after the slice's last winner goes first, and among the slices the slice nearest after the last winning slice goes first. After reset each slice's last winner is local 31, so local 0 goes first among equal keys, and the last winning slice is u_slice3, so u_slice0 goes first. A control flit that is complete in the control queue wins over every stream.

Picks overlap, because a pick takes nine cycles from the candidates' capture to the winner's updated state, which the tenth cycle's candidates show, and a pick starts every six. A stream that was offered in pick n but whose outcome is not yet known when pick n+1 captures its candidates is judged for pick n+1 with its true state once that outcome is known: if it was served, with one flit, one credit and one unit of remainder fewer, pacing restarted and priority 0; if it was not, as it stands. A stream is never charged for a pick it lost. One backlogged stream alone, with credits and no pacing, fills every frame, provided the host answers a slot credit on host_free\_ with the flit's four beats in the next four cycles: the loop from a service through the slot credit, the refill and its storage to the capture of the pick four frames later fits in 24 cycles.

Order. The flits of one stream leave in the order in which the host wrote them. Control flits leave in the order in which the host wrote them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests in one cycle or pick
     - Outcome
   * - A service and a credit return for one stream
     - Both apply: counter plus count minus 1.
   * - A service and the round reload for one stream
     - Remainder is RESV minus 1.
   * - A configuration write to a stream that is being picked
     - The write applies from the next pick's capture. A pick already in flight completes with the state it captured, and its service is charged to the new configuration.
   * - STREAM_CTRL.EN cleared while the stream is offered in a pick in flight
     - The pick completes. If it serves the stream, the flit is sent in full and its slot credit returned at the service. The stream's other flits are then dropped one every 64 cycles once no pick holds the stream, and their slot credits returned, once each. A flit counts in STREAM_STAT and for priority growth until it is dropped. The drops go on if EN is set again before the last one, and the stream is eligible again only after it.
   * - A STREAM_CTRL write that clears EN while flits for the stream arrive
     - The write applies at one edge between the AHB address phase and the end of the data phase. A flit whose beat 0 reaches the slice before that edge is stored, and one after it is discarded with its slot credit returned. Which flits sent during the transfer fall on either side is free.
   * - A descriptor write while the framer reads that descriptor
     - The header carries either the old or the new 64-bit descriptor, never a mix. Which one is free.
   * - A host beat into a slot whose old flit is still being read
     - The slot credit returns at the service, before the read, so the host may refill the slot at once. The slice holds the new beat in its ingress buffer until the read of that slot has ended, and the read returns the old flit. No beat is lost.
   * - A host beat and a payload read on one bank pair
     - The read goes first and the beat waits in the slice's ingress buffer. No beat is lost.
   * - A round tick together with a grant
     - As the service and the round reload above.
   * - Pick n+1 with streams of equal priority in one slice on both sides of the stream that won pick n in that slice
     - Pick n+1's rotating order starts after pick n's winner, although pick n+1 captures its candidates before that outcome is known. The stream nearest after pick n's winner wins.
   * - A control flit complete and eligible streams waiting
     - The control flit wins the pick.
   * - The control queue full and a control beat offered
     - host_ready is low until a queue entry is free. The beat waits.
   * - Two host_free\_ reports in one cycle
     - Both come out, in consecutive cycles.

AHB-Lite register interface (west edge)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ahb_hsel
     - in
     - Slave select.
   * - ahb_haddr[15:0]
     - in
     - Byte address.
   * - ahb_htrans[1:0]
     - in
     - IDLE, BUSY, NONSEQ, SEQ. NONSEQ and SEQ start a transfer.
   * - ahb_hwrite
     - in
     - Write.
   * - ahb_hsize[2:0]
     - in
     - Must be 2 (32 bits).
   * - ahb_hwdata[31:0]
     - in
     - Write data, in the data phase.
   * - ahb_hready
     - in
     - The previous transfer on the bus has ended.
   * - ahb_hreadyout
     - out
     - This slave ends the data phase.
   * - ahb_hresp
     - out
     - 0 OKAY, 1 ERROR (two-cycle response).
   * - ahb_hrdata[31:0]
     - out
     - Read data.

A transfer is taken when ahb_hsel, ahb_hready and htrans NONSEQ or SEQ are sampled together. An access to a fab_clk register ends after one wait state. An access to a core_clk register crosses to core_clk and back and takes up to 16 fab_clk cycles from its address phase to the end of its data phase. An access with hsize other than 2, to an unmapped or unaligned address, or to a core_clk register while the core side is in reset or in memory BIST, ends with an ERROR response and has no effect. An access to a core_clk register whose address phase falls between E1 and the fabric side seeing the core live may end with OKAY, carrying post-reset values, or with ERROR. A write pending when core_rst_n falls may end with OKAY or ERROR, never lands in the reset registers, and a DESC_HI write may still land in the descriptor memory. An access that a core reset or BIST entry cuts ends with the two-cycle ERROR, and an OKAY always carries the access's own result. A write to a read-only register is ignored with OKAY. Unused bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Clock
     - Access
     - Fields
   * - 0x0000
     - ID
     - fab_clk
     - RO
     - 0x7A51_0001.
   * - 0x0004
     - SCRATCH
     - fab_clk
     - RW
     - [31:0], 0 after fab reset.
   * - 0x0008
     - STATUS
     - fab_clk
     - RO
     - [0] CORE_LIVE: the core side is out of reset and not in memory BIST.
   * - 0x0100
     - ERR
     - core_clk
     - RW1C
     - [0] DISCARD, [1] CREDIT_OVF, [2] CREDIT_DROP. Sticky, cleared by writing 1. A flag set in the cycle of the clearing write stays set.
   * - 0x0104
     - DISCARDS
     - core_clk
     - RO, write clears
     - [15:0] flits discarded since reset, saturating. Any write clears it. A discard in the cycle of the write is not counted.
   * - 0x0108
     - FRAMES
     - core_clk
     - RO
     - [31:0] frames sent since reset, stream and control, counted when the header beat is taken.
   * - 0x010C
     - ROUND
     - core_clk
     - RO
     - [10:0] frame slot within the round, [31:16] number of the current round, 0 in the first round after reset.
   * - 0x0110
     - CTRLQ
     - core_clk
     - RO
     - [4:0] complete control flits waiting.
   * - 0x1000 + 16 s
     - STREAM_CTRL[s]
     - core_clk
     - RW
     - [0] EN, [1] QOS, [15:8] WEIGHT, [23:16] PACE. 0 after reset.
   * - 0x1004 + 16 s
     - STREAM_RESV[s]
     - core_clk
     - RW
     - [11:0] RESV, flits a round. 0 after reset.
   * - 0x1008 + 16 s
     - STREAM_STAT[s]
     - core_clk
     - RO
     - [7:0] link credits, [10:8] complete flits stored, [27:16] remainder.
   * - 0x100C + 16 s
     - STREAM_PRIO[s]
     - core_clk
     - RO
     - [15:0] priority.
   * - 0x2000 + 8 s
     - DESC_LO[s]
     - core_clk
     - RW
     - Descriptor bits [31:0]. A write goes to one staging register that all streams share, and lands with the next DESC_HI write to any stream. A read returns the descriptor memory. The staging register is 0 after a core reset.
   * - 0x2004 + 8 s
     - DESC_HI[s]
     - core_clk
     - RW
     - Descriptor bits [63:32]. A write writes {this word, staged DESC_LO} to the descriptor memory.

s is the global stream number {slice, local}, 0 to 127, of which those with a local number below 24 are valid. DESC_LO and DESC_HI take every s from 0 to 127, and the words of invalid streams are kept and never sent. The descriptor memory is not cleared by any reset, and its contents after power-up are unknown.

Memory BIST and TAP (west edge)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - tap_tck
     - in
     - Test clock.
   * - tap_tms
     - in
     - Test mode select, sampled on the rising edge of tap_tck.
   * - tap_tdi
     - in
     - Test data in, sampled on the rising edge.
   * - tap_tdo
     - out
     - Test data out, changes on the falling edge of tap_tck.
   * - tap_trst_n
     - in
     - TAP reset.

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Instructions not listed select BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x1A51_C001.
   * - 1000
     - MBIST_CTRL
     - 2 bits: [0] MODE, [1] START. 0 after TAP reset. Updated on the falling edge of tap_tck in Update-DR. Capture-DR loads its current value.
   * - 1001
     - MBIST_STATUS
     - 19 bits, captured in Capture-DR: [0] DONE, [18:1] FAIL per macro.
   * - 1111
     - BYPASS
     - 1 bit.

Macro numbers for FAIL: 4 s + b is payload bank b (0 to 3) of slice s, 16 the descriptor memory, 17 the control queue.

DONE and every FAIL bit read 0 before a test, while it runs, and after MODE falls. Running the test: set MODE with START 0, then MODE and START together. While MODE is high the core logic is held in reset: host_ready, host_free_valid and egr_valid stay low and credit returns are ignored. The BIST runs March C- with a solid and a checkerboard background on all 18 macros in parallel at core_clk speed and ends within 12,000 core_clk cycles. DONE then reads 1 and each FAIL bit tells whether its macro failed. Clearing MODE, or tap_trst_n, aborts the test if it is still running and releases the core logic, which starts from its reset state as after a core reset. With MODE cleared at the falling edge of tap_tck in Update-DR, E1 is the next core_clk edge and the hold ends after E2, about three core_clk cycles after that falling edge. Setting MODE closes the ports in the same way, by the third core_clk edge after the falling edge. The descriptor memory contents are lost after a BIST run. A core reset during a run starts it again, since MODE and START stay set, and the core logic stays held until MODE falls.

Scan (west edge)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - scan_mode
     - in
     - Test mode. 0 in functional use. Bypasses the reset synchronizers with the reset ports and forces MBIST_CTRL.MODE to 0 inside the core.
   * - scan_en
     - in
     - Shift enable. 0 in functional use.
   * - scan_in[33:0]
     - in
     - Chain inputs. Chains 0 to 23 are the slices' (six each, slice s owns 6 s to 6 s + 5), 24 to 32 the top's core_clk flops, 33 the top's fab_clk flops.
   * - scan_out[33:0]
     - out
     - Chain outputs. SDFH scan flops invert, so a chain of odd length returns its input inverted.

Every flop is on a chain except the reset synchronizer stages, the other synchronizer first stages and the TAP. Shift runs at up to 100 MHz on core_clk and fab_clk.

Slice partition ports
---------------------

txs_slice holds STREAMS_PER_SLICE streams (24), local numbers 0 to 23; local numbers 24 to 31 are invalid. All its ports are on core_clk. The top drives every slice input from a register and registers every slice output before use.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - core_clk
     - in
     - Clock.
   * - rst_n
     - in
     - Synchronous reset, active low, from the top's per-slice reset register. Registered at the slice boundary and again before it fans out, so the slice logic takes inputs from the second edge after the one that first samples rst_n high. The top drives rst_n high after E3, so the slices are live from E6, as the top's own logic is.
   * - mbist_mode
     - in
     - Memory BIST mode, from the top's per-slice register. While high, the slice's functional logic is held in reset and the BIST owns the SRAMs.
   * - ing_valid
     - in
     - A host beat for this slice. Sent only against an ingress credit.
   * - ing_data[255:0]
     - in
     - Beat data, shared by the four slices.
   * - ing_stream[4:0]
     - in
     - Local stream number.
   * - ing_beat[1:0]
     - in
     - Beat number within the flit.
   * - ing_credit
     - out
     - One pulse for each beat that has left the slice's eight-beat ingress buffer. The top starts with eight credits per slice after reset.
   * - ing_free_valid
     - out
     - A slot credit for ing_free_stream, held until ing_free_ready.
   * - ing_free_ready
     - in
     - The top takes the slot credit.
   * - ing_free_stream[4:0]
     - out
     - Local stream number of the slot credit.
   * - cand_valid
     - out
     - The slice has an eligible winner for the current pick.
   * - cand_stream[4:0]
     - out
     - Local number of the slice winner.
   * - cand_priority[15:0]
     - out
     - Priority of the slice winner.
   * - gnt_valid
     - in
     - The resolution of a pick.
   * - gnt_win
     - in
     - With gnt_valid: this slice's winner is served.
   * - gnt_read
     - in
     - Start reading the flit of the oldest won pick whose read has not started.
   * - pay_data[255:0]
     - out
     - Payload beats, 0 while the slice is not sending.
   * - crd_valid
     - in
     - A credit return for this slice.
   * - crd_stream[4:0]
     - in
     - Local stream number.
   * - crd_count[3:0]
     - in
     - Credit count.
   * - tick_frame
     - in
     - Starts a pick, once every six cycles.
   * - tick_round
     - in
     - With tick_frame: the pick is the first of a new round.
   * - cfg_valid
     - in
     - A register access, one cycle. The next comes only after cfg_ack.
   * - cfg_write
     - in
     - Write.
   * - cfg_addr[6:0]
     - in
     - {local stream[4:0], word[1:0]}: word 0 STREAM_CTRL, 1 STREAM_RESV, 2 STREAM_STAT, 3 STREAM_PRIO.
   * - cfg_wdata[31:0]
     - in
     - Write data.
   * - cfg_ack
     - out
     - One cycle, 2 to 8 cycles after cfg_valid. cfg_rdata is valid with it.
   * - cfg_rdata[31:0]
     - out
     - Read data.
   * - cfg_err[2:0]
     - out
     - One-cycle pulses: [0] a flit discarded, [1] a credit counter saturated, [2] a credit return dropped.
   * - mbist_start
     - in
     - One-cycle pulse while mbist_mode is high: start the March test of the four payload SRAMs.
   * - mbist_done
     - out
     - The test has ended. Cleared when mbist_mode falls.
   * - mbist_fail[3:0]
     - out
     - Per payload bank, valid with mbist_done.
   * - scan_en
     - in
     - Shift enable.
   * - scan_mode
     - in
     - Test mode.
   * - scan_in[5:0]
     - in
     - Chain inputs.
   * - scan_out[5:0]
     - out
     - Chain outputs.

Slice timing. T is the core_clk edge at which a slice samples tick_frame high. The top drives the same ticks, grants and reads to all four slices in the same cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - T
     - tick_frame and tick_round registered at the slice boundary
   * - T+1
     - registered again for each group of eight engines
   * - T+2
     - engine candidates registered (pick cycle 0)
   * - T+3 to T+5
     - max tree, two comparator levels an edge
   * - T+6
     - merge with the stream held over from the previous pick, slice winner registered at the cand\_ ports
   * - T+7
     - top registers the four winners
   * - T+8
     - top's global pick, grant registered
   * - T+9
     - slice samples gnt_valid and gnt_win
   * - T+10
     - grant registered for each group of eight engines
   * - T+11
     - winner's state updated
   * - T+12
     - next pick's merge step sees the update (the next pick's T is this pick's T+6)

cand\_ ports hold the result of a pick from the cycle after T+6 until the cycle after the next pick's T+6. gnt_valid must be sampled at T+9 of the pick it resolves, and exactly once a pick.

A payload read for a pick won at T+9 may start with gnt_read sampled at edge R, R at or after T+11. pay_data then shows payload beat k in the cycle after edge R+3+k, for k from 0 to 3, and 0 in every other cycle. Two gnt_read pulses to one slice are at least six cycles apart.

A credit return sampled at edge C counts for the eligibility of a pick whose T is C+2 or later. A configuration write acknowledged at edge A applies to every pick whose T is A+1 or later.
