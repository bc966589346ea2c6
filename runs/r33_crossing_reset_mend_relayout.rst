r33 Register crossing mend at fabric reset entry, slice hold margin and facing-register branches, both levels again
==================================================================================================================

One RTL defect and two layout misses of r32 were taken up together. The RTL change is in the top only, so the slice was taken from its r31 routed database through a changed ECO stage, and the top was laid out again from synthesis with the new clock-tree round. Flow at 8 threads, 12 for the top's detailed routing and ECO routes. Commits 4c15bff (RTL, unit test, constraint), 0b88573 (slice ECO stage) and cb478f9 (top clock tree).

Register crossing at fabric reset entry
---------------------------------------

The fabric side cleared its request toggle with the asynchronously asserted fab_reset_n, and its request fields through clock gates whose enables took the same fall by another path, while the core saw the fabric reset only through its two-stage synchronizer. The toggle's change could reach the core first, and the core then started an access with the previous access's fields, or with a mix of old and cleared bits. In a unit test with route delays of 0.05 ns for the toggle, 0.6 ns for the fields and 0.7 ns for the reset into core_clk, a DISCARDS clear was repeated and DISCARDS read 0 after the fabric reset instead of 3.

The core now synchronizes a registered copy of the fabric reset (u_ahb_slave.live_q). The toggle clears one fab_clk cycle after live_q falls and the request fields one cycle after that, and the address fields take a transfer only in IDLE and while live_q is high. With live_q's path into u_register_core.u_fab_live_sync held within 0.8 ns, the core's view of the reset comes before the cleared toggle, whose change arrives at least 2 ns later less the toggle's own route, so the core never takes it for a request. The fields of an access launched at the reset's edge stay stable for 4 ns, longer than the core needs to capture them. The same pattern was looked for at every clock crossing. The request toggle and fields were the only crossing signals that an asynchronously asserted reset cleared. The TAP's MBIST_CTRL bits, which tap_trst_n clears, cross as single bits through synchronizers.

The unit test tb/unit/txs_register_crossing_unit.sv (make unit) runs the slave and the register core with those delays at five core_clk phases. The frozen slave, with the core taking fab_reset_n as before, gives::

    unit fail: case a, core edge about 0.21 ns after E: DISCARDS reads 0 after the fab reset, expected 3
    case b: failed in 9 of 90 runs

and the mended slave::

    case a: DISCARDS reads 3 after a fab reset at 5 core_clk phases
    case b: a write cut by a fab reset lands whole or not at all in 90 runs, landing in 77
    case c: ID and core-register reads at F3 end normally in 15 runs
    UNIT PASS

Without the IDLE condition on the address fields, case b fails in 35 of 90 runs, and with the toggle cleared from rst_n directly case a fails at 3 of 5 phases (copies of the slave, not committed). The top bench passes 16 of 16, and mutants catch 29 of 30 and 18 of 20 in control logic (commit 4c15bff). The unit tests are not part of the mutant check, which runs the bench alone.

Sign-off's crossing check passes 13 of 13 with the synchroniser entry from u_ahb_slave.live_q. The live_q path reads 204 ps against its 0.8 ns bound at SS (595.8 ps of slack).

Slice
-----

r32's flat timing read hold -1.9 ps at FF inside u_slice0 and u_slice1 on scan paths that the slice alone met at +1.3 ps. A trial on the r31 slice showed that the clock pin's input transition, from 5 to 60 ps, leaves the slice's hold unchanged, so the loss is not the pin's slew. The slice's ECO stage now gives the cells on every path under 8 ps of hold at SS or FF their RVT flavour where setup at SS keeps 30 ps. The flavours share one layout, so no wire changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r33
   * - hold at FF, slice sign-off
     - +1.3 ps
     - +8.1 ps
   * - setup at SS, slice sign-off
     - +15.8 ps
     - +15.8 ps
   * - cells swapped for hold
     -
     - 77 in two rounds
   * - endpoints under 8 ps of hold at FF, flow extraction
     - 76
     - 0

Stage times: ECO 76 s, final 50 s, views about 55 s a corner. `signoff run -j 3 signoff/txs_slice.toml --record` at commit 0b88573: SIGNOFF PASS, 28 checks, setup +15.8 ps, hold +8.1 ps, mutants 30 of 30 and 19 of 20, IR 0.221%.

Top
---

After two branch rounds the top's registers that face the slices spread over 75 to 84 ps at SS in r31's tree, up to 55 ps from the boundary mean, and the ECO could only delay the early ones. A third round now takes each slice's boundary time (its pin's arrival plus its insertion delay), aims a register that faces several slices at their mean, and gives a clock gate whose facing registers lie more than 20 ps off, or a group of such registers on an ungated leaf, a branch of its own. On the new placement it found 40 groups, 35 of them off, and added 32 leaf buffers.

.. list-table:: Facing registers at SS after the clock tree, flow estimate
   :header-rows: 1

   * - Slice
     - r31 spread / farthest from the boundary mean
     - r33
   * - u_slice0
     - 75.3 / 39.0 ps
     - 55.7 / 28.2 ps
   * - u_slice1
     - 83.9 / 49.0 ps
     - 55.0 / 28.9 ps
   * - u_slice2
     - 82.8 / 55.0 ps
     - 53.5 / 30.9 ps
   * - u_slice3
     - 77.0 / 51.7 ps
     - 53.1 / 28.1 ps

A first run of the round stopped in its branch report on a leaf whose registers had all gone to facing buffers and which the clean-up had removed. The report now passes over removed leaves (commit cb478f9).

`make top-final top-gds top-views` from synthesis. Each stage, in seconds: synthesis 26, grid 112, placement 119, clock tree 437, global routing 1,450, detailed routing 3,140, ECO 6,704 (two rounds), final 156, GDS 34. Detailed routing went through 17,088, 2,211, 1,199, 28, 5, 4, 4 and 0 violations. The ECO's clock round added 173 cells and routed to 0 markers, and the timing round 60 cells (delayed early port registers and hold repair), also to 0 markers.

.. list-table:: Flow extraction, setup at SS / hold at FF
   :header-rows: 1

   * - Database
     - Figures
   * - global route, after repair
     - -21.0 / +9.6 ps (u_reset_control.u_mbist_mode_sync to host_ready and host_free_valid), no overflow
   * - route
     - -37.5 / -0.1 ps
   * - ECO clock round, after swaps
     - +24.0 / -18.7 ps
   * - ECO timing round, edited
     - +24.0 / +5.1 ps; port skew 48.3 ps at SS, 0 of 870 over 55.55 ps
   * - final, after fill
     - +20.3 / +0.7 ps; no hold swap

`signoff run -j 10 signoff/txs_top.toml --record` at commit 26d0b63 on this database::

    FAIL  ir           1 of 2 items passed, 1326 s
            fail drop/VDD: 1.8846 % (at most 1.8), 13.2 mV at delaybuf_2_fab_clk (1.674, 98.55)
    SIGNOFF FAIL txs_top (not signed off): 28 passed; failed: ir
    figures: ... cell_area_um2=7126.3 ... power_mw=170.76 period_ns=1.111 setup_slack_ns=0.020308 hold_slack_ns=0.000737 timed_endpoints=64877 exceptions=18

Every other check passes: slack (setup +20.3 ps at SS, hold +0.7 ps at FF), clocks (clock slew 56.1 ps, port skew 49.3 ps), electrical, crossings 13 of 13, drc on 287 of 1,431 windows, lvs, routing, grid, levels, bench, mutants and the rest. VSS reads 1.347%.

The VDD miss lies on one rail. The VDD rail at y = 98.55 um, the first above the control-queue SRAM in the west column, reaches the straps only near x = 40 um, and its voltage falls linearly from there to the west edge (0.6980 V at x = 39 um, 0.6868 V at x = 1.7 um), while the rails beside it stay above 0.6969 V. The relaid top placed the slave's fab_clk delay buffers and its address clock gate at the west end of that rail. r32's placement put no such load there and read 1.448% at the descriptor SRAM. The fix belongs in the grid stage, with a strap or via stack over that rail in the west column, and it needs the top laid out again from the grid stage, which this run does not include.

Project checks
--------------

`make sim` on r33's netlists passes: 34 top chains (the fab_clk chain now holds 125 flops with the two new registers), the slice's six, memory BIST on 18 macros, and no control output unknown in 900 core_clk cycles from E6 on the RTL and the netlist.

`make phys-floorplan` on r33 (sign-off parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - Boundary
     - r27
     - r32
     - r33
   * - u_slice0
     - 69.7 ps
     - 62.7 ps
     - 54.3 ps
   * - u_slice1
     - 54.7 ps
     - 74.3 ps
     - 57.9 ps
   * - u_slice2
     - 59.7 ps
     - 95.5 ps
     - 55.0 ps
   * - u_slice3
     - 70.8 ps
     - 83.3 ps
     - 52.6 ps

Three boundaries now lie within 55.6 ps of their mean, and u_slice1 misses by 2.3 ps, with u_register_core.cfg_rdata_q[41] in the west column the farthest. The facing round judges the registers by their clock gate, and the register core's cfg_ registers face every slice at once, so they aim at the mean of four boundary times that differ by up to 24 ps.

`make phys-timing` on r33 meets setup and hold in func, shift and mbist at SS and FF. Flat hold at FF reads +0.7 ps, on the top's own payload chain as at sign-off, and +4.3 ps at worst inside the slices (u_slice3's credit and configuration registers), 3.8 ps under the slice's own +8.1 ps.

.. list-table:: Flat timing, func
   :header-rows: 1

   * - Figure
     - r32
     - r33
   * - setup at SS
     - +7.0 ps
     - +19.3 ps
   * - hold at SS
     - +3.7 ps
     - +6.5 ps
   * - hold at FF
     - -1.9 ps on 11 endpoints inside u_slice0 and u_slice1
     - +0.7 ps (top), +4.3 ps inside the slices

`make phys-ir` passes every slice instance at 1.25 times peak (at most 1.947%, u_slice2 VDD).

Open after this run: the top's IR miss on VDD, and the clock window at the u_slice1 boundary, both on the pending list. No `make signoff` has run in one piece from a clean checkout.
