r27 The top's ECO stage completed on r26's routing, with a plain detailed route in each round
=========================================================================================

r26's routed top (route.odb, commit 7f708b1 flow, unchanged) was taken through the ECO stage of commits 700f8d5 and 4a1016f and the final stage of 4a1016f, at 12 threads for the ECO and 4 for the rest. The slice is r26's (SIGNOFF PASS, 29 checks). The held-wiring route of commit a4d87dd, which on r26 kept 26 markers and then stopped on DRT-0218, is gone: each round now destroys the wires of its changed nets and of the nets over changed cells, and runs a plain detailed route of the whole top from the guides that the incremental global route leaves.

Clock round
-----------

On r26's extraction the round swapped 27 cells to SLVT for setup, gave the leaf drivers of three late port registers their SLVT flavour (the new late-port-register edit, one BUFx12f leaf driver each for u_credit_decoder.count_q[3], u_credit_decoder.stream_q[3] and u_register_core.ack_rdata_q[24], which read +52.6 to +55.7 ps from the mean at SS), gave 9 clock leaves a buffer of their own, and repaired slew with new buffers. No slice branch stage was skipped, since each branch's lateness (20.3 to 51.3 ps) could not be met by stages within 10 um of each other. Its edits read setup +13.1 ps at SS and port skew 52.1 ps before routing::

    cells_added 148, threshold_swaps 30, clock_leaf_buffers 9, nets_rerouted 2852 (2539 over changed cells)
    violations by iteration   11,625  694  481  7  0        75 minutes at 12 threads

.. list-table:: Clock round, extraction of its routing
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -149.6 ps (TNS -902.2 ps); -127.2 ps after 12 slew drivers took SLVT
     - +0.5 ps
   * - TT
     - +109.3 ps
     - +2.1 ps
   * - FF
     - +230.9 ps
     - -4.0 ps (TNS -9.7 ps)

Port skew read 54.1 ps at SS, within 55.55 ps. Setup fell by 163 ps from the edited estimate because the slew repair sized its new repeaters in a session where their nets had no parasitics: wire20997, a BUFx2 that the repair put after wire9319 on the path into the control queue copy's clock-gate enable, drives 59.3 fF of wire at 393.6 ps of slew, and wire21010, another BUFx2, 26.7 fF on the func_live_q fan-out. Seven pins stayed over the slew limit, all at the far ends of the long repeater wires that cross the slice row (wire18201/A 575.8 ps, wire18214/A 491.4 ps), which the repair could not split because no row lies under them.

Timing round
------------

The timing round started from the clock round's database and extraction. Its first run (make top-gds top-views) stopped after its detailed routing at the database write, because the stage's script was edited while the session was reading it (OpenROAD reads its script as it goes). The round was then run again by hand with the same script (ECO_ROUND=timing, 12 threads, logs/eco_timing.log), and the stage's digest was written for that script and its inputs; the rerun repeated the first run's figures as far as the first run had got (the same edits, 133 cells, and 5,253 and 407 violations in the first two iterations).

The round swapped 85 cells to SLVT and 9 to RVT, delayed 87 early port registers on 14 gated leaves of the distributor's entries with a BUFx4f each, resized 5 cells (wire20997 among them, to BUFx6f) and repaired hold at SS, TT and FF with the slice-boundary uncertainty. It left no hold endpoint for the delay cells::

    cells_added 133, cells_resized 5, threshold_swaps 94, port_registers_delayed 87, nets_rerouted 2471 (2189 over changed cells)
    violations by iteration   5,253  407  291  5  0          60 minutes at 12 threads
    routing_markers 0, open_nets 0

.. list-table:: Timing round, extraction of its routing (SS, TT and FF in one session)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -2.5 ps; +5.3 ps after 1 slew driver took SLVT
     - +4.4 ps
   * - TT
     - +164.4 ps
     - +8.1 ps
   * - FF
     - +233.1 ps
     - +2.9 ps

Port skew read 53.1 ps at SS (u_credit_decoder.stream_q[5]), 47.6 ps at TT and 47.1 ps at FF, none of 872 port registers over 55.55 ps. The round's last threshold swaps found no failing endpoint. Six pins stay over the slew limit at SS, the far ends of the repeater wires across the slice row: wire18214/A 490.7 ps, wire18327/A 485.7 ps, wire18201/A 461.5 ps, wire18290/A 446.4 ps, wire18328/A 402.6 ps and wire18289/A 390.3 ps.

Final stage
-----------

The final stage reads SS and FF alone. On the same database and routing it reads hold -8.6 ps at FF (TNS -46.5 ps) on crd_data inputs into u_credit_decoder's stream and count registers, where the ECO's session with SS, TT and FF read +2.9 ps::

    corner SS setup_wns 5.3 setup_tns 0.0 hold_wns 4.4 hold_tns 0.0
    corner FF setup_wns 208.7 setup_tns 0.0 hold_wns -8.6 hold_tns -46.5
    crd_data[3] -> u_credit_decoder.stream_q[3]_reg/D: input external delay at 311.8 ps, capture clock 417.0 ps, slack -8.6 ps

The input budgets count from the register nearest the clock's mean arrival (at_mean_arrival in the SDC), which is chosen when the SDC is read, and that choice depends on the corners loaded in the session. Sign-off, one corner at a time, agrees with the ECO's reading here (+2.9 ps at FF, below), so the final stage's report, which read +1.9 ps like sign-off on r26, is not a sign-off figure for input paths at FF. Register clock arrival is 506.5 / 566.2 / 658.0 ps (min, mean, max) at SS and 321.1 / 358.2 / 428.0 ps at FF for 9,643 core_clk registers. The top holds 48,488 cells with taps, 96,746.8 um2 with the slices, 71.54% of its core.

Two of the timing round's port-register buffers carry the same name as a net (insert_buffer numbers both from one count), and sign-off's netlist reader and the netlist simulations stopped on them. The final stage now renames such a net (commit 4a1016f); the two nets are eco_portclk21136 and eco_portclk21137.

Sign-off
--------

`signoff run -j 10 signoff/txs_top.toml --record` on the final database and GDS, with the slice's r26 run beside it, 50 minutes beside make sim and make phys-timing::

    SIGNOFF FAIL txs_top (not signed off): 26 passed; failed: slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail pending/*: nothing fails under the pending row txs_top:slack: remove the row

slack failed only because its pending row was still listed: setup and hold are met in every mode and corner, and the row has been removed. --record wrote the run's figures to runs/signoff.csv. drc passed (0 violations beyond the stock markers), lvs, routing, grid, ir, levels and goals passed.

.. list-table::
   :header-rows: 1

   * - Check
     - r26 (no ECO)
     - r27 (after the ECO)
   * - setup at SS
     - -64.0 ps on 6 endpoints
     - +5.3 ps in func and mbist
   * - hold
     - met
     - +4.4 ps at SS, +8.1 ps at TT, +2.9 ps at FF
   * - port skew, core_clk
     - 55.7 ps at SS on 1 of 871 port registers
     - 53.1 ps at SS, 47.6 ps at TT, 47.1 ps at FF, none over 55.55 ps
   * - clock slew at TT
     - 92.3 ps on 15 of 9,819 pins
     - 60.75 ps on 5 pins, worst u_register_core.cfg_rdata_q[80]_reg/CLK
   * - slew limit, 320 ps
     - 111 pins at SS
     - 6 pins at SS, TT and FF, worst wire18214/A 490.7 ps
   * - ir, VDD / VSS
     - 1.27% / 1.17%
     - 1.445% / 1.273%, within 1.8%
   * - power
     - 
     - 169.1 mW at the workload (150.2 mW of it the SRAMs' estimate)

Simulations and flat checks
---------------------------

make sim on the final netlists of both levels passed: scan shift through all 34 top chains and the 6 slice chains, memory BIST through the TAP on the 18 macros with a planted fault found in each, and the four-state check on the RTL and on the netlists. Before the final stage's net renaming the netlist simulations stopped on the two nets named like instances, as sign-off did.

make phys-timing (flat timing of both final netlists, each slice SPEF by instance) read, on this database::

    FAIL flat setup func SS: WNS -15.6 ps, TNS -28.6 ps, 2 endpoints under 0 (host_valid to u_distributor.count_q[0] and room_q)
    PASS flat hold func SS: WNS 4.4 ps        PASS flat hold func FF: WNS 1.9 ps
    PASS flat setup func FF: WNS 258.1 ps     PASS flat setup shift SS, PASS flat hold shift SS

The two setup misses are input paths whose budget flat timing counts from a later reference register than sign-off does. Hold across the slice boundary, -13.6 ps on 655 endpoints in r23, is met. make phys-timing then passed shift and mbist at SS and FF as well (setup +5.3 ps at SS in mbist, hold +1.9 ps at FF in both), so it fails only on the two func input paths. make phys-floorplan (port-register clocks at the slice boundaries) and make phys-ir (IR per slice instance, maps) had not, and are not recorded for r27.

Weaknesses found
----------------

- The clock round's slew repair sizes new buffers without their wires. A repeater on a long net then comes out as a BUFx2 (wire20997, 394 ps of slew), and setup at SS lost 163 ps on routing. The timing round's resizing mended it here; the clock round should size its new buffers on estimated wire parasitics.
- Hold on input paths depends on the corners loaded when the SDC is read: on r27 the final stage (SS and FF) read -8.6 ps at FF on the credit inputs where the ECO (SS, TT and FF) and sign-off (one corner) read +2.9 ps. The flow's stages judge input hold on a reading that is not sign-off's.
- After the timing round's threshold swaps, sta::worst_slack read -2,351.7 ps at SS while the worst endpoint that find_timing_paths gave read -66.5 ps (a probe session on the same database). The round's choice between swaps alone and new cells reads worst_slack, so such a figure can start a round with new cells that was not needed; on r27 slew alone required it.
- Each ECO round routes the whole top again (75 and 60 minutes at 12 threads), so a clean build to sign-off takes longer than a session.
- Six pins on the repeater wires across the slice row stay over the slew limit, which no ECO edit reaches: there is no row under those wires to split them.
