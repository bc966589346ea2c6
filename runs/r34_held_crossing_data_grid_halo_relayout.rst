r34 Held crossing data, SRAM grid halos and slice clock branches, top laid out again
=====================================================================================

One RTL defect of the register crossing and the top's two misses of r33 were taken up together. The RTL change is in the top only, so the slice stands as signed off on r33, and the top was laid out again from synthesis. Flow at 8 threads, 12 for the top's detailed routing and ECO routes. Commits 99fe82d (RTL and unit tests), f06f7c1 (grid), 4e58233 (clock tree), a6888be and afd1c49 (ECO).

Held crossing data
------------------

The register core cleared its acknowledge read data (ack_rdata_q) with the handshake reset, one core_clk cycle after its functional reset fell, while the AHB-Lite slave sees the core leave live only through its two-stage synchronizer. A read acknowledged two to four core_clk cycles before the reset could then be taken by the slave as valid after the data had been cleared, and ended OKAY with 0. The read data now have no reset and change only with the next acknowledge. The same pattern stood at the BIST status. The MBIST sequencer cleared its FAIL bits at the same edge as DONE on a core reset, an abort or a new start, while the TAP captures them under its synchronized DONE, which still shows the finished run for two or three tap_tck edges. The FAIL bits now have no reset and load only as DONE rises. The TAP masks them with its synchronized DONE, so they never read unknown before the first run.

Unit tests (make unit), before and after the mend::

    case d: failed in 50 of 100 runs
    unit fail: case d, read of 1340, core reset 2 core_clk cycles after the acknowledge, core edge 0.832 ns after the request toggle: acknowledge at 26579.609 ns, OKAY with 00000000, expected 00032a03
    case 2: failed in 32 of 64 runs, 32 read DONE 1 after the core's done fell
    case 3: failed in 32 of 64 runs, 33 read DONE 1 after the core's done fell

    case d: reads with a core reset 0 to 4 core_clk cycles after the acknowledge end with ERROR or their own data in 100 runs, OKAY in 68
    case 2: 64 runs read the finished run or DONE 0, 32 of them DONE 1 after the core's done fell, 30 DONE 0
    case 3: 64 runs read the finished run or DONE 0, 33 of them DONE 1 after the core's done fell, 25 DONE 0
    UNIT PASS

The top bench passes 16 of 16, and mutants catch 29 of 30 and 18 of 20 in control logic, with the three survivors of r33 (commit 99fe82d).

Grid at the control-queue SRAM
------------------------------

r33's VDD miss came from one rail. The core's M5 straps stopped at the SRAM grid's 2 um halo, 0.009 um below the lower edge of the VDD rail at y = 98.55 um, too short for the rail's via stack, so that rail met M5 only at x = 39 um. Each top SRAM now has a macro grid of its own whose halo ends half a row short of the nearest row kept above and below it (2.025 and 1.935 um at the control queue). The grid stage also fails where an M2 rail runs more than two strap pitches without a via to M5. On r33's floorplan the old grid gives::

    VDD rail at y 98.550 from x 1.08 to 42.88: 38.04 um without a via to M5
    FLOW ERROR: 1 rails run more than 10.8 um without a via to M5

and the new grid passes the check.

Slice clock branches
--------------------

On the new placement the tree's first round left u_slice0's branch 33 ps late, twice from the same tap, and u_slice2's and u_slice3's 16 ps late, so the four slice boundaries lay 36 ps apart after the tree. A late branch is now laid again aimed early by its own lateness, since an early one is mended by added stages and sizes, and a slice's branch counts as late from 8 ps. The four slice clock pins then arrived within 3 ps at SS after the tree (319.8 to 322.8 ps against 321.0 ps), and the facing registers lay within 32.4 to 34.3 ps of each boundary's mean.

Flow
----

`make top-final top-gds top-views` from synthesis. Each stage, in seconds: synthesis 29, grid 106, placement 114, clock tree 443, global routing 1,530, detailed routing 4,127, ECO clock round 3,446, ECO timing round 3,767, final 154, GDS 35. Detailed routing went through 17,836, 2,060, 1,305, 96, 5, 4, 4 and 0 violations.

The first ECO timing round stopped with RSZ-3017 when it tried to put a slew repeater on wire16519/A, 2.8 ps over the 320 ps limit at the far end of a row-crossing span, which the global routing stage marks dont-touch. The round now skips such nets (commit afd1c49). It was run again by hand, through flow/common/stage.sh with the stage's own inputs and ECO_ROUND=timing, on the clock round's database, which commit a6888be's script had made. The later commit changes the clock round only in a log line, so a rebuild from afd1c49 repeats the clock round's edits, but that was not run.

The clock round's new step gave 42 facing registers that lay more than 47.6 ps after their boundary's mean (up to 75.4 ps, u_register_core.cfg_wdata_q[10] at u_slice2) the SLVT flavour on 54 clock stages. A trial on r33's routed database showed 5.4 ps gained for one leaf buffer. The step's own report of the arrivals after the swaps was read before timing was brought up to date, so it repeats the figures from before them.

.. list-table:: Flow extraction, setup at SS / hold at FF
   :header-rows: 1

   * - Database
     - Figures
   * - global route, after repair
     - +0.4 / +11.9 ps, no overflow; port skew 68.0 ps at SS, 170 of 868 port registers over 55.55 ps
   * - route
     - -89.8 / -7.6 ps
   * - ECO clock round, after swaps
     - +13.3 / -11.3 ps; port skew 80.6 ps at SS, 433 of 868 over
   * - ECO timing round, edited
     - +12.3 / +5.5 ps; port skew 64.4 ps at SS, 139 of 868 over, 0 at TT and FF; one pin over the slew limit (wire16519/A)
   * - final, after fill
     - +12.3 / +3.4 ps; 48,059 cells with taps, 71.57% of the core with the slices

The port registers of the distributor's host ingress entries (u_distributor.g_entry[*].value_q) lie earliest, 64.4 ps before the mean at SS. The timing round's step that puts one clock buffer ahead of an early port register's group delayed 528 of them by about 15 ps, which is too little here. Their offset was already 68.0 ps at global route, against a miss that r33's timing round closed (48.3 ps after it). Why the mean lies later than on r33 is not established. The long branches of the facing registers came out 40 to 70 ps later after routing than the tree's estimate, which pulls the mean later, while the distributor's leaves near their taps did not move.

Sign-off
--------

`signoff run -j 10 signoff/txs_top.toml --record` at commit afd1c49 on this database::

    FAIL  ir           2 of 3 items passed, 1046 s
            fail pending/*: nothing fails under the pending row txs_top:ir: remove the row
    FAIL  clocks       31 of 33 items passed, 1066 s
            fail port_skew/func/SS/core_clk: 0.0623 ns (at most 0.05555), u_distributor.g_entry[1].value_q[141]_reg/CLK at 0.5192, mean 0.5815; 108 of 867 port registers over
    FAIL  electrical   16 of 19 items passed, 639 s
            fail slew/func/SS: 1 pins over; worst wire16519/A 0.3225 ns (at most 0.32)
    FAIL  levels       0 of 1 items passed, 0 s
            fail txs_slice: build/signoff/txs_slice/report.json says PASS, but changed since: rtl/top/txs_mbist_sequencer.sv, rtl/top/txs_register_core.sv
    SIGNOFF FAIL txs_top (not signed off): 25 passed; failed: ir, clocks, electrical, levels

Static IR drop now reads 1.487% on VDD (10.4 mV) and 1.40% on VSS against the top's 1.8%, so the ir check fails only on the pending row of r33's miss, which this commit removes. The ir check was not run again after that. Setup reads +12.3 ps at SS and hold +3.4 ps at FF, clock slew 51.3 ps at TT, and slack, corners, crossings (13 of 13), drc on 287 of 1,431 windows, lvs, routing, grid, gatesim, bench and mutants pass. The levels check fails because the slice's sign-off predates the two top RTL files that its configuration also reads. The slice's own design is unchanged. The clocks and electrical misses are new on this layout and stand in signoff/pending.

Project checks
--------------

`make phys` on r34, with sign-off parasitics of both levels. Flat timing meets setup and hold in func, shift and mbist at SS and FF, hold +3.4 ps at FF (u_register_core.cfg_rdata_q[38] across the slice boundary) and setup +12.3 ps at SS. The mbist FF session first stopped because the slice's sign-off folder was being rewritten by a slice sign-off started at the same time, and it was run again on its own. make phys-ir could not read the slice's sign-off report for the same reason and was not repeated in this run.

.. list-table:: Port-register clock windows (make phys-floorplan), limit 55.6 ps
   :header-rows: 1

   * - Boundary
     - r33
     - r34
   * - u_slice0
     - 54.3 ps
     - 49.3 ps
   * - u_slice1
     - 57.9 ps
     - 54.3 ps
   * - u_slice2
     - 55.0 ps
     - 57.5 ps
   * - u_slice3
     - 52.6 ps
     - 48.7 ps

u_slice1 now passes, and u_slice2 misses by 1.9 ps. The farthest register at every boundary is u_register_core.cfg_wdata_q[10], which faces all four slices and lay 75.4 ps after the u_slice2 boundary's mean before the ECO's SLVT swaps. Its branch of five stages from the root net came out about 70 ps later after routing than the tree's placement estimate.

make sim was not run on r34's netlists. Sign-off's gate-level bench (gatesim, 22 of 22) passed on the final top netlist.

Open after this run: the top's port skew at SS and one slew pin (signoff/pending), the u_slice2 window, the slice's sign-off record after the top RTL change, make sim and make phys-ir on r34, and a `make signoff` in one piece from a clean checkout.
