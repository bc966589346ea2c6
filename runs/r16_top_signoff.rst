r16 Top rebuilt with r15's tree, and its first whole sign-off run
=================================================================

The top was rebuilt from synthesis by make (make top-gds top-views THREADS=4, 12 threads for detailed routing and the ECO) at commit fa80e97: r15's clock tree stage (commit 63f3e74) and scan_mode buffered at placement like the scan enable. The slice is r11's, unchanged. Then the top's whole sign-off run, signoff run -j 10 signoff/txs_top.toml --record, and the project's own simulations and physical checks ran on this final database.

Stages
------

.. list-table:: Top, func mode, SS setup and FF hold unless named
   :header-rows: 1

   * - Stage
     - Setup WNS (TNS)
     - Hold WNS (TNS)
     - Notes
   * - synthesis
     -
     -
     - 28,515 cells, 58 s
   * - placement
     - -10.2 ps (-18.3 ps)
     -
     - 258 s
   * - clock tree and repair
     - +1.9 ps (0)
     - +4.5 ps (0)
     - 5,695 hold buffers, register clock 521.8 / 564.9 / 651.4 ps at SS (min, mean, max), as in r15; 691 s
   * - global route, before repair
     - -256.7 ps (-107,720.7 ps)
     - -59.8 ps (-3,595.8 ps)
     - 0 overflow
   * - global route, after repair
     - -60.1 ps (-81.0 ps)
     - -24.9 ps (-73.4 ps); SS -25.6 ps
     - 1,244 hold buffers, 0 overflow, 19 pins over the slew limit; 1,951 s
   * - detailed route, extracted
     - -161.5 ps (-1,421.9 ps)
     - -61.6 ps (-4,430.6 ps)
     - 16,513 -> 1,906 -> 1,116 -> 31 -> 9 -> 9 -> 9 -> 0 markers, 1 h 54 min of detailed routing at 12 threads (shared with other runs); 7,248 s
   * - ECO (threshold swaps)
     - -88.3 ps (-173.8 ps)
     - -55.3 ps (-2,243.2 ps)
     - 55 cells to SLVT for setup, 298 to RVT for hold, 57 slew drivers to SLVT, 410 swaps; 88 s
   * - final, extracted
     - -88.3 ps (-173.8 ps)
     - -55.3 ps (-2,114.9 ps); SS -2.3 ps
     - 45,897 cells, 971,402 fillers, 71.33% with the slices as macros, SLVT 1.3% (554 of 41,742); 215 s

r15's figures at global routing (+5.0 ps and -26.1 ps) were made at 3 threads; at make's 4 threads the same tree read -60.1 and -24.9 ps, because the global router laid the crossings of the slice row differently (see r17).

On the final database the six failing setup endpoints at SS are the distributor's copy clock-gate enables and its room and count registers, and each of their paths crosses the slice row once or twice through a channel on M3 (up to 297.5 ps in one crossing stage, wire17233). The 23 pins over the 320 ps slew limit at SS are the repeater inputs at the ends of such crossings (worst wire17349/A, 760.9 ps). scan_mode is no longer among them (736.4 ps on r14). The worst hold endpoints at FF are the register block's write data from the reset register u_reset_control.func_live_q (-55.3 ps) and shift paths into the framer and the register block (-27 to -41 ps).

Register clock on the final database: core_clk 457.6 / 534.0 / 629.1 ps at SS and 293.6 / 339.1 / 473.5 ps at FF; fab_clk 196.6 / 221.3 / 238.1 ps at SS.

Before this run, the layout checks (placement, macros, grid, routing, lvs, drc, antenna) were run on r14's final database and GDS alone (signoff run --only, -j 6, beside other runs): all passed, antenna not applicable. DRC ran on 287 of the die's 1,431 windows in 4,873 s; 184,963 markers lay in the 18 rules that stock blocks break too and were not judged.

Sign-off run
------------

signoff run -j 10 signoff/txs_top.toml --record on this final database and GDS at commit fa80e97 (configuration as committed there), 56 minutes beside other runs: SIGNOFF FAIL, 23 checks passed, 6 failed (structure, crossings, ir, slack, clocks, electrical), 5 not applicable. The top's figures were written to runs/signoff.csv. Excerpt of the output (for slack, electrical and clocks only the func lines; shift and mbist fail alike, and their lines are in the run's report.json; notes that repeat the slice's are left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    FAIL  structure    5 of 6 items passed, 86 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], crd_data[12], crd_data[13], crd_data[14], crd_data[15] and 1 more
    PASS  design       14 of 14 items passed, 125 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  rtl          6 of 6 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 217 s
    FAIL  crossings    10 of 12 items passed, 595 s
            fail unlisted/func: 16 crossings with no [[crossing]] entry: u_slice0.cfg_rdata[31] (asynchronous) to u_register_core.cfg_rdata_q[31]_reg (core_clk), u_slice1.cfg_rdata[31] (asynchronous) to u_register_core.cfg_rdata_q[63]_reg (core_clk), u_slice2.cfg_rdata[31] (asynchronous) to u_register_core.cfg_rdata_q[95]_reg (core_clk) and 1 more
            note: listed with a reason, and not verified: other/core_rst_n, other/tap_trst_n
    PASS  placement    4 of 4 items passed, 634 s
    PASS  gatesim      22 of 22 items passed, 684 s
    PASS  power        5 of 5 items passed, 789 s
    PASS  lvs          7 of 7 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  grid         7 of 7 items passed, 1079 s
    PASS  parasitics   3 of 3 items passed, 1157 s
    FAIL  electrical   10 of 19 items passed, 1158 s
            fail slew/func/SS: 21 pins over; worst wire17349/A 0.7609 ns (at most 0.32), wire17239/A 0.7453 ns (at most 0.32)
    FAIL  slack        52 of 63 items passed, 1161 s
            fail setup/func/SS: -0.088308 ns (at least 0), u_distributor.g_entry[0].value_q[265]_reg/QN to u_distributor.g_copy[4].u_copy_gate.u_icg/ENA; 6 of 21235 endpoints miss, by 0.1738 ns in all
            fail hold/func/SS: -0.00227 ns (at least 0), u_global_pick.pick_stream_q[5]_reg/QN to u_descriptor_memory.u_march.running_q_reg/SI; 1 of 21228 endpoints miss, by 0.00227 ns in all
            fail hold/func/TT: -0.015317 ns (at least 0), u_reset_control.func_live_q_reg/QN to u_register_core.wdata_q[1]_reg/D; 8 of 21228 endpoints miss, by 0.07079 ns in all
            fail hold/func/FF: -0.055318 ns (at least 0), u_reset_control.func_live_q_reg/QN to u_register_core.wdata_q[1]_reg/D; 171 of 21228 endpoints miss, by 2.261 ns in all
    PASS  corners      14 of 14 items passed, 1161 s
    PASS  macros       15 of 15 items passed, 1336 s
    PASS  exceptions   3 of 3 items passed, 1746 s
    FAIL  clocks       28 of 33 items passed, 1746 s
            fail port_skew/func/SS/core_clk: 0.061673 ns (at most 0.05555), u_distributor.g_entry[0].value_q[128]_reg/CLK at 0.4723, mean 0.534; 57 of 867 port registers over
            fail slew/func/TT: 280.52 ps (at most 60), u_reset_control.g_slice[0].rst_n_q_reg/CLK; 308 of 9819 pins over
    PASS  constrained  26 of 26 items passed, 1746 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, fab_rst_n, tap_trst_n
    PASS  sdc          31 of 31 items passed, 1748 s
    FAIL  ir           0 of 2 items passed, 1806 s
            fail drop/VDD: 2.2373 % (at most 1.8), 15.7 mV at u_descriptor_memory.u_sram.u_macro (361.736, 36.72)
            fail drop/VSS: 1.8056 % (at most 1.8), 12.6 mV at u_descriptor_memory.u_sram.u_macro (361.736, 36.336)
    PASS  routing      6 of 6 items passed, 2835 s
    PASS  drc          3 of 3 items passed, 3363 s
            note: the deck ran on 287 of the die's 1431 windows; --seed draws others
            note: 184307 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL txs_top (not signed off): 23 passed; failed: structure, crossings, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Failed checks
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - 6 unread inputs
     - crd_data[7] and [15:12], which the interface ignores, and ahb_htrans[0], since NONSEQ and SEQ both start a transfer; the configuration had not listed them. Listed under [[allow]] after the run with their reasons; see the partial run below.
   * - crossings
     - 16 unlisted crossings in func and mbist
     - the slices' cfg_rdata[31:28], which the slice drives with 0 and whose timing view therefore has no arc, read as asynchronous outputs into the register block's read registers. Listed as a static crossing after the run; see below.
   * - slack
     - setup -88.3 ps at SS (6 endpoints, TNS -173.8 ps); hold -55.3 ps at FF (171 endpoints, -2.261 ns in all), -15.3 ps at TT, -2.3 ps at SS
     - setup: each failing path crosses the slice row through a channel on M3 (see r17); hold: the register block's write data from u_reset_control.func_live_q, and shift paths on late branches, which the swap-only ECO cannot lengthen
   * - electrical
     - 21 pins over 320 ps of slew at SS, worst 760.9 ps
     - repeater inputs at the ends of crossings of the slice row (see r17)
   * - clocks
     - port skew 61.7 ps at SS against 55.55 ps (57 of 867 port registers); clock slew at TT 280.5 ps against 60 ps on 308 of 9,819 clock pins
     - early distributor port registers (472.3 ps against a mean of 534.0 ps); the tree's last stages into the reset control's slice registers and other leaves drive long wires
   * - ir
     - VDD 2.24%, VSS 1.81% against 1.8% at the top
     - at the descriptor memory's SRAM in the south band (361.7, 36.7 um), next to the PLL keep-out, which no bump pad covers

DRC, LVS (pins traced, no LVS deck), routing, grid, placement, macros, power (167.6 mW with each slice at its own run's 34.28 mW), gatesim, equiv, rtl, bench, coverage, mutants, sdc, constrained, exceptions, corners, parasitics and levels passed. DRC ran on 287 of 1,431 windows, as signoff draws them.

With the two listings added to the configuration (commit of this record), signoff run -j 4 signoff/txs_top.toml --only structure,crossings on the same database: SIGNOFF PARTIAL, structure PASS (7 of 7, 6 listed unread inputs) and crossings PASS (13 of 13; the static entry is listed with its reason and not verified). The whole run has not been repeated with them.

Own checks on this final database
---------------------------------

make sim on r16's final top netlist and the final slice netlist: sim-scan-slice PASS (6 chains, flops 901 901 901 901 901 898, each compared with the placement report), sim-scan-top PASS (33 chains: four slices' six each, core_clk chains of 1,205 x 7 and 1,201, and the fab_clk chain of 122), sim-mbist PASS (18 macros, DONE with no FAIL bit, and each planted fault on its own FAIL bit), sim-xcheck-rtl and sim-xcheck-netlist PASS (no control output unknown in 900 core_clk cycles from E6, 388 host beats, 77 egress frames).

make phys on this final database and its sign-off run (2 threads a session, beside other runs; 49 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - phys-timing, flat, SS
     - FAIL: setup -88.3 ps in func (TNS -173.8 ps) and mbist (6 endpoints, as at sign-off), shift +5,643.1 ps; hold -2.3 ps in every mode (1 endpoint); across a slice boundary setup +120.5 ps, hold +15.0 ps
   * - phys-timing, flat, FF
     - FAIL: setup +254.8 ps; hold -55.3 ps in func and shift (436 endpoints, TNS -3,592.1 ps) and mbist (435), against 171 endpoints at sign-off, where each slice is its timing view; across a slice boundary hold -19.6 ps, into u_slice0/u_writer.g_entry[7].data_q[221]_reg/D
   * - phys-floorplan, database
     - PASS: routed slice 53.0% (target 54% within 1 point), channels 9.94 um, SLVT slice 10.2%, top 1.3%, whole design 8.5% (17,650 of 208,678 logic cells)
   * - phys-floorplan, port-register clocks
     - FAIL: at each slice boundary the slice's port registers (2,502, 539.4 to 649.0 ps at SS) and the top registers facing them (638, 457.6 to 622.0 ps) lie within 101.0 to 123.0 ps of their mean, against 55.6 ps; the top's core_clk port registers span 472.3 to 595.0 ps
   * - phys-ir, at 1.25 times peak
     - PASS for every slice instance and rail: worst u_slice2 VDD 2.309% (top grid to the pins 11.66 mV, inside 1.27 mV) and u_slice0 VSS 2.237%, against 3%; the top's own worst drop is 2.797% on VDD and 2.257% on VSS at the descriptor memory's SRAM, which sign-off's ir check fails at the workload's power (2.24% and 1.81% against 1.8%)

The top's IR map on VDD is runs/img/txs_top_ir_vdd.png.

