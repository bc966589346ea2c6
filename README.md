# Hwange-TXS

Hwange-TXS is the transmit QoS flit scheduler of one network port of a cluster interconnect adapter. It holds 96 connection streams in four slices of 24. Each stream has link credits for its virtual channel, a bandwidth reservation over rounds of 2,048 frame slots, pacing, and a priority that grows while it waits. Every six cycles of core_clk the block picks one eligible stream, or a queued host control flit, and sends a six-beat frame of 256-bit beats to the link layer, which is 153.6 Gb/s of payload at 900 MHz. It is hardened in ASAP7 as a slice partition, txs_slice, placed four times, and a top, txs_top, which holds the global pick, the framer, the control queue, the descriptor memory, the AHB-Lite registers, memory BIST and the TAP.

![txs_top routed (r26): four slices in a row, the control queue SRAM in the west column, the descriptor SRAM in the south band, PLL keep-out in the south-east corner](runs/img/txs_top_r26_routed.png)

The design is not signed off. The slice partition passes its whole sign-off run on the frozen outline under the locked limits with the outline's die-area goal, SIGNOFF PASS with 29 checks (r11's database, run again at commit f6d8188). The top's latest whole sign-off run is r23's, SIGNOFF OPEN with 25 checks passed and four open on the pending list: slack (setup -1.4 ps at SS on 2 endpoints, hold -8.9 ps at FF on 5), clocks (port skew 58.1 ps against 55.55 ps, clock slew at TT 81.1 ps against 60 ps on 35 pins), electrical (25 pins over the 320 ps slew limit) and ir (VDD 2.04% against the top's 1.8% at the descriptor SRAM). r16, the run before, failed six checks by far more (setup -88.3 ps, hold -55.3 ps). r24, an ECO with new cells on r23's routing, met the clock items and setup and left one slew pin, but it is not adopted: its changed nets were routed through wires that the router had been told to keep and did not see, and sign-off's lvs found 441 shorts, so r23 remains the best routed top. The flow's ECO stage now holds unchanged nets as special wiring, which the router takes as fixed, and has not yet completed on a routed top. r25, the first build with the wider M8 and M9 straps and the reworked tree margins, reached detailed routing and was lost with the machine that ran it (figures at global routing only). r26 rebuilt both levels from an empty build folder with the same flow: the slice again gives SIGNOFF PASS (29 checks), and the top routed to 0 violations. Its routed database, put through the final stage without the ECO stage, meets hold at every corner and the top's IR share (VDD 1.27%, VSS 1.17%) at sign-off, and misses setup by 64.0 ps at SS on 6 endpoints, the slew limit on 111 pins, the TT clock slew limit on 15 clock pins and port skew on one register by 0.15 ps. The ECO stage, which addresses those, had not completed its routing on r26 when this state was recorded. Since r16 the bump array has been centred on the die so that one pad lies over the PLL keep-out and feeds the PLL, the two top SRAMs have a denser grid, a 34th scan port gives the top nine core_clk chains of at most 1,071 flops, the clock tree stage has been reworked, and the channels between slices are closed to the global router rather than obstructed, which let detailed routing converge. The RTL is frozen at commit 14c155b, with one change since, the 34th scan port, whose reason is the floorplan check's chain limit.

## Targets

Figures are from the commit and run that each row names; runs are described in runs/.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C | 1.111 ns | slice +13.1 ps, extracted, every mode; top -64.0 ps at sign-off on r26's routed database without the ECO stage (6 endpoints, the control queue copy's clock-gate enable and the control queue SRAM's write data); -1.4 ps at sign-off after r23's ECO (r23, 2 endpoints, TNS -2.0 ps, func_live_q to the distributor's first copy); r16 read -88.3 ps | r11, r23 |
| fab_clk | 2.0 ns | met at sign-off on the routed top | r16 |
| Hold at FF | no violation | slice +1.4 ps, extracted; top met at SS, TT and FF at sign-off on r26's routed database without the ECO stage; r23 read -8.9 ps at sign-off (r23, 5 endpoints, -16.1 ps in all, the control queue SRAM's write data and three inputs of u_slice0), +3.2 ps at TT, +4.2 ps at SS; r16 read -55.3 ps | r11, r23 |
| Sustained rate | 6.0 cycles per flit at most | 6.00 (bench run workload) | bench, CI |
| One stream alone, one per slice, one slice | 6.0 cycles per flit at most | 6.00 each | bench, CI |
| Slice utilization | 54% on the routed slice | 53.0% on the frozen 109.728 x 193.59 um core | r11 |
| Channels between slices | 10 um at most | 9.94 um | r12, r13 |
| SLVT share | 35% of cells at most | slice 10.2%, top 1.0% after the ECO | r11, r23 |
| Port budgets and skew at port registers | host 500 ps in, crd 555 ps in, egr 444 ps out, ahb 800 ps; skew 5% of the period | slice port skew 36.8 ps at SS against 55.55 ps; top port skew 58.1 ps at SS at sign-off (23 of 871 port registers over, the distributor's entry registers early); the top's sdc, constrained and exceptions checks pass at sign-off | r11, r23 |
| Slice cells | 25,000 planned | 36,961 at 24 streams a slice (40,343 at 32) | r01 |
| Top cells of its own | 12,000 planned | 28,515 after synthesis with 9,819 flops, of which about 1,050 are the per-slice beat registers; 46,172 routed with taps | r16, r23 |
| Static IR drop at 1.25 x peak | 3% per rail (0.6% slice, 1.8% top) | top grid on r26 (sign-off, workload's power): VDD 1.27% and VSS 1.17% against 1.8%; slice VDD 0.181%, VSS 0.187% at the workload's power against 0.6%; each slice instance through the top grid at most 2.333% (u_slice2 VDD) against 3%, u_slice3 beside the keep-out 1.515% VDD and 1.913% VSS; r23's top grid read 2.04% on VDD and 1.50% on VSS; the per-instance figures are r23's, since make phys has not been run on r26; estimates, since they rest on the SRAM power estimate | r11, r23, r26 |
| Scan and memory BIST in simulation | pass on the final netlists | pass on r23's final top netlist with the final slice: 34 chains (24 of 898 to 901 flops, nine of 1,068 to 1,071, one of 122) and BIST on 18 macros with a planted fault found in each | r23 |
| No unknown control output after reset | four-state simulation | pass on the RTL, and on r23's final top netlist with the final slice | r23 |
| Bench mutants | 85% of 30, 70% of 20 in control logic | slice 29 of 30 and 19 of 20; top 29 of 30 and 18 of 20 | CI |
| Bench coverage | 90% of lines and branches | slice 99.6% of lines, 98.5% of branches; top 99.6% and 98.9% | CI |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS, 29 checks passed under the locked limits with the die-area goal (commit f6d8188; 27 with --record at commit 471c6c1); top SIGNOFF OPEN, 25 checks passed and slack, clocks, electrical and ir open on the pending list (r23, --record); r26 without the ECO stage: 23 checks passed (drc among them), slack, clocks and electrical open, ir within its limit; levels and record failed only because the run was made in a scratch copy without the slice's run and against r23's recorded figures | r11, r23, r26 |

Open items:

| Item | State |
| --- | --- |
| Top sign-off | r23's whole run: SIGNOFF OPEN with 25 checks passed, structure and crossings among them; slack, clocks, electrical and ir are on the pending list |
| Top timing | r26 without the ECO stage: setup -64.0 ps at SS on 6 endpoints, u_distributor.count_q[0] to the control queue copy's clock-gate enable through two long wire repeaters into the west column with the gate clocked 274 ps before its launching register, and the BIST mode register into the control queue SRAM's write data; hold met at every corner. r23: setup -1.4 ps at SS on 2 endpoints from func_live_q, whose north loads cross the slice row; hold -8.9 ps at FF on 5 endpoints, the worst at the control queue SRAM, whose clock branch the tree leaves 70 ps late, so its write data needs slower paths than the estimate at global routing showed |
| Slice-row crossings | the global routing stage closes M3 and M5 in the channels to the global router, so every crossing runs on M7, and detailed routing follows (r20, r23); r18 lists 27 crossing nets in 11 classes with scripts/phys/row_crossings.tcl; the distributor's control-queue counters and func_live_q's north loads still cross where moved logic would not, and func_live_q's is the r23 setup miss |
| Top clocks | r26 without the ECO stage: port skew 55.7 ps at SS on 1 of 871 port registers, clock slew at TT over 60 ps on 15 clock pins (worst 92.3 ps). r23: port skew 58.1 ps at SS against 55.55 ps on 23 of 871 port registers (the distributor's entry registers, early), and clock slew at TT over 60 ps on 35 of 9,819 clock pins (worst 81.1 ps); the register latency spreads 504.8 to 627.0 ps at SS on the final database, against 457.6 to 629.1 ps in r16; r16 had 57 registers and 308 pins over |
| Top IR | closed on r26: VDD 1.27% and VSS 1.17% at sign-off with the 2.0 um M8 and M9 straps and a second strap of each rail. Before: r23: VDD 2.04% against 1.8% at the descriptor SRAM, which stands under a VSS bump with the nearest VDD bumps 50 um to either side; VSS 1.50% passes; r16 read 2.24% and 1.81%. On copies of r23 with 2.0 um M8 and M9 straps (the widest the kit allows) and a 0.5 um second strap of each rail, signoff's ir read VDD 1.47% and VSS 1.31% (r24 record); the flow now builds that grid (commit b1b983c), and no routed top with it has been extracted yet (r25 was lost in detailed routing) |
| Top ECO | r23's ECO stage only swapped threshold flavours, which left 25 pins over the slew limit (worst 401.4 ps). r24 tried an ECO with new cells in two rounds (clock edits, then timing repair on the clock round's extraction): it met port skew, clock slew and setup and left one slew pin, but its held nets kept ordinary wires, which the router does not take as fixed, so the changed nets shorted 441 nets (lvs). The flow's ECO stage is now that two-round script with unchanged nets held as special wiring built from their routed shapes, nets over changed cells released with their guides, and up to four bounded detailed-route attempts (commit a4d87dd). On r23's routing its clock round without the release stayed at 22 to 32 routing markers and was stopped; the stage has not completed on a routed top. On r26 its clock round read +13.1 ps at SS after 27 swaps and 9 clock-leaf buffers, and its first bounded route stopped at 26 markers, after which it released the 8 held nets named in them and routed again (r26 record) |
| Top scan chains | nine core_clk chains of 1,068 to 1,071 flops and one fab_clk chain of 122 since the 34th scan port (r18); the floorplan check passes with its limit of 1,200 |
| PLL bump | the bump array is centred on the die and the pad at (511.684, 30.815) um lies over the keep-out and feeds the PLL, with M8 and M9 kept clear of it; the core has 27 VDD and 27 VSS bumps (r18); sign-off's grid check passes on r23 |
| Flat and cross-boundary checks | make phys on r23: flat timing reads hold -13.6 ps at FF in every mode on 655 endpoints, nearly all across the slice boundary into u_slice0's writer data registers, which sign-off times through the slice's Liberty view and does not see; setup -33.1 ps at SS in func on 5 endpoints and -1.4 ps in mbist, the worst of them input paths whose budget the flat netlist counts from a later reference register than sign-off does, since its mean clock arrival takes in the slices' registers; at each slice boundary the port registers of both sides lie 60.0 to 94.8 ps from their mean against 55.6 ps, because the slice clock pins arrive 30 to 66 ps late on the extracted design; IR per slice instance, utilization, channels and SLVT share pass |
| Slice hold margin | +1.4 ps at FF on the mbist_mode input and +2.0 ps inside the slice alone; flat timing at the top reads -13.6 ps at FF on paths into the slice's writer data registers (r23), and the slice's Liberty view was found optimistic at hold across its boundary (make handoff-liberty-check) |
| Slice utilization | 53.0% on the routed slice against the specification's 54%. The outline was frozen from the first routed slice, and the final slice needed about 206 um2 less repair than that one, so the same core holds less cell area; the floorplan check accepts one point either side |
| Slice and top cell counts | over the plan's estimates for the reasons in runs/r01_trial_synthesis.rst, within the locked planned sizes |
| Mutant survivors | slice: the engine's pick-hold flag, reached only by a STREAM_CTRL write that clears EN in the four cycles between a pick's capture and its merge in the stream's one drop turn in 64, which an AHB-Lite write cannot be placed on without calibrating the crossing for each stream; the round-reload and service collision, which cannot occur because a service lands at T+11 of its pick and a reload at T+2. Top: the distributor's ingress-credit check, which never blocks a beat because eight credits outlast the six-cycle credit loop; the pick-hold flag never cleared, which only delays a disabled stream's drops by one turn, and a control-queue hold at a stream pick, which only moves the cycle in which a control flit becomes complete; the specification fixes neither cycle |
| Placed instances | about 185,000 with taps and repair buffers, against about 112,000 planned |

## Running

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command, which runs `make ci` and ends with a line `N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench,coverage` on both levels |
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
