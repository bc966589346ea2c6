# Hwange-TXS

Hwange-TXS is the transmit QoS flit scheduler of one network port of a cluster interconnect adapter. It holds 96 connection streams in four slices of 24. Each stream has link credits for its virtual channel, a bandwidth reservation over rounds of 2,048 frame slots, pacing, and a priority that grows while it waits. Every six cycles of core_clk the block picks one eligible stream, or a queued host control flit, and sends a six-beat frame of 256-bit beats to the link layer, which is 153.6 Gb/s of payload at 900 MHz. It is hardened in ASAP7 as a slice partition, txs_slice, placed four times, and a top, txs_top, which holds the global pick, the framer, the control queue, the descriptor memory, the AHB-Lite registers, memory BIST and the TAP.

![txs_top final (r36): four slices in a row, the control queue SRAM in the west column, the descriptor SRAM in the south band, PLL keep-out in the south-east corner](runs/img/txs_top_r36_final.png)

Hwange-TXS is not signed off, because no `make signoff` has run in one piece from a clean checkout. Both levels were last built from the RTL at make's default thread count (r35), and the top's ECO stage was then run again from r35's routed top with the flow of commit 24ba9c1 (r36). Both levels pass sign-off on these databases: the slice with SIGNOFF PASS and 28 checks (r35, --record), the top with SIGNOFF PASS and 29 checks (r36, --record), with port skew 48.0 ps at SS against 55.55 ps. make sim passes on r36's final netlists. make phys passes flat timing and static IR in every slice instance, and fails one check of the project's own: the port-register clocks at the u_slice1 boundary lie within 56.0 ps of their mean against 55.6 ps, and those at u_slice2 within 58.9 ps, while u_slice0 and u_slice3 pass (make phys-floorplan). That miss stands in signoff/pending with its figure. The RTL has changed since its freeze at commit 14c155b for the 34th scan port and for five mends (commits 6d1adde, 9e77611, 395d9b6, 4c15bff and 99fe82d).

## Targets

Figures are from the commit and run that each row names; runs are described in runs/.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C | 1.111 ns | slice +15.8 ps at sign-off, every mode (r33); top +18.4 ps at sign-off in func and mbist, every corner met (r36) | r33, r36 |
| fab_clk | 2.0 ns | met at sign-off on the routed top | r16 |
| Hold at FF | no violation | slice +8.1 ps at sign-off (r33); top +4.0 ps at FF and +3.5 ps at SS at sign-off in every mode (r36) | r33, r36 |
| Sustained rate | 6.0 cycles per flit at most | 6.00 (bench run workload) | bench, CI |
| One stream alone, one per slice, one slice | 6.0 cycles per flit at most | 6.00 each | bench, CI |
| Slice utilization | 54% on the routed slice | 53.45% on the frozen 109.728 x 193.59 um core | r31 |
| Channels between slices | 10 um at most | 9.94 um | r12, r13 |
| SLVT share | 35% of cells at most | slice 8.7%, top 1.3% of logic cells (make phys) | r36 |
| Port budgets and skew at port registers | host 500 ps in, crd 555 ps in, egr 444 ps out, ahb 800 ps; skew 5% of the period | slice port skew 47.8 ps at SS against 55.55 ps (r33); top port skew 48.0, 40.8 and 36.8 ps at SS, TT and FF in func and mbist (r36); the top's sdc, constrained and exceptions checks pass at sign-off | r33, r36 |
| Slice cells | 25,000 planned | 37,387 after synthesis at 24 streams a slice (40,343 at 32 in r01) | r31 |
| Top cells of its own | 12,000 planned | 28,571 after synthesis; 48,209 routed with taps | r36 |
| Static IR drop at 1.25 x peak | 3% per rail (0.6% slice, 1.8% top) | top VDD 1.488%, VSS 1.384% against 1.8% (workload's power, r36); slice VDD 0.221% against 0.6% (r33); every slice instance through the top grid at most 1.951% at 1.25 times peak (u_slice2 VDD, make phys-ir, r36); estimates, since they rest on the SRAM power estimate | r33, r36 |
| Scan and memory BIST in simulation | pass on the final netlists | pass on r36's final netlists (make sim): 34 chains (24 of 910 to 913 flops in the slices, nine of 1,069 to 1,071 and one of 125 in the top), memory BIST on 18 macros with a planted fault found on each macro's own FAIL bit | r36 |
| No unknown control output after reset | four-state simulation | pass on the RTL and on r36's final top netlist (900 core_clk cycles from E6) | r36 |
| Bench mutants | 85% of 30, 70% of 20 in control logic | slice 30 of 30 and 19 of 20 (r35 sign-off); top 29 of 30 and 18 of 20 (r36 sign-off, commit b869025) | r35, r36, CI |
| Bench coverage | 90% of lines and branches | slice 99.6% of lines, 98.6% of branches; top 99.7% and 98.9% | r31, CI |
| Sign-off | SIGNOFF PASS at both levels from one `make signoff` on a clean checkout, with the project's own checks passing | not met: no `make signoff` in one piece; top SIGNOFF PASS, 29 checks (r36, --record); slice SIGNOFF PASS, 28 checks under the locked limits with the die-area goal (r35, --record); make phys-floorplan fails at u_slice1 (56.0 ps) and u_slice2 (58.9 ps) against 55.6 ps (r36) | r35, r36 |

Open items:

| Item | State |
| --- | --- |
| RTL weaknesses | the bench cases that place a core-register access in each of the first fab_clk cycles after a core reset or BIST entry cannot tell a slave that samples the core's reset without a synchronizer, because RTL simulation gives every register the same value at one edge, so only the slave's unit test (make unit) covers that; the ordering of the core's live flag ahead of its cleared acknowledge at the fabric side rests on the one core_clk cycle between them and on the crossing paths' one-period bound, with no tighter constraint on their skew; at fabric reset entry the core sees the reset before the cleared request toggle only while u_ahb_slave.live_q's path into the core's synchronizer stays 0.889 ns faster than the toggle's, which the SDC holds with a 0.8 ns bound (204 ps on r33); an address phase taken in IDLE at the edge at which live_q falls still loads the address fields, harmless within that bound since the toggle does not change until the next edge; live_q and field_live_q are scan flops, so in scan capture the request resets follow scan data; the bench's check on the pace of drops allows 5 cycles for the report path, a figure that holds for the bench's 2 ns fab_clk, and does not judge a report that comes after the drop deadline; after tap_trst_n in mid-March the bench does not check that the ports stay closed until E5 |
| Top layout | r35: both levels built from the RTL at make's default thread count and the top routed with 0 violations in 71 minutes at 12 threads. r36: the top's ECO stage run again from r35's route with commit 24ba9c1 (clock round 177 cells, 92 clock stages to SLVT and 7 earlier branch taps, 73 minutes; timing round 95 cells, 40 clock stages and 8 data cells in its port-clock step, 83 minutes; 0 markers after each), then the final stage; 48,209 cells with taps, 71.58% of the core with the slices (runs/r36_port_clock_swaps_branch_taps.rst) |
| Top sign-off | SIGNOFF PASS, 29 checks, recorded (r36, commit b869025): slack, clocks (port skew 48.0 ps at SS, clock slew 49.1 ps at TT), electrical (worst slew 306.3 ps at SS against 320 ps), crossings 13 of 13, ir, levels, drc, lvs, routing, grid, mutants and goals among them |
| Top timing | met at sign-off in every mode and corner (r36, setup +18.4 ps at SS, hold +3.5 ps at SS and +4.0 ps at FF). Flat timing of both final netlists (make phys-timing, r36) meets setup and hold in func, shift and mbist at SS and FF: setup +18.4 ps at SS in func, hold +3.5 ps at SS and +3.9 ps at FF, and +15.9 ps at FF across a slice boundary on u_register_core.cfg_rdata_q[46] |
| Slice-row crossings | the global routing stage closes M3 and M5 in the channels to the global router, so every crossing runs on M7, and detailed routing follows (r20, r23); r18 lists 27 crossing nets in 11 classes with scripts/phys/row_crossings.tcl; the distributor's control-queue counters and func_live_q's north loads still cross where moved logic would not, and func_live_q's is the r23 setup miss. r28 found 24 nets with pins in both bands; six broke the slew limit at their far ends, because the router's guides add 60 to 106 um of M2 to M6 to their 200 um of M7; r30 found that the global router lays no M7 over a slice's interior, so every crossing reaches a channel, and r26's routing did so over up to 99 um of M2 to M6. The global routing stage now places each crossing's ends at the mouths of its nearest channel (22 repeater pairs moved, 2 pairs inserted, span nets kept from repair): r30's routing read at most 250.3 ps on the crossings at SS before the ECO (r26 472.0 ps), and r32's sign-off finds no pin over the 320 ps limit (worst 318.6 ps at SS, _26772_/Y) |
| Top clocks | r36 at sign-off: port skew 48.0, 40.8 and 36.8 ps at SS, TT and FF against 55.55 ps, the distributor's ingress entries earliest; clock slew at TT within 60 ps on every register clock pin (49.1 ps at worst). The clock tree lays a late branch again aimed early by its own lateness, and a slice's branch counts as late from 8 ps, so the four slice clock pins arrived within 3 ps after the tree. The third branch round gives the top's registers that face the slices branches aimed at each slice's boundary time, and the long ones came out 40 to 70 ps later after routing than the tree's estimate, which the ECO then mends (Top ECO). Sign-off's clock slew check counts register clock pins and not clock-gate clock pins |
| Top IR | met at sign-off (r36): VDD 1.488% (10.4 mV), VSS 1.384% against the top's 1.8%. Each top SRAM's grid halo ends half a row short of the nearest rows, so the core's M5 straps reach the first rail beyond it, and the grid stage fails on an M2 rail that runs more than 10.8 um without a via to M5 |
| Top ECO | two rounds, each a session of its own: the clock round (threshold swaps, slice-boundary window buffers, SLVT clock stages for facing registers late against their boundary, an earlier tap on the core_clk tree for the branch of a facing register still late after them, SLVT leaf drivers for late port registers, clock-leaf buffers, slew repair with new buffers) as a stage with its own digest, and the timing round on its extraction (threshold swaps, delayed early port registers, a repeater halfway along any wire still over the slew limit, hold repair, last swaps, and last the port-clock step, which moves port registers towards the clock mean by R and SLVT swaps on their clock stages with hold swaps after). Each round routes the whole top from guides with every signal wire removed, as long as a first detailed route (73 and 83 minutes at 12 threads, r36). Weaknesses: a row-crossing net over the slew limit takes no repeater; one clock buffer ahead of an early port register's group moves it about 15 ps, and the port-clock step's swaps about 4.5 ps each, so a register more than about 20 ps outside the limit after the route cannot be brought in; the earlier branch tap is estimated from the arrival at the shared buffer's input and leaves out the load that the new taps add to the net ahead and the new wire (r36: 32.2 ps estimated, 17.9 ps after the route on u_register_core.cfg_wdata_q[15]); the clock round sizes its new repeaters on estimated wires (one BUFx2 drove 178 um at 417.9 ps in r32, which the timing round's repeater took); hold repair reads SS, TT and FF in one session, whose input budgets differ from sign-off's one corner at a time; fill after the ECO moved one scan path's hold at SS by 4.9 ps, which the final stage's hold swap takes. The third round for the slice-row crossings tried on r28 is not in the flow. The stage's earlier route, which released only the nets over the changed cells, runs at commit c56d3f2 |
| Top scan chains | nine core_clk chains of 1,069 to 1,071 flops and one fab_clk chain of 125 (r33); the floorplan check passes with its limit of 1,200 |
| PLL bump | the bump array is centred on the die and the pad at (511.684, 30.815) um lies over the keep-out and feeds the PLL, with M8 and M9 kept clear of it; the core has 27 VDD and 27 VSS bumps (r18); sign-off's grid check passes on r23 |
| Flat and cross-boundary checks | make phys on r36 (with the top's first sign-off folder of the same final database): flat timing as in Top timing; static IR per slice instance passes at 1.25 times peak, at most 1.951% (u_slice2, VDD); the port-register clocks at the slice boundaries lie within 47.5, 56.0, 58.9 and 53.1 ps of their mean at u_slice0 to u_slice3 against 55.6 ps, so u_slice1 and u_slice2 fail (on the pending list), with u_register_core.cfg_wdata_q[15] the farthest at both, since it faces all four slices and its branch's earlier tap gained 17.9 ps of the 32.2 ps estimated (Top ECO). On r35 the same check read 55.3, 80.4, 83.8 and 74.9 ps |
| Slice hold margin | +8.1 ps at FF at the slice's sign-off (r33): the slice's ECO stage gives the cells of every path under 8 ps of hold their RVT flavour, since flat timing takes a few picoseconds of hold off paths inside the slice; the slice's Liberty view was found optimistic at hold across its boundary (make handoff-liberty-check) |
| Slice utilization | 53.45% on the routed slice against the specification's 54% (r31; r26 53.0%). The outline was frozen from the first routed slice, and the final slice needed about 206 um2 less repair than that one, so the same core holds less cell area; the floorplan check accepts one point either side |
| Slice and top cell counts | over the plan's estimates for the reasons in runs/r01_trial_synthesis.rst, within the locked planned sizes |
| Mutant survivors | slice: the round-reload and service collision, which cannot occur because a service lands at T+11 of its pick and a reload at T+2. Top: the distributor's ingress-credit check, which never blocks a beat because eight credits outlast the six-cycle credit loop; the pick-hold flag never cleared, which only delays a disabled stream's drops by one turn, and a control-queue hold at a stream pick, which only moves the cycle in which a control flit becomes complete; the specification fixes neither cycle |
| Placed instances | about 185,000 with taps and repair buffers, against about 112,000 planned |

## Running

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command, which runs `make ci` and ends with a line `N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench,coverage` on both levels |
| `make unit` | the unit tests in Icarus, in build/unit/: the AHB-Lite slave alone, the slave with the register core across delayed crossing wires at fabric and core reset entry, and the MBIST sequencer with the TAP at a reset, abort or restart after a finished run |
| `make slice-place`, `make top-place` | the flow through placement, with a checkpoint after every stage in build/ |
| `make slice-final`, `make top-gds` | each level through the clock tree, routing, ECO and fill to its final database, DEF, netlist and GDS |
| `make slice-views` | the slice's abstract LEF, netlist, SDC, and a Liberty view and SPEF a corner, from the final slice (from placement in CI) |
| `make top-views` | the top's Liberty at SS, TT and FF, one session a corner, beside the LEF, netlist, SPEF and SDC that the final stage writes |
| `make handoff` | the hand-off views of both levels in build/handoff/: GDS, abstract LEF (the top's with the keep-out and the PLL pad open), Liberty at SS, TT and FF, netlists with and without physical-only cells, SPEF a corner and SDC a mode, from the final databases (see the integration notes) |
| `make slice-pin-table`, `make handoff-liberty-check` | the generated slice pin order table in doc/, and the slice's Liberty against flat timing at one boundary path each way |
| `make signoff THREADS=8` | both levels to GDS, `signoff run` on the slice and then the top, and the checks below |
| `make sim` | scan shift through all 34 top chains and the slice's six, memory BIST on the 18 macros through the TAP, and the four-state check of the control outputs, on the final netlists |
| `make phys` | flat timing of both levels in every mode at SS and FF, the routed slice's utilization, channels, SLVT share, clock balance at the port registers, and static IR per rail for every slice instance at 1.25 times peak with grid tables and IR maps |
| `make early` | `signoff run --early` on both levels |
| `make floorplan-check` | holds the placed design and the flow settings to the floorplan, bump and scan targets; `make floorplan-check-bumps` shows it failing on a bump array that leaves the PLL without a pad |
| `make slice-port-clocks` | the clock arrival at the slice's port registers per corner, which the top's tree aims at |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, KLayout with its Python module ($PYTHON_EXE) and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS counts as signed off. A stage is redone when the content of one of its inputs changes, so build/ can be a link to a folder that outlives the checkout.

## Contents

| Folder | Contents |
| --- | --- |
| doc/ | spec.rst (the specification with floorplan and clocking), interface.rst (ports, registers, timing at the ports), integration.rst (integration notes), slice_pins.rst (generated pin order), design_review.rst |
| rtl/ | SystemVerilog: the package, common wrappers, slice/ and top/ |
| tb/, model/ | self-checking testbench, reference model, macro models, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts by stage, and their make fragments |
| signoff/ | sign-off configurations, the locked limits and the generated bump sources |
| scripts/ | the floorplan and scan check that CI runs, the simulations on the netlists (sim/) and the physical and flat-timing checks (phys/) |
| tests/cases/ | bad inputs that show the project's own checks failing |
| runs/ | the run table, run records and pictures |
