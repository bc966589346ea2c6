Hwange-TXS specification
========================

Hwange-TXS is the transmit QoS flit scheduler of one network port of the cluster interconnect adapter. It serves 96 connection streams, each a virtual channel of the link with credit-based flow control, and it shares the port among them in bandwidth rounds of 2,048 frame slots. Once every six cycles of core_clk it picks one eligible stream, or a queued host control flit, and sends one flit frame of six 256-bit beats to the link layer: a header, four payload beats and a credit slot. At 900 MHz this carries 153.6 Gb/s of payload. The streams are held in four slices of 24 streams. In each slice every stream has its own engine that keeps its counters in flops and raises its eligibility, and a pipelined bitonic max tree picks the slice winner. The top chooses among the four slice winners, builds the frame and drives the egress port. The eligibility rules follow the control mask, and the priority update and selection follow the priority module and the MAX bitonic network, of "A Hardware NIC Scheduler to Guarantee QoS on High Performance Servers" (Claver et al., ISPA 2006), section 4.

The block is hardened in ASAP7 at 900 MHz as two levels. What is seen at its ports and registers is given in the interface specification (Hwange-TXS interface).

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
     - Routing layers
   * - Slice partition
     - txs_slice
     - u_slice0 to u_slice3, west to east
     - signoff/txs_slice.toml
     - M1 to M6
   * - Top
     - txs_top
     - one
     - signoff/txs_top.toml
     - M1 to M7

M8 and M9 carry power only. The number of streams in a slice is the package parameter STREAMS_PER_SLICE of txs_pkg. It is 24, the lowest value that the architecture accepts (24 to 32), and was set from trial synthesis of the slice (see Slice size). It is never overridden at an instance, because a hardened block is placed with its defaults. A global stream number is {slice[1:0], local[4:0]}, and global stream s is valid when s[4:0] is below 24. Local numbers 24 to 31 of every slice are invalid: a host flit for one is accepted and discarded, a credit return for one is dropped, and its stream registers read 0 and ignore writes. The memories keep the size that 32 streams need. The port rate does not depend on the parameter.

Slice ports carry the prefixes ing\_, cand\_, gnt\_, pay\_, crd\_, tick\_, cfg\_, mbist\_ and scan\_. Top ports carry host\_, egr\_, crd\_, ahb\_, tap\_ and scan\_.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func and mbist
     - Period in shift
     - Setup uncertainty
     - Logic
   * - core_clk
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33 ps
     - all logic except the two rows below
   * - fab_clk
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps
     - AHB-Lite slave and the fabric side of the register crossing
   * - tap_tck
     - 20 ns
     - 20 ns
     - 60 ps
     - TAP controller and its data registers

The three clocks are asynchronous to each other. Hold uncertainty is 10 ps on every clock. Timing is signed off at SS (0.63 V, 100 C), hold also at FF, with 5% on-chip variation.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - core_rst_n
     - core_clk
     - asynchronous into a two-stage reset synchronizer
     - synchronous, first live edge E6
   * - fab_rst_n
     - fab_clk
     - asynchronous into a two-stage reset synchronizer
     - synchronous, first live edge F3
   * - tap_trst_n
     - tap_tck
     - asynchronous
     - asynchronous (TAP only)

Every register outside the synchronizers and the TAP has a synchronous reset from its domain's synchronized reset, because no ASAP7 scan flop has an asynchronous reset. Two groups of held data that cross to another clock have no reset: the read data of the register crossing and the BIST FAIL bits (see Register block and crossing, and Memory BIST). Every clock gate enable includes the domain's reset, so that gated registers see the reset edge. What each reset clears and the ports' behaviour during it are given in the interface specification (Clocks and resets).

The core reset reaches the logic in steps. With E1 the first core_clk edge that samples core_rst_n high, the synchronizer output rises after E2. The top registers it once more for each slice, so each slice's rst_n is high after E3. The slice registers rst_n at its boundary (high after E4) and registers its functional reset once more before it fans out (high after E5), so the slice logic takes inputs from E6. The top's own functional logic is released from a reset delayed by the same number of stages, so it too is live from E6. host_ready, host_free_valid and egr_valid are also gated by the asynchronously asserted synchronizer output and by the synchronized BIST mode. They fall in the cycle in which a reset arrives or BIST is entered, so no transfer is accepted then.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Use
     - Held by case analysis
   * - func
     - normal operation
     - scan_mode 0, scan_en 0
   * - shift
     - scan shift at 100 MHz on core_clk and fab_clk
     - scan_mode 1, scan_en 1
   * - mbist
     - memory BIST at 900 MHz
     - scan_mode 0, scan_en 0, BIST mode 1

The BIST mode is MBIST_CTRL.MODE of the TAP, forced to 0 in scan_mode and synchronized into core_clk. In mbist mode the case analysis is set on that synchronizer's output at the top, and on the input port mbist_mode at the slice. In func mode the BIST mode is deliberately not held. The functional reset of each slice is asserted while its registered rst_n is low or its registered mbist_mode is high, and the top's own is built the same way, so the paths from the BIST mode to the functional reset are timed in func mode at 900 MHz. This covers the release of the functional reset at BIST exit and the abort of the BIST controllers, which no mode would time if the bit were held in both.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - slice
     - stream engines (24)
     - configuration, link credits, bandwidth remainder, pacing, priority, slot occupancy and eligibility of one stream each
   * - slice
     - max tree and merge
     - pipelined bitonic max tree from 24 to 1 with a rotating tie-break, then a merge with the stream held over from the previous pick
   * - slice
     - payload memory
     - four 256x128 SRAMs in two bank pairs, each behind a wrapper with its BIST multiplexer
   * - slice
     - ingress writer
     - eight-beat ingress buffer and a one-beat write stage, decides each flit's fate, writes beats into the payload memory, returns one ingress credit a beat
   * - slice
     - payload reader
     - reads a granted flit as four beats onto pay_data
   * - slice
     - free-report arbiter
     - sends the slot credits owed by the engines, one at a time
   * - slice
     - configuration port
     - core_clk register access to the engines
   * - slice
     - slice BIST
     - March C- controller for the four payload SRAMs
   * - top
     - ingress distributor
     - host skid buffer, ingress credits of each slice, control flits to the control queue, slot credit reports to the host
   * - top
     - global pick
     - maximum of the four slice winners with a rotating tie-break, issues the resolution, the grant and the read strobes
   * - top
     - credit-return decoder
     - decodes crd_data and sends each credit return to the owning slice
   * - top
     - round timer
     - frame ticks every six cycles and a round tick every 2,048 frame slots
   * - top
     - flit framer and egress buffer
     - header from the descriptor memory, payload from the AND-OR chain, credit slot, egress beat buffer
   * - top
     - payload chain
     - AND-OR chain that joins the four pay_data buses along the south band
   * - top
     - control queue
     - 64x256 SRAM holding 16 host control flits of four beats
   * - top
     - register block
     - AHB-Lite slave in fab_clk and the request and acknowledge crossing to core_clk
   * - top
     - MBIST sequencer
     - starts the March controllers of the slices and of the two top memories, collects DONE and FAIL
   * - top
     - TAP
     - IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS

Stream engine
~~~~~~~~~~~~~

Each engine holds its stream's configuration (the fields of STREAM_CTRL and STREAM_RESV), an 8-bit link credit counter, a 12-bit bandwidth remainder, a pacing counter, a 16-bit priority, a count of complete flits, a count of occupied payload slots with head and tail pointers, a count of slot credits owed to the host, its rank in the rotating order and a pending flag. A served flit leaves the flit count at its service and the occupied count when its read has ended. Its registers sit behind one clock gate, which is enabled by any event that changes the engine's state and by reset.

The conditions for eligibility are listed in the interface specification (Scheduling rules). A flit counts as stored once its beat 3 has entered the write stage. The beat may still wait there for its bank pair, which ends long before the flit can be picked and read. The credit counter adds each credit return and takes one on service, and a return and a service in one cycle give count plus return minus 1. It saturates at 255 and pulses cfg_err[1]. The remainder is loaded from RESV by the frame tick of the first pick of a round, in time for that pick's capture, and counts down on service. The service of the previous round's last pick lands at T+5 of the new round's first pick, after the reload, so it is charged to the new round. A STREAM_RESV write does not load the remainder, so a QOS stream configured after reset or during a round waits for the next round tick, which can be up to 2,048 frame slots away. The priority is cleared on service and otherwise grows by WEIGHT with every frame tick, in time for that pick's capture, while a complete flit is stored, whether the stream is eligible or not, saturating at 65,535.

The pacing rule is stated in picks. A QOS stream served in pick n with PACE = P of 2 or more is ineligible in picks n+1 to n+P-1 and eligible from pick n+P. The counter realizes it as follows. The service, which the engine applies at edge T+11 of pick n, loads the counter with P-1. Every frame tick counts it down by one in time for that pick's capture, and the stream is held while the counter is not 0. Pick n+1's count comes before the load, so pick n+1's merge sees P-1 and holds the stream. The count of pick n+k then takes it to P-k, which is 0 first at pick n+P. A PACE of 0 or 1 loads 0 and holds nothing.

Max tree and merge
~~~~~~~~~~~~~~~~~~

At each pick's capture every engine presents its eligible bit and its 16-bit priority, and the tree passes on the larger {eligible, priority} with the 5-bit index of its stream. Equal keys are ordered by a rotating tie-break. Each engine's rank is the number of the last stream that the slice served minus its own number, modulo 32, so among equal keys the stream nearest after the last served one has the largest rank and goes first, and the served stream itself goes last. The ranks move to the served stream at T+11, together with the engine update. The tree has five levels for 32 leaves, of which the last eight are empty. Each stage compares the four nodes of a group pairwise at once and selects the largest, so stage 1 (T+3) holds levels 1 and 2, stage 2 (T+4) levels 3 and 4, and stage 3 (T+5) level 5.

The capture of a pick comes before the outcome of the previous pick reaches the slice, so the order that the capture must use is not yet known. If the stream offered in the pick in flight is served, the order must start after that stream. If it loses, the order starts after the last served stream. Stage 1 therefore keeps two winners for every group of four streams: one in the order from the last served stream, and one in the order from the stream offered in the pick in flight, in which the streams between the last served stream and the offered stream go after all others. Stage 2 registers at T+10 of the pick in flight, one edge after the grant has been sampled, and takes from each group the winner of the order that the grant selects. Stages 2 and 3 then work in that order. With WEIGHT 0 and every stream of a slice backlogged, the slice therefore serves its streams in the order 0, 1, ..., 23, 0.

The stream that the slice offered in the previous pick is pending at this capture. Its captured key has the eligible bit cleared, so it takes no part in the tree. One stage after the tree the merge compares the tree winner with the pending stream's key, which is built from the engine's registered state once the resolution has been applied. If the stream was served, that state has one flit, one credit and one unit of remainder fewer, pacing restarted and priority 0. If it was not served, the state is as it stands. The pending stream uses its present priority and the tree winner the priority captured at T+2. Among equal keys a pending stream that was served goes after the tree winner. A pending stream that lost goes first, except after a tree winner that lies between it and the last served stream. The larger key is registered at the cand\_ ports. A stream is therefore never charged for a pick that it lost, and one backlogged stream alone can be served in every pick. The merge takes the pending key from registered state through a one-hot select by the pending flags, which were registered when the stream was offered, so the merge stage is one select and one comparison deep.

Pick pipeline
~~~~~~~~~~~~~

A pick starts every six cycles with tick_frame. The winner's state is updated nine cycles after the candidates are captured, and the tenth cycle, which is the next pick's merge, shows the update, so the loop is ten cycles long. Edges are counted as in the interface specification (Slice partition ports), from the edge T at which the slice samples tick_frame.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Edge
     - Level
     - Pick n
     - Pick n+1
   * - 0
     - T+2
     - slice
     - keys captured, pick n-1's offered stream masked
     -
   * - 1
     - T+3
     - slice
     - tree levels 1 and 2, two winners a group
     -
   * - 2
     - T+4
     - slice
     - order chosen by pick n-1's grant, tree levels 3 and 4
     -
   * - 3
     - T+5
     - slice
     - tree level 5
     -
   * - 4
     - T+6
     - slice
     - merge with pick n-1's pending stream, slice winner registered at cand\_, offered stream pending
     - tick_frame registered at the slice boundary
   * - 5
     - T+7
     - top
     - four slice winners registered in the south band
     - tick registered for each group of eight engines
   * - 6
     - T+8
     - top
     - global pick, gnt_valid and gnt_win registered
     - keys captured, pick n's offered stream masked
   * - 7
     - T+9
     - slice
     - gnt_valid and gnt_win sampled at the boundary
     - tree levels 1 and 2, two winners a group
   * - 8
     - T+10
     - slice
     - resolution registered for each group of eight engines
     - order chosen by pick n's grant, tree levels 3 and 4
   * - 9
     - T+11
     - slice
     - served stream's state and the ranks updated, slot credit owed, pending flag cleared
     - tree level 5
   * - 10
     - T+12
     - slice
     -
     - merge with pick n's stream, judged with its true state

The loop takes ten of the twelve cycles that two frames allow. The segment from the merge to the updated state (cycles 4 to 9) is fixed at five cycles, one less than a frame, because pick n+1's merge comes six cycles after pick n's and must see pick n's update. A register added on the cand\_ or gnt\_ path would break that, so every slice boundary path is a single register-to-register cycle split between the levels (see Slice port budgets). The two spare cycles can only go before the merge, in the tree.

An earlier form of the design entered a pending stream in the next pick with its post-service state, whether it had been served or not. With that rule, four QOS streams of PACE 4, one in each slice, leave frames empty. All four are pending at the capture of pick n+1, the three that were not served enter it with their pacing reloaded, and no stream is eligible, so the port carries 76.8 Gb/s instead of filling every frame.

Global pick
~~~~~~~~~~~

The top registers the four cand\_ outputs at T+7 and at T+8 registers the resolution. Among the valid candidates the highest cand_priority wins, and ties go to the slice nearest after the last winning slice. The top's pointer moves to the winning slice at T+8, and a control flit that wins moves no pointer. A complete control flit in the control queue wins over every stream, in which case no gnt_win is raised. A pick also serves nobody if the egress buffer cannot hold one more whole frame beyond the frames already committed, so egr_ready may fall on any beat without loss. gnt_valid goes to all four slices in every pick, and gnt_win to the winning slice only.

Flit framer and egress buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a stream grant the framer reads the stream's 64-bit descriptor from the descriptor memory and builds the header beat, then takes the four payload beats from the end of the payload chain and adds the credit slot beat of zeros. For a control grant the header carries the control flag with a zero descriptor, and the four payload beats are read from the control queue. The header fields are those of the interface specification (Egress to the link layer). The frame sequence number counts every frame sent.

The egress buffer is a FIFO of 18 beats of 257 bits (the beat and its egr_sof flag) in front of the egress output register, written by the framer and read by the egress port. A frame is committed to it at its pick, and room is kept for every committed beat that has not left the port (see Egress buffer under Sizes and margins). While egr_ready is high, frames follow each other back to back at one every six cycles. When egr_ready falls, egr_valid, egr_data and egr_sof hold until the beat is taken, and the picks stop serving once the buffer has no room for another whole frame.

Payload chain
~~~~~~~~~~~~~

Each slice drives pay_data to zero except while it sends the four beats of a read. The top registers each slice's pay_data and combines the four buses in an AND-OR chain along the south band, from u_slice0 to u_slice3 and on to the egress buffer, with one register stage for each slice. Stage s registers the OR of stage s-1 and the registered pay_data of u_slice s, so a beat of u_slice0 passes four stages and a beat of u_slice3 one.

The global pick issues gnt_read to the winning slice only. The read strobe of u_slice s is issued s cycles later than u_slice0's would be, so the strobe delay and the chain stages add up to the same number of cycles for every slice. Every flit therefore reaches the egress buffer at the same cycle after its pick, whichever slice holds it, and the header and credit slot of consecutive frames separate the payloads. Two payload beats never meet in one chain register. Note that the pay_data buses of two slices can both be non-zero in one cycle (the last beat of a u_slice3 flit and the first beat of the next flit from u_slice0), because they enter the chain at different stages. A slice reads for a pick that it won, with gnt_read sampled at T+11 or later, and shows payload beat k in the cycle after edge R+3+k for the edge R that samples gnt_read.

Ingress
~~~~~~~

Host beats enter a two-entry skid buffer in the north strip. host_ready depends only on the room in that buffer, so it never depends on host_valid in the same cycle. The distributor counts beats from reset to number them within their flit. A stream beat leaves the skid buffer when its slice has an ingress credit. It is sent from one register stage on ing_data, ing_stream and ing_beat, with ing_valid raised for its slice only. Each slice has its own copy of that stage, loaded only with its own beats and placed in the north strip toward the slice's ing\_ pins, and the control queue has a fifth. In r12 the copies of u_slice0 to u_slice2 lie over their slices' pins, and the placer drew u_slice3's copy west of them toward the skid buffer (x 286 to 408 um against pins at 412 to 520 um). A single shared register drove about 400 um of the north strip to u_slice3 and missed the slice's input budget by 198.5 ps at global route (first full pass), which is why the stage is copied. Each slice starts with eight ingress credits, and each ing_credit pulse returns one.

In the slice the beat enters the eight-beat ingress buffer. Beats move in order from the buffer to a one-beat write stage, from which the beat is written into its bank pair (see Memories), and ing_credit is pulsed as the beat leaves the stage. A read has priority over a write to the same pair, so a displaced write waits in the stage. A refill for a slot whose old flit is still being read also waits there until that read has ended (see Slot loop). The fate of a flit is decided when its beat 0 enters the write stage. A flit for a disabled valid stream is discarded, and its slot credit is owed to the host because the host spent a credit on it. A flit for a stream that holds four flits, or for an invalid local number, is discarded with no credit owed, because the host sent it without one. Every discarded flit pulses cfg_err[0] once, and its beats return their ingress credits as they leave the write stage. A discarded flit's beats are never written.

The slot credit of a served flit is owed at its service, when the engine applies the grant at T+11, before the flit is read. The slot itself stays occupied until its beat 3 has been read. Each engine counts the slot credits it owes. The free-report arbiter sends them one at a time on ing_free_valid and ing_free_stream, round robin over the engines, and holds each until ing_free_ready. The distributor takes them round robin over the four slices and reports one a cycle on host_free_valid and host_free_stream. With no other report waiting, host_free_valid is registered at T+14 for a service at T+11. No report is ever dropped.

Control queue
~~~~~~~~~~~~~

Control beats go from the skid buffer to the control queue, a 64x256 SRAM used as a ring of 16 flits of four beats. The distributor counts the free entries of the queue, including the beats in transit to it, and lets a control beat leave the skid buffer only when an entry is free for it and the framer is not reading the queue in the next cycle. Otherwise the beat is held, the skid buffer fills and host_ready falls, so a control flit is never lost or overwritten. Stream beats behind a held control beat wait too. A flit becomes eligible for a pick when its four beats are in the queue, and CTRLQ reads the number of such flits. Control flits leave in the order in which they were written.

Credit decoder
~~~~~~~~~~~~~~

The decoder registers crd_valid and crd_data and sends every return, as the local stream number and the count, to the slice given by the number's upper two bits, on that slice's crd\_ port. The decoder does not check the number. The slice drops a return for an invalid local number (24 to 31) and pulses cfg_err[2], which sets ERR.CREDIT_DROP. Credit returns are added to a disabled stream's counter too, so the link credits survive a disable and a later enable. A return sampled by a slice at edge C counts for every pick whose T is C+2 or later.

A core reset clears every link credit counter, and the link partner resets its side of the credit exchange with it and sends its credits again from E6, as the interface specification gives (Credit return). With a partner that keeps to the protocol a counter never exceeds the partner's buffer size, so the saturation at 255 and ERR.CREDIT_OVF are reached only through a partner fault.

Round timer
~~~~~~~~~~~

The round timer raises tick_frame every six cycles from the top's first live cycle, and tick_round with every 2,048th tick_frame. The first tick after reset starts round 0. Both ticks go to all four slices from registers, so every slice samples them at the same edge T. The timer also feeds ROUND.

Register block and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave runs on fab_clk and holds ID, SCRATCH and STATUS itself. An access to a core_clk register is passed to core_clk by a toggle request, with its address, write flag and data held stable until the acknowledge returns. The core side serves ERR, DISCARDS, FRAMES, ROUND and CTRLQ from the top's own registers, STREAM_CTRL, STREAM_RESV, STREAM_STAT and STREAM_PRIO through the cfg\_ port of the owning slice, and DESC_LO and DESC_HI through the descriptor memory. A DESC_HI write writes the whole 64-bit word in one SRAM write and yields to the framer's read, so a header never carries half an old descriptor. The acknowledge toggle carries the request's toggle back, so the fabric side drops a stale one. Each side sees the other through one two-stage synchronizer, the fabric side the core's delayed functional reset and the core side the fabric reset. Its state machine, the STATUS register and the reset of its end of the handshake all take that one view, so no fab_clk register samples the core's reset without a synchronizer, and the reverse. The core clears its acknowledge toggle one core_clk cycle after it leaves live, so the fabric side sees the core go down no later than it sees the cleared toggle, and a waiting access ends with ERROR rather than with a false acknowledge. The read data behind the acknowledge have no reset and change only with the next acknowledge, because the fabric side can take them for up to three fab_clk edges after the core leaves live. A read acknowledged just before a core reset or BIST entry therefore ends either with ERROR or with OKAY and its own data. In the other direction the core sees the fabric reset through a registered copy of it (u_ahb_slave.live_q), and the fabric side clears its request toggle one fab_clk cycle after that copy falls and the request fields one cycle later still. The copy's path into the core's synchronizer is held within 0.8 ns, so the core sees the fabric reset before the cleared toggle and never takes it for a new request, and an access launched as the reset arrives keeps its fields while the core may still capture them. Once the copy has fallen, the address fields take no new transfer. While the core side is in reset or in BIST, the fabric side ends a core-register access with an ERROR response, and the fab_clk registers stay accessible.

Memory BIST
~~~~~~~~~~~

MBIST_CTRL.MODE is forced to 0 in scan_mode, synchronized into core_clk, and sent to the slices' mbist_mode through the same per-slice registers as rst_n. The top's own functional reset takes it with the same delay, so the top and the slices enter and leave the BIST hold at the same edge. While it is high the functional logic is held in reset and the SRAM wrappers give their ports to the BIST. A rising MBIST_CTRL.START seen while MODE is high is synchronized, and the sequencer then pulses mbist_start to the four slices and starts the top's two controllers. Each slice's controller runs March C- on its four payload SRAMs, and the top's run on the descriptor memory and the control queue. DONE is the AND of all done outputs. The DONE and FAIL bits return to tap_tck through a synchronizer on DONE, and the FAIL bits are captured only with the synchronized DONE. The FAIL bits load as DONE rises and have no reset, so they hold through a core reset, an abort or a new start while the synchronized DONE may still show the finished run. A fall of MODE, by a TAP write or by tap_trst_n, aborts every controller, and traffic restarts from the reset state.

March C- makes ten operations a word for each background. With a solid and a checkerboard background a 256-word payload SRAM takes 5,120 operations, the descriptor memory 2,560 and the control queue 1,280, so at one operation a cycle the payload SRAMs set the run time, within the 12,000 cycles of the interface specification (Memory BIST and TAP).

TAP
~~~

The TAP follows IEEE 1149.1 on tap_tck with a 4-bit instruction register. Its instructions and data registers are listed in the interface specification (Memory BIST and TAP). tap_tdo changes on the falling edge of tap_tck. The instruction register and MBIST_CTRL take their new value on the falling edge of tap_tck in Update-IR and Update-DR, and their reset value on the falling edge in Test-Logic-Reset, as the standard gives, so the BIST hold follows the update by the two stages of its synchronizer at every tap_tck period. The TAP is reset by tap_trst_n and is not scanned.

Scan
~~~~

The design has full mux-D scan. The flow swaps every flop except the reset synchronizer stages, the other synchronizer first stages and the TAP for an SDFH scan flop of matching drive, and stitches the chains by placement. SDFH has only an inverting output, so a chain of odd length returns its input inverted. Every chain stays within one clock domain and starts and ends at a top port. Clock gates are explicit ICG wrapper instances whose test enable is scan_en, so gated registers shift. scan_mode bypasses the reset synchronizers with the reset ports and forces the BIST mode to 0.

Disable, reset and BIST exit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When STREAM_CTRL.EN is cleared the stream is offered in no new pick. The write applies at one edge between the AHB address phase and the end of the data phase. A flit whose beat 0 reaches the slice before that edge is stored, and one after it is discarded, and the flits that the host sends during the transfer may fall on either side. A pick already in flight completes. If it serves the stream, the flit is sent in full and its slot credit is owed at the service. Then every other stored flit is dropped, one every 64 cycles once no pick holds the stream, and one slot credit is owed for each. These flits are dropped without ERR.DISCARD and are not counted in DISCARDS. A flit counts in STREAM_STAT and for priority growth until it is dropped. Each engine keeps a count of the flits still to drop, which follows the stored flits while EN is 0 and after that only falls, with each drop and with the service of a pick already in flight. The drops go on if EN is set again before the last one, and the stream is kept out of the picks until the count is 0, so it is eligible again at most 64 cycles a flit after the enable and never sends a flit that it held when it was disabled. Flits stored after the enable wait behind the drops. A flit that arrives for the stream while it is disabled is discarded with ERR.DISCARD and a count in DISCARDS, and its slot credit is owed because the host spent one on it. The link credit counter keeps its value through the disable and goes on adding returns, so a stream enabled again resumes with the credits that its partner has returned.

A core reset in mid-traffic clears the stream state, the stored flits and the control queue, and cuts short any frame on the egress port. The link layer discards a frame shorter than six beats. A configuration write that meets a pick in flight takes effect from the next capture, as the interface specification gives (Requests that meet). At BIST exit the functional logic leaves reset as after a core reset. Its first live edge is counted from the first core_clk edge that sees the cleared MODE.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Place
     - Words x bits
     - Size (um)
     - Content
   * - fakeram_256x128
     - 16
     - four in each slice
     - 256 x 128
     - 16.72 x 84.00
     - payload, four 1,024-bit slots for each of 32 local numbers, 24 of them used
   * - fakeram7_128x64
     - 1
     - top, south band
     - 128 x 64
     - 16.72 x 21.60
     - stream descriptor, 64 bits a stream
   * - fakeram7_64x256
     - 1
     - top, west column
     - 64 x 256
     - 33.25 x 46.80
     - control queue, 16 flits of four beats

Each macro sits behind a wrapper module with its BIST multiplexer. The kit ships no behavioural model for the two top macros, and its model of fakeram_256x128 ORs a write into the old word, so the project keeps its own models of all three. The fakeram Liberty files are typical only. Their arcs carry a 10% derate in every corner, and every timing figure through a macro is an estimate.

Bank-pair map. The four payload SRAMs of a slice form two bank pairs. In pair p, bank 2p holds bits [127:0] of a beat and bank 2p+1 bits [255:128]. Beat b of the flit in slot {stream, slot} is kept in pair (b mod 2) at address {stream[4:0], slot[1:0], b div 2}. Local numbers 24 to 31 have no engine, so words 192 to 255 never hold a flit, and BIST still tests them. A flit is read as four beats in four cycles on alternating pairs. Bank b of slice s is macro 4s+b in MBIST_STATUS.

Sizes and margins
-----------------

Payload rate
~~~~~~~~~~~~

A frame carries four payload beats of 256 bits in six cycles: 256 x 4 / 6 x 0.9 GHz = 153.6 Gb/s. This needs a frame in every slot, which the bench holds to at most 6.0 cycles per flit. An empty slot in every second frame halves the rate to 76.8 Gb/s.

Pick loop
~~~~~~~~~

The loop from the registered candidate to the cycle that shows the winner's updated state takes 10 cycles (see Pick pipeline), against 12 for two frames. The segment from the merge to the update takes 5 cycles, which is the most it can take, because pick n+1's merge follows pick n's by 6 cycles.

Slot loop
~~~~~~~~~

A stream owns four payload slots, so one backlogged stream alone can fill every frame only if each slot comes back within four frames. The flit that refills the slot of the flit served in pick n must be counted by the capture of pick n+4, at T+26 of pick n, and the loop from the service through the slot credit, the refill and its storage must fit in 4 x 6 = 24 cycles. The slot credit therefore goes back at the service, not after the read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - T+11
     - service, the engine owes the slot credit
   * - T+14
     - host_free_valid registered
   * - T+16 to T+19
     - the host's four beats of the refill taken on host_valid
   * - T+18
     - beat 0 of the refill at the slice
   * - T+24
     - refill counted as a stored flit
   * - T+26
     - refill captured by pick n+4 (2 cycles to spare)

The table assumes that the host answers a slot credit with the flit's four beats in the cycles right after host_free_valid, with host_ready high. A host that answers later lowers the rate of one stream that runs alone. Streams that share the port are served less often and have more time. A refill for a slot whose old flit is still being read waits in the write stage until that read has ended. The wait is inside the spare cycles when the host answers at once.

Bank-pair bandwidth
~~~~~~~~~~~~~~~~~~~

Each pair does one access a cycle, so a slice has 2 x 6 = 12 pair-cycles in a frame. A flit read takes 4 pair-cycles, two on each pair. At the sustained rate a slice writes at most one flit a frame, because the host sends only against slot credits, which come back at the rate of service, and that adds 4 pair-cycles. That is 8 of 12, or 4 of 6 on each pair. In a burst the host can send one beat a cycle to one slice, and a frame then holds 6 writes and 4 reads, 10 of 12 pair-cycles and 5 of 6 on each pair. Reads always go first. The writer writes one beat a cycle in order and loses one cycle a frame to a read on the same pair, so it keeps five beats a frame, more than the four that a slice needs at the sustained rate.

Ingress credits
~~~~~~~~~~~~~~~

A slice that holds every winner needs four beats a frame, which the one_slice run measures. The ingress credit loop runs from a beat leaving the skid buffer through the top's ing\_ register, the slice's boundary register and the write, to the slice's ing_credit register and the top's register of it. That is five cycles when no read displaces the write, and six with the one displaced cycle a frame. With C credits and a loop of L cycles a slice takes at most C / L beats a cycle. Eight credits over six cycles exceed one beat a cycle, so the credits never hold a slice below the host's one beat a cycle, even with two registers added (L = 8). Four credits would give 4 / 6 of a beat a cycle, exactly the four beats a frame needed, and one more register would drop that to 4 / 7, which is 131.7 Gb/s. The ingress buffer holds eight beats, one for each credit, so it never overflows.

Slice size
~~~~~~~~~~

The plan put the slice at 25,000 cells, of which about 5,000 flops. Trial synthesis of the slice (yosys with flow/slice/synth.tcl, ASAP7 SS libraries, before placement) gave the counts below.

.. list-table::
   :header-rows: 1

   * - STREAMS_PER_SLICE
     - RTL
     - Cells
     - Flops
   * - 32
     - before the slot loop and rotation fixes
     - 40,343
     -
   * - 24
     - before the slot loop and rotation fixes
     - 35,637
     -
   * - 24
     - as built, with slot credits at the service and two winners a group
     - 36,961
     - 5,403

STREAMS_PER_SLICE was set to 24 from these counts. The slice still exceeds the planned 25,000 cells at 24 streams, because the plan's estimate left out four things: the eight-beat 256-bit ingress buffer with its write stage and bypasses (about 2,100 flops), the exact rotating tie-break with its two winners a group in tree stage 1, the synchronous reset on every data register, and the timing-driven mapping at the 1,111 ps period. No function was padded or cut to reach a size.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned value
   * - standard-cell area with scan flops, taps and SRAM hold buffers
     - about 4,300 um2
   * - macros
     - 4 x 1,404 um2 = 5,616 um2
   * - core at 54% utilization
     - (4,300 + 5,616) / 0.54 = about 18,360 um2
   * - outline
     - about 102 x 180 um

Utilization is the standard cells with taps, plus the macros, over the core, measured on the routed slice without fill or decap. The area figures above rest on the planned 25,000 cells. The outline is fixed at RTL freeze from the routed slice (see Frozen outline). The four macros take 4 x 16.72 = 66.9 um of the 102 um width and 84 um of the 180 um height.

Top size
~~~~~~~~

The top's own logic, without the slices and macros, synthesised to 26,428 cells and 8,772 flops against the planned 12,000 cells. Most of the difference is the egress buffer, about 4,900 flops with its output register (see Egress buffer), and the payload chain, which holds 2,052 flops.

Egress buffer
~~~~~~~~~~~~~

A frame is committed to the egress buffer at its pick, and its six beats arrive 11 to 16 cycles later. Room is kept for every committed beat that has not left the port, so egr_ready may fall on any beat without loss. At full rate a pick still finds 13 beats reserved, the beat on the port and two whole frames, so the next frame needs 13 + 6 = 19 places: 18 entries and the output register. Fewer places would let a pick find no room while egr_ready is high, and a frame slot would be lost. At 257 bits a beat, the 19 places hold about 4,900 flops.

Top outline
~~~~~~~~~~~

The plan's top was 4 slices x 102 um + 3 channels x 10 um + the 45 um west column = 483 um wide, and 180 um of slice + the 15 um north strip + the 50 um south band = 245 um tall (1.97:1). The outline used by the first full pass follows the trial slice below.

Frozen outline
~~~~~~~~~~~~~~

The slice outline is set from the first routed slice, whose cells with taps plus macros cover 11,466.6 um2 of its 102.92 x 201.96 um core (55.2%, global route database of the first full pass, before fill). At 54% this area needs a core of 11,466.6 / 0.54 = 21,234 um2.

Keeping the 102.92 um width of the macro row would give a core 206.55 um tall and a top of 495.8 x 274.6 um, which is 1.81:1. The slice is therefore widened until the top is 2:1, by opening each bank pair's multiplexer channel from 18.0 to 21.4 um. The table gives the arithmetic. Rows are 0.27 um and sites 0.054 um, and the die adds 1.08 um on each side of the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - slice core width
     - 4 x 16.72 + 2 x 21.4 = 109.68, rounded up to the site
     - 109.728 um
   * - slice core height
     - 21,234 / 109.728 = 193.52, rounded up to the row
     - 193.59 um
   * - slice utilization
     - 11,466.6 / (109.728 x 193.59)
     - 54.0%
   * - slice die
     - core + 2 x 1.08
     - 111.888 x 195.75 um
   * - slice pitch
     - 111.888 + 10, rounded down to the 0.432 um grid
     - 121.824 um, channel 9.936 um
   * - top width
     - west column 44.928 + 3 x 121.824 + 111.888 + 1.08 (east margin)
     - 523.37 um
   * - top height
     - south band 49.68 + 195.75 + north strip 15.0 + 1.08 (north margin), on the row grid
     - 261.63 um
   * - top ratio
     - 523.37 / 261.63
     - 2.00

Both levels are built on the frozen outline from commit df3af00 on (runs r11 and r12). The slice floorplan takes the cell area of 5,849 um2 and the channel of 21.4 um, and the top is derived from the slice's LEF. The routed slice on this outline holds 5,642.8 um2 of cells with taps and 5,617.9 um2 of macros in its 21,242.2 um2 core, 53.0% (r11), because its repair needed about 206 um2 less than the first pass. The outline stays as frozen.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 14c155b. That commit made the one change that the first full pass called for, a beat register for each slice and for the control queue in the distributor (see Ingress), and listed the slice's unused configuration bits for sign-off. Later RTL changes need a reason from a report, a review or a failing test.

Tree-stage timing
~~~~~~~~~~~~~~~~~

The budget was set for a stage of two comparator levels in series on a 22-bit key, each also selecting the 5-bit index. At SS that is about 700 ps. With 105 ps of clock-to-output, 5% derate on both (40 ps), 40 ps of setup and 33 ps of uncertainty, the stage needs about 920 ps of the 1,111 ps period. The remaining 190 ps cover wire and clock skew. The RTL compares the four nodes of a group pairwise at once, so a stage holds one comparison on {eligible, priority} with the tie-break and a four-way select, and stage 1 computes both orders side by side. The figure above is therefore an upper bound. The placed slack is measured at sign-off.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice input is driven from a top register and every slice output is registered at the top, so each boundary path is one register-to-register cycle split between the levels. The slice is constrained with 40% of the period outside it at every input and output in every mode, with a minimum delay of 0. That is 444 ps in func and mbist, which leaves 667 ps inside the slice for the boundary register and its buffering, and 4 ns in shift. The top is timed with the slice's own timing model, so its side of the split is checked there.

Top port budgets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Delay outside
     - Set by
   * - host_valid, host_data, host_stream, host_ctrl
     - in
     - core_clk
     - 500 ps
     - requirements
   * - crd_valid, crd_data
     - in
     - core_clk
     - 555 ps
     - requirements
   * - egr_valid, egr_data, egr_sof
     - out
     - core_clk
     - 444 ps
     - requirements
   * - ahb\_ inputs and outputs
     - in, out
     - fab_clk
     - 800 ps
     - requirements
   * - host_ready, host_free_valid, host_free_stream
     - out
     - core_clk
     - 500 ps
     - this specification, as the host's inputs
   * - egr_ready
     - in
     - core_clk
     - 444 ps
     - this specification, as the egress outputs
   * - tap_tms, tap_tdi, tap_tdo
     - in, out
     - tap_tck
     - 20% of the period, 4 ns
     - this specification
   * - scan_in, scan_out
     - in, out
     - core_clk (chains 0 to 32), fab_clk (chain 33)
     - 20% of the period, 2 ns in shift
     - this specification

Every mode's constraints set all of these delays. The fixed delays are the same in every mode. The tap\_ and scan budgets are fractions of the mode's period, and tap_tck runs at 20 ns in every mode. In func and mbist the scan ports therefore have 222 ps of core_clk and 400 ps of fab_clk outside, with scan_mode and scan_en held at 0 by case analysis. Every minimum delay is 0. Inputs are driven by BUFx2_ASAP7_75t_R and outputs load 5 fF.

The reset inputs are asserted asynchronously and released through their synchronizers, so they carry a maximum delay of one core_clk period from the port instead of a budget, and no hold check. Every path between two of the three clocks ends in a synchronizer, or in held data that a synchronized flag qualifies, and is bounded the same way by one core_clk period, with no hold check.

Clock tree
~~~~~~~~~~

Sign-off holds the registers on the top's port paths within 5% of the period of their mean, 55.6 ps, at every corner, and the registers on both sides of every slice boundary are held to the same window about their common mean. On the routed slice its port registers lie 241.2 to 310.7 ps after its clock pin at SS, 268.1 ps on average (make slice-port-clocks), so they span 70 ps and sit within 9.5 ps of the mean of all the slice's registers. The slice's tree therefore needs no change for the boundary, and the top drives each slice's clock pin 268.1 ps before the mean arrival of its own registers. The top registers facing a slice may then lie 55.6 ps either side of that mean, less the slice's own 35 ps where the two sets meet, so they must lie within about 20 ps of the mean to leave room for extraction. That is the figure for the top's leaves: every leaf whose registers arrive more than 20 ps from the mean on average is aimed at it again.

Hold sets the same order of figure for registers next to each other. A shift path from one scan flop to the next has about 35 ps of clock-to-output and wire at FF, against the SI hold time and the 10 ps of uncertainty, so neighbours on a chain take no hold buffer while their clocks lie within about 20 ps. Chains are stitched by location, so neighbours share a leaf or its neighbour. Over all of the top's core_clk registers the spread must stay within twice the port window, 111 ps at SS, so that any set of port registers can meet it.

The top's tree is built by the tree builder on its registers, with the SRAMs and the slices taken off it, and then mended in three steps. A clock buffer of 32 loads or more gets a copy for every further 16 loads, fed from its own input, so that no buffer drives more than 16. A leaf net whose register or clock-gate slew exceeds 75 ps at SS is split among buffers at the centres of its groups. The SRAM and slice clock pins, and every leaf whose registers arrive more than 20 ps from the mean, are then driven by a chain of clock buffers, one every 60 um, from the tree net whose arrival plus 30 ps a stage lies nearest the target. A chain that arrives early gets stages and a smaller last stage, and one that arrives late is laid again from another net. One tree net feeds at most six chains.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times peak power. Static drop is computed at the typical supply of 0.7 V with the power of the peak workload. It is proportional to current, so this equals 3% / 1.25 = 2.4% at the peak workload's own power, which is the power that sign-off computes. The drops of the two levels add, so the 2.4% is split as 0.6% inside a slice, from its M6 power pins to its cells, and 1.8% at the top, from the bumps to the slice pins and to the top's own cells. The peak workload is the bench's workload run, and the slice takes its activity from u_slice3, the slice beside the keep-out.

The models carry no power, so macro power for IR is the requirements' estimate: 5 mW per 256x128 macro (20 mW a slice, 80 mW in all) and 4 mW per 128x64 or 64x256 macro (8 mW at the top). Every IR figure that rests on them is an estimate. The drops themselves are measured at sign-off.

At the top each slice instance is loaded with the current of its own sign-off run at the same workload, which is sign-off's default for a hardened block. The top's IR run at sign-off must fail if a slice instance draws no current, because the top grid without the slices' current passes 1.8% almost whatever it is.

Cells and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 35% of the cells of each level are SLVT. LVT and RVT are not restricted. The plan counted 25,000 cells a slice and 12,000 of the top's own, about 112,000 placed instances with the 18 macros. Synthesis gives 36,961 cells a slice and 26,428 of the top's own, about 174,300 cells in all before scan insertion, buffering and repair (see Slice size and Top size).

Channels
~~~~~~~~

The slices stand 10 um apart, the most that the requirements allow. Top signals run in the north strip, the west column and the south band, so no signal bus has to pass between the slices.

The nets that must cross the slice row, about 27 of them in 11 classes (a script lists them from the placed top), have no repeater site in a channel, because the channels hold no rows. The global routing stage therefore closes the channels to the global router on M3 and M5 by region adjustment, so every crossing is routed over the slices on M7, and its driver is sized for the distance by repair. The detailed router follows those guides, and no routing obstruction is placed in the channels.

Scan chains
~~~~~~~~~~~

The ports carry 34 chains. Chains 0 to 23 are the slices' (six each, slice s owns chains 6s to 6s+5), 24 to 32 the top's core_clk flops and 33 the top's fab_clk flops. The plan holds a chain to about 1,200 flops. A slice's 5,403 flops give about 900 a chain. The top scans 9,636 core_clk flops and 122 fab_clk flops (r12). On eight core_clk chains that was 1,205 flops a chain, 5 over the plan's figure, so a ninth chain and a 34th scan port were added, which give about 1,071 a chain. At 100 MHz a chain of 1,071 flops shifts in 10.7 us.

Floorplan
---------

Top
~~~

The four slices form one row, u_slice0 to u_slice3 from west to east, 10 um apart. A north strip about 15 um tall holds the host ingress pins and the distributor. A west column about 45 um wide holds the AHB-Lite pins, the register block and its crossing, the TAP, the MBIST sequencer, the reset synchronizers and the control queue SRAM, and carries control flits from the north strip to the framer. A south band about 50 um tall holds the registers of the slices' inputs and outputs, the global pick, the credit decoder, the round timer, the framer, the descriptor SRAM, the payload chain and the egress buffer, with the egr\_ and crd\_ pins on the south edge.

The link PLL keep-out, 40 x 40 um, sits in the south-east corner of the top, inside the south band under u_slice3. It is a placement blockage and a routing blockage on M1 to M7, and no pin lies along it. In the corner it keeps every top net west of it. Centred under u_slice2 it would leave only the 10 um of band above it for every top net crossing it, about 386 horizontal tracks of payload chain and far-slice controls against about 342, before u_slice2's own pins turn into the gap. The egress pins and the end of the payload chain sit just west of the keep-out, with core_clk beside them. With the frozen outline the keep-out spans x 483.37 to 523.37 um, and u_slice3 spans x 410.4 to 522.3 um, so 73 um of u_slice3's south edge lie west of the keep-out and its pins, kept within the west 60 um, clear it. The host ingress pins sit together in the middle of the north edge at a 0.48 um pitch, over the skid buffer. The north strip is the only path along the slice row below M7 and carries the beat bus out to the five beat registers, and with the host pins spread along the whole edge a clock net in it was detoured from 2.8 to 56.4 fF at global route (r12).

.. list-table:: Top pins by side
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - host\_
   * - south, just west of the keep-out
     - egr\_, crd\_, core_clk
   * - west
     - ahb\_, tap\_, scan\_, fab_clk, core_rst_n, fab_rst_n
   * - east
     - none

Slice
~~~~~

The four payload SRAMs stand along the north edge of the slice as two pairs. In each pair the west macro is placed MY and the east macro R0, so the two macros' pin edges face a shared channel that holds the pair's multiplexers. The engines fill the middle, and the max tree, the merge and the boundary registers lie along the south edge. The ing\_ pins are on the north edge, near the distributor, and all other signal pins on the south edge within its west 60 um, so that u_slice3's pins clear the keep-out. A script writes the pin order, and it holds for every instance.

Power grid
----------

Core VDD and VSS enter from bumps over the whole top and come down through M9 and M8, which carry power only, to M7 straps that cross the whole core. The M7 straps land on the slices' M6 power pins, on the top's own M6 straps and on the grids over the two top SRAMs. Inside each level the M6 straps feed M5 straps, and the M5 straps feed the M1 and M2 rails of the standard-cell rows. Each level's power grid stage builds the grid given below.

In the tables an offset is measured from the core edge, which lies 1.08 um inside the die on both levels, to the centre line of the first strap, whose rail the table gives. The other rail of the pair follows at the width plus the spacing, and the pair repeats at the pitch. The grids over the two top SRAMs are measured from the SRAM's lower-left corner instead.

Slice grid
~~~~~~~~~~

.. list-table:: Slice grid
   :header-rows: 1

   * - Layer
     - Direction
     - Rail at the offset
     - Width
     - Spacing
     - Pitch
     - Offset
     - Region
   * - M1, M2
     - horizontal
     - VDD and VSS by row
     - 0.018 um
     -
     - 0.54 um
     - 0, on the row edges
     - every standard-cell row, so none over the payload SRAMs
   * - M5
     - vertical
     - VSS
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - 3.36 um
     - the whole core, over the payload SRAMs too
   * - M6
     - horizontal
     - VSS
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - 0.513 um
     - the whole core, over the payload SRAMs too. These straps are the slice's power pins, 36 of each rail.

The slice's pairs start with VSS, the grid generator's default, so the first VDD strap lies 4.632 um from the die edge on M5 and 1.977 um on M6 (r26). The M5 offset of 3.36 um keeps every pair at least 1.7 um clear of the payload SRAM edges, where an offset of 1.2 um would have put a pair across the east edge of bank 2 (r11).

.. list-table:: Slice via rules
   :header-rows: 1

   * - Layers
     - Where
     - Cut pitch
   * - M1 to M2
     - along every rail
     - rule default
   * - M2 to M5, stacked through M3 and M4
     - where a rail crosses an M5 strap of its own net
     - rule default
   * - M5 to M6
     - where M5 and M6 straps of one net cross
     - rule default
   * - M4 to M5
     - where an M5 strap crosses a payload SRAM's M4 supply bar of its own net
     - rule default

The payload SRAMs carry their VDD and VSS pins as horizontal M4 bars across the whole macro. Their grid, with a 1.5 um halo, adds no straps, only the vias from every M5 strap that crosses a bar.

Top grid
~~~~~~~~

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Direction
     - Rail at the offset
     - Width
     - Spacing
     - Pitch
     - Offset
     - Region
   * - M1, M2
     - horizontal
     - VDD and VSS by row
     - 0.018 um
     -
     - 0.54 um
     - 0, on the row edges
     - every row of the top's own logic in the north strip, the west column and the south band. The channels, the slices, the SRAMs and the keep-out hold no rows.
   * - M5
     - vertical
     - VDD
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - 0.3 um
     - the core outside the slices, the two SRAMs with a 2 um halo and the keep-out, the channels included
   * - M5, SRAM grid
     - vertical
     - VSS
     - 0.216 um
     - 0.864 um
     - 2.16 um
     - 0.54 um from the SRAM corner
     - over each of the two top SRAMs
   * - M6
     - horizontal
     - VDD
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - 0.513 um
     - as M5
   * - M6, SRAM grid
     - horizontal
     - VSS
     - 0.288 um
     - 0.792 um
     - 2.16 um
     - 0.54 um from the SRAM corner
     - over each of the two top SRAMs
   * - M7
     - vertical
     - VDD
     - 0.544 um
     - 4.856 um
     - 10.8 um
     - 2.4 um
     - the whole core, over the slices and the SRAMs, but not over the keep-out
   * - M8
     - horizontal
     - VDD
     - 2.0 um
     - 3.0 um
     - 10.0 um
     - 7.235 um, 2.5 um south of the first bump row, modulo 10 um
     - the whole core, over the keep-out too, except 1 um around the PLL bump's pad
   * - M8
     - horizontal
     - VDD
     - 0.5 um
     - 4.5 um
     - 10.0 um
     - 4.735 um, the 2.0 um offset plus 7.5 um, modulo 10 um
     - as the 2.0 um M8 straps
   * - M9
     - vertical
     - VDD
     - 2.0 um
     - 3.0 um
     - 10.0 um
     - 8.104 um, 2.5 um west of the first bump column, modulo 10 um
     - the whole core, over the keep-out too, except 1 um around the PLL bump's pad
   * - M9
     - vertical
     - VDD
     - 0.5 um
     - 4.5 um
     - 10.0 um
     - 5.604 um, the 2.0 um offset plus 7.5 um, modulo 10 um
     - as the 2.0 um M9 straps

The stage computes the M8 and M9 offsets from the bump array, so on every outline the 2.0 um VDD strap lies 2.5 um south (M8) or west (M9) of each bump centre and the 2.0 um VSS strap 2.5 um north or east of it. The 0.5 um straps lie midway in the 3.0 um gaps, VSS under each bump centre and VDD 5 um either side of it. The offsets above are those of the frozen outline, with the bump array from x = 11.684 um and y = 30.815 um. The top's core grid starts each pair with VDD, and the SRAM grids start with VSS, the grid generator's default.

.. list-table:: Top via rules
   :header-rows: 1

   * - Layers
     - Where
     - Cut pitch
   * - M1 to M2
     - along every rail
     - rule default
   * - M2 to M5, stacked through M3 and M4
     - where a rail crosses an M5 strap of its own net
     - rule default
   * - M5 to M6
     - where M5 and M6 straps of one net cross, in the core grid and in each SRAM grid
     - rule default
   * - M6 to M7
     - where M6 and M7 straps of one net cross: the top's own M6, the slices' M6 power pins and each SRAM grid's M6
     - 0.078 um
   * - M7 to M8
     - where M7 and M8 straps of one net cross
     - rule default
   * - M8 to M9
     - where M8 and M9 straps of one net cross
     - 0.114 um
   * - M4 to M5
     - where an SRAM grid's M5 strap crosses a top SRAM's M4 supply pin of its own net
     - rule default

The V6 and V8 arrays are spread to 0.078 and 0.114 um, wider than the LEF's cut spacing, because the DRC deck wants it. The slices block M1 to M6, so the top's M1 to M6 stop at them and M7 lands directly on their M6 pins. The PLL keep-out is a routing blockage on M1 to M7, so nothing of the grid below M8 lies over it. M8 and M9 stay 1 um clear of the PLL bump's pad, so the pad lands on no core shape. The M8 straps that the pad cuts stop west of it, because east of the pad they would join nothing.

The M8 and M9 straps are 2.0 um wide, the most that the DRC deck allows on those layers. With 1.6 um straps the top's VDD drop was 2.04% at the descriptor SRAM against its 1.8% share (r23). The 0.5 um straps keep the 1.0 um spacing that wide M8 and M9 wires need, and on copies of r23's database the two changes together read 1.47% for VDD and 1.31% for VSS (r24). The grid generator drops a second strap of 0.55 um or wider in the same gap without a message.

The two top SRAMs draw their power through M4 supply pins. On r16 the V5 crossings of the core's 0.12 um M5 straps beside the descriptor SRAM carried up to 0.85 mA each, about 10 mV of drop (r18), so each top SRAM has the M5 and M6 straps of its own given above, joined to its M4 pins, to each other and to the core's M7.

Bumps
~~~~~

Core VDD and VSS come from bumps with 16 um pads on a 50 um grid over the whole top, alternating VDD and VSS in a checkerboard. The array is centred on the die, so on the frozen outline (523.37 x 261.63 um) it has 11 columns from x = 11.684 um and 5 rows from y = 30.815 um, and every pad lies inside the die. A bump whose pad touches the PLL keep-out feeds the PLL and is not a core source. The pad of the bump at (511.684, 30.815) um lies wholly over the keep-out (x 483.37 to 523.37 um, y 0 to 40 um), so that bump feeds the PLL, and no other pad touches the keep-out. Its connection down to the PLL belongs to the chip's PLL hookup, which can take the PLL's ground from the core VSS straps that cross the keep-out outside the pad. The core therefore has 27 VDD and 27 VSS bumps and loses the VDD bump of the south-east corner, beside the end of the egress chain. In the table below PLL marks the bump that feeds the PLL, and every VDD or VSS bump feeds the core.

.. list-table:: Bump array, x of each column and y of each row of pad centres in um
   :header-rows: 1
   :stub-columns: 1

   * - y
     - 11.684
     - 61.684
     - 111.684
     - 161.684
     - 211.684
     - 261.684
     - 311.684
     - 361.684
     - 411.684
     - 461.684
     - 511.684
   * - 230.815
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 180.815
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 130.815
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 80.815
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 30.815
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - PLL

The power grid stage writes this table from the built grid with flow/top/bumps.py (bumps.txt among the top's reports, r26), together with the sign-off bump sources (signoff/txs_top.bumps.toml). Each core bump feeds only the M9 straps of its own rail under its pad, with a source every 4 um along each of them, four a strap. A VDD pad covers four VDD straps: the 2.0 um strap 2.5 um west of its centre, the 2.0 um strap 7.5 um east, of which 1.5 um lies under the pad, and the 0.5 um straps 5 um either side. A VSS pad covers three VSS straps: the 2.0 um strap 2.5 um east of its centre, the 2.0 um strap 7.5 um west, of which 1.5 um lies under the pad, and the 0.5 um strap under its centre. The two VSS pads of the west column cover only two, because the first VSS strap lies at x = 14.184 um. This gives 432 VDD and 316 VSS sources, which sign-off places on the M9 straps (r26, r28). The script stops when a core pad has no strap of its rail, and the grid stage stops when no pad lies over the keep-out. The floorplan check also fails when no pad lies over the keep-out or when a core bump touches it.

IR maps
~~~~~~~

The grid is checked against the IR budgets in IR drop. Sign-off measures the drop of each level at the peak workload's power, and make phys-ir scales it to 1.25 times peak power, draws the maps and checks every slice instance through the top grid. For each instance and rail it adds the worst drop of the top grid at the instance's M6 pins and the worst drop inside the slice, the latter scaled to the power that the top run charges to the instance. The two need not lie at one place, so the sum is an upper bound. The top map draws each slice cell at its own drop plus the worst drop at its instance's pins. Every figure below rests on the estimated SRAM power and is an estimate. The maps go with the hand-off views.

.. list-table:: IR maps at 1.25 times peak power
   :header-rows: 1

   * - Map
     - Rail
     - Worst drop
     - Place
     - Run
   * - slice alone, runs/img/txs_slice_r27_ir_vdd.png
     - VDD
     - 0.227% (1.6 mV), estimate
     - u_memory.g_bank[0].u_sram.u_macro, at (9.44, 152.544) um
     - drop at sign-off r11 and r26, map r27
   * - slice alone, runs/img/txs_slice_r27_ir_vss.png
     - VSS
     - 0.234% (1.6 mV), estimate
     - u_memory.g_bank[3].u_sram.u_macro, at (102.4, 152.544) um
     - drop at sign-off r11 and r26, map r27
   * - top with its slices, runs/img/txs_top_r27_ir_vdd.png
     - VDD
     - 1.899% (13.3 mV), estimate
     - u_slice2
     - r27, and r28 reads the same
   * - top with its slices, runs/img/txs_top_r27_ir_vss.png
     - VSS
     - 1.704% (11.9 mV), estimate
     - u_slice0
     - r27, and r28 reads the same

.. list-table:: Each slice instance through the top grid at 1.25 times peak power, against 3%
   :header-rows: 1

   * - Instance
     - VDD
     - VSS
     - Run
   * - u_slice0
     - 1.073%, estimate
     - 1.704%, estimate
     - r27, r28
   * - u_slice1
     - 1.583%, estimate
     - 1.559%, estimate
     - r27, r28
   * - u_slice2
     - 1.899%, estimate
     - 1.345%, estimate
     - r27, r28
   * - u_slice3, beside the keep-out
     - 1.219%, estimate
     - 1.638%, estimate
     - r27, r28

In every instance the slice's own share is 1.27 mV on VDD and 1.31 mV on VSS at the workload's power, and the rest is the top grid from the bumps to the instance's pins, 4.74 to 9.37 mV on VDD and 6.22 to 8.23 mV on VSS (r28). At sign-off, at the workload's power, the top's own cells read VDD 1.445% (10.1 mV) at u_descriptor_memory.u_sram.u_macro, at (361.736, 36.72) um, and VSS 1.273% (8.91 mV) at clkbranch1_clkbuf_6_26__f_core_clk_regs_A_1, at (285.174, 46.98) um, against the top's 1.8% (r27, r28). At 1.25 times peak these are 1.806% and 1.591% (r28). The slice alone reads VDD 0.181% and VSS 0.187% at the workload's power against its 0.6% (r11, r26). All of these figures are estimates.

Test
----

Scan covers every flop but the synchronizer stages and the TAP, on the chains above, and is shifted at 100 MHz. A scan shift simulation through every chain runs on the final netlists.

Memory BIST runs March C- with solid and checkerboard backgrounds on all 18 macros in parallel at core_clk speed. It is driven through the TAP, and MBIST_STATUS returns DONE and one FAIL bit per macro. It passes in simulation on the final netlists.

The TAP gives IDCODE, BYPASS and the two MBIST registers. Its port budgets are in the table above.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model is a SystemVerilog package of classes written from the interface specification. It keeps each stream's flit queue, link credits, remainder, pacing and slot credits, the control queue, the register values and the frame numbering. It predicts what egress may and must carry and checks every frame against it: header fields, payload data and order for each stream, link credits never below zero, the remainder of each QOS stream in a round, the pacing distance and the descriptor.

The model also holds the drops after every disable to their pace. The j-th drop of a stream comes at least 64 (j - 1) cycles after the edge that applies the disable, so the slot report that stands for it must come no earlier than the end of the STREAM_CTRL write plus 64 (j - 1) cycles, less 5 cycles. With the 2 ns fab_clk the bench sees the write end at most 9 core_clk cycles after that edge, which is two core_clk edges for the acknowledge to leave the register block and at most four fab_clk edges for its synchronizer, the slave's state machine and the bus. The first drop comes one edge after the write at the earliest, and the free-report arbiter and the distributor add three registers, so a report is sampled at least 4 cycles after the write edge. Reports are only ever delayed. A report may also have another cause, which shifts the drop that each later report stands for by one. The model counts these: reports still outstanding at the write, flits served by a pick in flight, and flits taken near or after the write, which may be refused. It judges the reports at the stream's drop deadline, so a report delayed beyond it is not judged.

Bench runs
~~~~~~~~~~

The self-checking bench txs_tb instantiates txs_top as dut and runs once per plusargs entry (+test=NAME). Each run ends with BENCH PASS or BENCH FAIL. The slice is checked where it stands, as dut.u_slice3, so every slice sees real traffic.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - workload
     - all 96 valid streams eligible, full-rate ingress and egr_ready high, prints FIGURE cycles_per_flit (at most 6.0), and is the power workload of both levels
   * - single_stream
     - one backlogged stream alone fills every frame slot (6.00 cycles per flit), which checks the slot loop. One stream per slice with one slot credit in use is served every fourth slot. A stream that holds four flits and gets one link credit stores the refill of the slot being read
   * - slice_spread
     - one backlogged stream per slice fills every frame and the slices take turns in order, then four QOS streams of PACE 4, one per slice, fill every frame and are each served every fourth frame
   * - paced_idle
     - paced QOS streams on an idle port, PACE 4 alone gives 512 frames a round and PACE 2 one every second slot, RESV bounds the flits a round. QOS streams with RESV 0 are never served across two round starts, and each local number of u_slice3 alone with PACE 2 is served in every second slot
   * - alternate_ends
     - winners alternate between u_slice0 and u_slice3, every egress beat checked against the model, frames back to back
   * - disable_overfill
     - a fifth flit without a credit is discarded and counted, a stream holding four flits is disabled under traffic and returns each slot credit once, a stream is disabled while its flit is in a pick, flits held at a disable are dropped without a count, a flit to a disabled stream is counted and returns its credit, link credits survive disable and enable. Flits for the disabled streams of each slice return their slot credits in round-robin order. Streams that hold four flits and no link credits are enabled again 0, 15, 30 and 60 cycles after their disable, and each still drops its four flits with four slot credits and sends only the flits written after the enable. Every valid stream then holds four flits as a QOS stream with no remainder, is disabled and enabled again at once as a best-effort stream with link credits, and must drop the four flits at their pace and send none of them
   * - one_slice
     - all traffic in the 24 streams of u_slice0 with WEIGHT 0, served in the order 0, 1, ..., 23, 0, at most 6.0 cycles per flit. In every slice, each group of four streams turns eligible in one pick and leaves in the rotating order from the last served stream. In every group, a stream of the group wins a pick, and in the next pick the stream after it in the group must win over one before it that turned eligible a pick later. Late streams are checked in all four slices
   * - core_reset
     - core_rst_n pulsed under host traffic and credit returns, ports fall in the cycle the reset arrives, a beat and a credit return at E6 are taken and a credit return at E5 is not, fab registers keep their values, a core-register access during reset gets ERROR. A core-register read and a descriptor write with the address phase in each of the first eight fab_clk cycles after core_rst_n falls, one for each reset, end with the two-cycle ERROR, and the descriptor keeps its contents
   * - fab_reset
     - fab_rst_n pulsed during a core-register read and write, the access at F3 completes correctly, traffic goes on
   * - bist_tap
     - IDCODE, BIST entered under the peak workload, tap_trst_n in mid-March, traffic after the abort, a full BIST run with no FAIL bit, traffic after exit. A core-register access with the address phase in each of the first eight fab_clk cycles after the BIST hold closes host_ready, one for each entry, ends with the two-cycle ERROR
   * - registers_ctrl
     - the register map, registers of invalid streams reading 0, ERROR responses, control flits in order and ahead of streams, the control queue filled while egr_ready is low with no flit lost, credit saturation and zero credits. Writes to u_slice0's stream registers leave u_slice3's unchanged, and a read leaves a register as it was

The bench's AHB-Lite master checks that every ERROR response takes two cycles, HRESP high with HREADYOUT low and then both high, and that HRESP is low in the wait states before it.

The AHB-Lite slave also has a unit test of its own in tb/unit/, which make unit runs in Icarus and CI runs as a step. A FRAMES read waits on a core side that never acknowledges, and core_live falls between two fab_clk edges. The test then holds hresp_q, and in a second case state_q, over the first edge after the fall, as capture-window skew would hold one of them if the fall reached them without a synchronizer. The read must still end with the two-cycle ERROR.

A second unit test connects the slave and the register core through route delays, with stand-ins for the slices' cfg\_ port and the descriptor memory. Besides the fabric reset cases, it acknowledges a FRAMES or STREAM_CTRL read and lowers the core's functional reset 0 to 4 core_clk cycles later, with the core_clk edges moved against fab_clk in 0.111 ns steps over a core_clk period. Each of the 100 reads must end with the two-cycle ERROR or with OKAY and its own data.

A third unit test takes the MBIST sequencer and the TAP together, stands in for the March controllers and drives the TAP through its pins. A finished run must read DONE 1 with exactly its FAIL bits. A core reset, an abort or a new start then comes at eight phases against tap_tck, and MBIST_STATUS is captured at each of the first four tap_tck edges after it, so that some captures fall while the TAP's synchronized DONE still shows the finished run. Every capture must read DONE 0 with no FAIL bit, or DONE 1 with exactly the finished run's FAIL bits.

The runs must finish together in under 40 s in Verilator. They are kept short because mutant and gate runs repeat them. A four-state simulation in Icarus, in which no control output is unknown after reset, runs on the netlists at sign-off.

Protocol models
~~~~~~~~~~~~~~~

The credit exchange and the pick pipeline are checked with two Murphi models, model/murphi/credit.m and model/murphi/pick.m. make model builds each with rumur (Debian package rumur, version 2025.02.02), compiles the generated C with -O2 -mcx16 and runs it on three threads in build/model/, outside CI. A run fails on any error and on a time-out after five minutes. The pick model runs in two configurations, the second of which (pick_rotation) is derived from the first by replacing constants. The target also builds variants in which one rule is switched off, and each must fail with its named error, so the checks are known to catch the faults they are written for. The traces of the variants are left in build/model/.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - credit
     - one stream, partner buffer of 3 slots
     - 374
     - 2,032
     - under 1 s
     - no error
   * - pick
     - 3 streams in 2 slices, 6 mixes of stream classes
     - 2,217,797
     - 15,761,937
     - 186 s
     - no error
   * - pick_rotation
     - 4 best-effort streams in 1 slice, WEIGHT 0
     - 913,151
     - 7,813,477
     - 102 s
     - no error

The times are from a shared machine under load and vary from run to run.

The credit model holds one stream engine and its link partner. The partner has a receive buffer of three slots and returns credits in messages of one to three, in order and with any delay. The engine's counter is reduced to 0 to 3. A pick captures the stream when it is enabled, holds a flit and has a credit, and later serves it or passes it over. Software can disable and enable the stream, and core reset can be asserted and released, at any time. A frame that finds the partner's buffer full, a return that would raise the counter above the buffer size, and a return that reaches the block in reset are errors. The model checks that the partner's buffer never overflows, that credits are conserved (counter, frames in flight, occupied slots, credits in flight and credits owed by the partner always add up to the buffer size), that no stream is served without a credit, and that a backlogged enabled stream can always be served again once disable and reset stop. It confirms the credit rules above, including a pick in flight at a disable, which takes its credit for the frame it sends. The link partner's rules at core reset come from this model. It leaves out frame contents and order, the other streams, control flits, the pick pipeline (a pick is one step that captures and one that serves or passes over) and counts above the buffer size.

The pick model steps once per core_clk edge and follows the pick pipeline above, with two picks always in flight. It holds three streams, two in the first slice and one in the second, each with stored flits (0 to 2), link credits (0 to 1), remainder (RESV = 1), pacing counter (P of 1 to 3), priority (0 to 1, weight 1), two payload slots with their write order and the host's slot credits. It also holds the slice and top pointers, the captured keys, the order chosen at stage 2, the cand\_ registers that mark the pending stream, and one payload reader and one held refill per slice. At any edge a credit return, a host flit against a slot credit, or both can arrive. A round tick can come with any frame tick, and a complete control flit can win any global pick. The stream classes are set at reset from six mixes of paced, unpaced and best-effort streams.

The served stream is updated at T+11. At the same edge the host receives the slot credit and the read of the slot starts, and the slot stays occupied until the read ends at T+16. A host flit for a slot that is still being read is held in its slice, which takes no other flit until the read ends. The held flit is then stored at once.

The tree is modelled by its result. Each key is captured at T+2 with the stream's rank from the last served stream and a flag that marks the streams between the last served stream and the stream in flight. At T+10 the grant of the pick in flight chooses the order, and the tree winner is the largest captured key in that order. Because both orders are total, this gives the same winner as one winner in each order for every group of four followed by the choice at stage 2. The merge then compares the tree winner with the pending stream as given in Max tree and merge.

The pick model checks these properties:

* A served stream is eligible on its true state, and is never served with no flit, no credit, or for a QOS stream no remainder.
* The pacing judgement of every stream in every pick, the merge included, follows the rule in picks exactly.
* When a stream is eligible on its true state at a pick's capture, that pick serves a stream or a control flit.
* The grant goes to the stream that its slice offered, and no merge runs before the previous pick has updated its winner.
* The slice offers the stream that the selection rule gives when it is applied at once to every stream of the slice: the highest key, and among equal keys the stream nearest after the last served one. The pending stream is judged on its state at the merge and the others on their captured keys.
* No slot is written while its old flit is still unread, and a read finds its slot unchanged on every beat, so a read never returns a refill's data. A slot is read only when full, never twice, and is marked as being read only while its read is in progress. The flit count equals the full slots.
* Slot credits are conserved. The host's slot credits, the held refill and the stored flits of a stream always add up to its slots, so the host never holds more slot credits than the stream has slots.
* Every stream can always be served again.

The rotation configuration holds one slice of four best-effort streams with WEIGHT 0 and no second slice, so every priority stays 0 and the rotating order alone decides. Control flits still take picks from the slice, so its offer can lose at the top. Besides the properties above it checks that a stream that is eligible in every pick is never passed over twice by the same stream before it is served.

The pick model leaves out stream disable and configuration writes (the credit model covers disable), control queue contents and egress back-pressure. Ingress beats, their bank-pair conflicts, ingress credits and the lookup of the stream state one cycle ahead of the decision are left out too: a flit arrives whole, and the hold is decided on the exact state of the slot. The host receives the slot credit at T+11, three edges before host_free_valid, which only admits more orders of events. Every read starts at T+11, although u_slice1 to u_slice3 start theirs one to three cycles later. The model also leaves out more than four streams, more than two slots a stream, priorities and weights above 1, and full-length rounds. The rotating order is checked with equal priorities on at most four streams of one slice, and with mixed priorities only on the two streams of the first slice in the first configuration. The order among slices at the global pick is used but not checked, and starvation under a fixed priority pattern is not checked. Credits and remainder stop at 1 because a run with two of each did not end within five minutes. A back-to-back service of one stream is still reached, with a credit return at the edge of the first service.

The models take the timing of the pacing counter, the round reload and the priority growth as given in Stream engine, and the top pointer moves at T+8. They start every QOS stream with its remainder at RESV, which the block does only after the first round tick.

.. list-table:: Counterexamples
   :header-rows: 1

   * - Variant
     - Error
     - Failing case
     - Bench case
   * - pick_post_service
     - a pick with an eligible stream serves nobody
     - Under the post-service rule a stream with two flits and one credit loses pick n to a control flit. Pick n+1 judges it as served, with no credit left, and offers nobody, so frame n+1 is empty.
     - lost_pick_to_control: a control flit wins pick n against a stream with one credit, and frame n+1 must carry the stream. In the bench as part of registers_ctrl, with the control queue full so that the stream loses several picks.
   * - pick_post_service_slices
     - a pick with an eligible stream serves nobody
     - Under the post-service rule two QOS streams of P = 2 in two slices, each with flits and one credit, are both pending at pick n+1. The one that lost pick n is judged as served, and frame n+1 is empty (trace below).
     - lost_pick_paced_slices: one QOS stream of P = 2 in each of u_slice0 to u_slice3, backlogged with credits, and no frame slot may be empty while a stream is eligible. In the bench as part of slice_spread, which also runs the same fault with PACE 4.
   * - pick_refill_early
     - slot written while its old flit is still unread
     - Without the hold, a flit that the host sends at once against the slot credit of a served flit is written into that flit's slot while it is read.
     - single_stream sends every refill as soon as its slot credit arrives, and the bench compares every payload with the flit that the host wrote.
   * - pick_one_order
     - slice offer breaks the priority and rotating order
     - Derived from pick_rotation with the earlier tree, which ranks every pick from the last served stream at its capture. After reset the order counts from stream 3. Pick n captures stream 2 alone as eligible and serves it. Streams 0, 1 and 3 are eligible at pick n+1's capture. Ranked from stream 3 at the capture, the tree offers stream 0, whereas the rule, counted from stream 2, gives stream 3.
     - rotation_late_streams: in one slice with WEIGHT 0, two streams become eligible just after the capture of a pick that serves a stream following them in the rotating order, and the next frame must carry the stream right after the served one. In the bench as part of one_slice, which compares every frame slot with the rotating order while streams become eligible late and offers are lost to another slice. Its case moved_order_groups repeats the failing case in every group of four streams of every slice, with the served stream and the streams on either side of it in one group, so that the group's winner in the order from the served stream decides the pick.
   * - credit_early_return
     - credit return arrives while the block is in reset and is lost
     - The partner returns credits before the block is live. A return sampled during core reset or at E5 is ignored.
     - credit_return_reset_edges: returns at E5 and at E6, and STREAM_STAT must count only the second. In the bench as part of core_reset.
   * - credit_link_kept
     - credit conservation
     - Frames, returns and the partner's owed credits are kept across a core reset while the counter is cleared, so credits are lost and the stream starves after enough resets.
     - core_reset_credit_restart: the partner restarts its credit exchange after E6, and each stream's credits must equal the partner's free slots less the frames in flight. In the bench as part of core_reset, which compares each stream's STREAM_STAT credits with the partner's free slots once traffic rests.

.. list-table:: pick_post_service_slices, two QOS streams of P = 2 in two slices
   :header-rows: 1

   * - Edge
     - Event
   * - T, T+1
     - Both streams receive a flit and a credit. The first stream's priority grows to 1.
   * - T+2
     - Pick n captures both streams as eligible.
   * - T+6
     - Both slices offer their stream.
   * - T+8
     - The global pick serves the first stream. Pick n+1 captures at the same edge, with both streams pending. Both post-service states are ineligible (no credit, pacing reloaded), although the second stream lost pick n and is still eligible.
   * - T+11
     - The first stream is updated.
   * - T+12
     - Pick n+1 has no slice winner.
   * - T+14
     - The global pick of pick n+1 serves nobody, and frame n+1 is empty.

Under the true-state merge the second stream is judged with its own state at pick n+1's merge and wins pick n+1.

