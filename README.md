# Hwange-TXS

Hwange-TXS is the transmit QoS flit scheduler of one network port of a cluster interconnect adapter. It holds 96 connection streams in four slices of 24. Each stream has link credits for its virtual channel, a bandwidth reservation over rounds of 2,048 frame slots, pacing, and a priority that grows while it waits. Every six cycles of core_clk the block picks one eligible stream, or a queued host control flit, and sends a six-beat frame of 256-bit beats to the link layer, which is 153.6 Gb/s of payload at 900 MHz. It is hardened in ASAP7 as a slice partition, txs_slice, placed four times, and a top, txs_top, which holds the global pick, the framer, the control queue, the descriptor memory, the AHB-Lite registers, memory BIST and the TAP.

![txs_top after placement: four slices in a row, west column, south band, PLL keep-out in the south-east corner](runs/img/txs_top_place.png)

The design is not signed off. Both levels are placed at full size, and routing, the clock tree and the whole sign-off run are the next stage.

## Targets

Figures are from commit b4a7531 unless a row says otherwise. Runs are described in runs/.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core_clk at SS, 0.63 V, 100 C | 1.111 ns | slice WNS +138.1 ps, top +19.1 ps, placed with ideal clocks | r04, r05 |
| fab_clk | 2.0 ns | met at placement, ideal clocks | r05 |
| Hold at FF | no violation | not run (no clock tree yet) | |
| Sustained rate | 6.0 cycles per flit at most | 6.00 (bench run workload) | bench, CI |
| One stream alone, one per slice, one slice | 6.0 cycles per flit at most | 6.00 each | bench, CI |
| Slice utilization | 54% on the routed slice | 52% placed, core 102.92 x 201.96 um | r04 |
| Channels between slices | 10 um at most | 9.83 um | r05 |
| SLVT share | 35% of cells at most | slice 12.1% placed, top 7.3% synthesized | r04, r01 |
| Port budgets | host 500 ps in, crd 555 ps in, egr 444 ps out, ahb 800 ps | in the SDC; `signoff --early` passes sdc, constrained and exceptions | CI |
| Slice cells | 25,000 planned | 36,961 at 24 streams a slice (40,343 at 32) | r01 |
| Top cells of its own | 12,000 planned | 26,344 | r01 |
| Static IR drop at 1.25 x peak | 3% per rail (0.6% slice, 1.8% top) | not run | |
| Scan and memory BIST on final netlists | pass in simulation | not run (no final netlists yet); BIST passes on the RTL (bench run bist_tap) | |
| Bench mutants | 85% of 30, 70% of 20 in control logic | slice 26 of 30 and 19 of 20; top 27 of 30 and 17 of 20 | CI |
| Bench coverage | 90% of lines and branches (from RTL freeze) | top 99.6% of lines, 98.9% of branches; not yet in CI | bench |
| Sign-off | SIGNOFF PASS at both levels | not run whole; lock, design and bench pass, `--early` gives PARTIAL on both levels | CI |

Open items, besides every stage after placement:

| Item | State |
| --- | --- |
| Slice and top cell counts | over the plan's estimates for the reasons in runs/r01_trial_synthesis.rst, within the locked planned sizes |
| Top scan chains | seven core_clk chains of 1,227 flops, 2% over the plan's about 1,200 |
| Mutant survivors | slice: the pacing clear in the cycle after a stream's own service, the pending flag never set, one refill-lookup bit, and the reload-service collision that no input reaches from the top's ports; top: three over all modules (a tree rank bit, the distributor's stream check, a free-arbiter order bit) and three in control logic |
| Placed instances | about 185,000 with taps and repair buffers, against about 112,000 planned |

## Running

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command, which runs `make ci` and ends with a line `N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make slice-place`, `make top-place` | the flow through placement, with a checkpoint after every stage in build/ |
| `make slice-views` | the slice's abstract LEF and one Liberty view a corner |
| `make early` | `signoff run --early` on both levels |
| `make floorplan-check` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make model` | the Murphi models, outside CI (needs the Debian package rumur) |

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD, Yosys with read_slang, Verilator and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only SIGNOFF PASS counts as signed off. A stage is redone when the content of one of its inputs changes, so build/ can be a link to a folder that outlives the checkout.

## Contents

| Folder | Contents |
| --- | --- |
| doc/ | spec.rst (the specification with floorplan and clocking), interface.rst (ports, registers, timing at the ports), design_review.rst |
| rtl/ | SystemVerilog: the package, common wrappers, slice/ and top/ |
| tb/, model/ | self-checking testbench, reference model, macro models, Murphi models |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts by stage, and their make fragments |
| signoff/ | sign-off configurations, the locked limits and the generated bump sources |
| scripts/ | the floorplan and scan check that CI runs |
| runs/ | the run table, run records and pictures |
