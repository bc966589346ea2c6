Hwange-TXS integration notes
============================

Hwange-TXS is the transmit QoS flit scheduler of one network port. It serves 96 connection streams held in four instances of the slice partition txs_slice, and its top, txs_top, picks one stream or host control flit every six cycles of core_clk and sends a six-beat frame of 256-bit beats to the link layer, 153.6 Gb/s of payload at 900 MHz. The design is given in the Hwange-TXS specification and what is seen at its ports and registers in the Hwange-TXS interface. These notes give what the chip needs to place, clock, power and test it.

The slice passes sign-off on its frozen outline (r11). The top's latest whole sign-off run is r23, which left slack, clocks, electrical and ir open, as listed under Open items. Top figures are those of the latest recorded run that measured them, named beside each, and they are replaced by the release run's figures. Every timing figure through an SRAM rests on typical-only models and every power and IR figure on estimated SRAM power, and both kinds are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Pin
     - Period in func and mbist
     - Period in shift
     - Setup uncertainty
   * - core_clk
     - link PLL, in the keep-out
     - south edge, beside the PLL keep-out
     - 1.111 ns (900 MHz)
     - 10 ns
     - 33 ps
   * - fab_clk
     - AHB-Lite fabric
     - west edge
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps
   * - tap_tck
     - chip test controller
     - west edge
     - 20 ns
     - 20 ns
     - 60 ps

The three clocks are asynchronous to each other. Hold uncertainty is 10 ps on each, with 5% on-chip variation. core_clk is taken from the link PLL that the chip places in the keep-out (Floorplan in the Hwange-TXS specification). fab_clk is the clock of the AHB-Lite fabric, whose slave side and register crossing it runs (Clocks, resets and modes in the Hwange-TXS specification), and tap_tck is the test clock of the TAP from the chip's test controller, at 50 MHz at most (Clocks and resets in the Hwange-TXS interface). The logic on each clock and the modes are given in Clocks, resets and modes in the Hwange-TXS specification.

Timing is signed off at SS, and hold also at FF. Sign-off times every mode at all three corners of the table, whose conditions are those of the ASAP7 standard-cell Liberty files.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - TT
     - 0.70 V
     - 25 C
     - power, static IR drop and clock slew
   * - FF
     - 0.77 V
     - 0 C
     - hold

.. list-table:: Clock arrival at the registers from the clock pin, min, mean and max (spread)
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
     - Run
   * - slice, its 2,502 port registers
     - 241.2, 268.1, 310.7 ps (69.5 ps)
     - not measured
     - 156.8, 173.9, 192.0 ps (35.2 ps)
     - r11
   * - top, its own 9,643 core_clk registers
     - 504.8, 562.9, 627.0 ps (122.2 ps)
     - 379.7, 430.3, 484.1 ps (104.5 ps)
     - 311.8, 357.7, 411.8 ps (100.0 ps)
     - r23
   * - top, the slices' port registers in place
     - 552.1 to 671.2 ps (119.1 ps)
     - not measured
     - not measured
     - r23
   * - top, its 127 fab_clk registers
     - 206.0, 214.6, 229.3 ps (23.3 ps)
     - 147.4, 154.7, 170.0 ps (22.7 ps)
     - 114.2, 122.4, 137.6 ps (23.3 ps)
     - r23
   * - top, its 49 tap_tck registers
     - 122.2, 124.1, 136.9 ps (14.7 ps)
     - 91.6, 93.0, 102.7 ps (11.1 ps)
     - 74.8, 76.0, 84.2 ps (9.4 ps)
     - r23

The top's own registers are read from r23's sign-off, which gives the same arrivals in every mode, and the slices' port registers in place from the flat timing of r23's database. The slice figures were measured on r11's routed slice with make slice-port-clocks (r18), with no driver on the slice's clock pin. The mean over all 5,407 slice registers is 277.6 ps at SS and 176.1 ps at FF. The top drives each slice's clock pin 268.1 ps ahead of the mean of its own registers, as Clock tree in the Hwange-TXS specification derives.

core_clk enters at the east end of the south pin row, at x = 480.9 um on M5 (r23), about 2.5 um west of the keep-out, so that the PLL reaches it over a short route. The constraints define it by its period alone, so they assume a 50% duty cycle, and they model neither source latency nor jitter beyond the clock uncertainty. The top's timing therefore expects the following of the PLL:

* It drives the pin at least as strongly as BUFx2_ASAP7_75t_R, which the constraints set on every input.
* Port budgets are counted from the clock arrival at the top register nearest the mean, 562.9 ps after the pin at SS, 430.3 ps at TT and 357.7 ps at FF (r23). The chip's registers on the host, egress and credit interfaces must therefore be clocked at that arrival.
* Its period jitter and the chip's skew to those registers fit within the 33 ps of setup and 10 ps of hold uncertainty.
* Every core_clk register and SRAM samples on the rising edge, so the duty cycle enters only the minimum pulse width, which kept 430.8 ps of slack at SS (r23).
* In shift the pin takes the tester's 100 MHz clock, and the chip must be able to select it in place of the PLL.

fab_clk must also clock the AHB-Lite master, because the ahb\_ budgets are counted from the fab_clk register nearest the mean, 213.9 ps after the pin at SS, 154.0 ps at TT and 122.9 ps at FF (r23). Its source must meet the first three points above, within fab_clk's own uncertainty.

tap_tck enters on the west edge below the control queue. Its 49 registers all belong to the TAP. The latest is the register that drives tap_tdo, which is clocked on the falling edge as IEEE 1149.1 gives, and the other 48 lie within 2.8 ps of each other (r23). The top expects the following of the tap_tck source:

* A period of 20 ns or longer in every mode, with the 50% duty cycle that the constraints assume. The duty cycle matters here, because tap_tdo is launched on the falling edge, so a short low phase takes time from its output budget.
* tap_tms and tap_tdi are sampled on the rising edge. The tap\_ budgets of Ports and pins are counted from the TAP register nearest the mean, 123.9 ps after the pin at SS, 93.0 ps at TT and 76.0 ps at FF (r23).
* It drives the pin at least as strongly as BUFx2_ASAP7_75t_R, and its jitter fits within tap_tck's uncertainty.
* It needs no phase relation to core_clk. MBIST_CTRL reaches core_clk and DONE returns to tap_tck through synchronizers, and every path between the two clocks is bounded by one core_clk period.
* In shift the TAP is not scanned and is held in reset by tap_trst_n, so tap_tck can stand still.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Release
     - First live edge
   * - core_rst_n
     - core_clk
     - through a two-stage reset synchronizer
     - E6
   * - fab_rst_n
     - fab_clk
     - through a two-stage reset synchronizer
     - F3
   * - tap_trst_n
     - tap_tck
     - asynchronous
     - the next tap_tck edge

All three resets are active low and asserted asynchronously. E1 is the first core_clk edge that samples core_rst_n high, and F1 the same for fab_clk, as defined in Clocks and resets in the Hwange-TXS interface. Each clock must run while its reset is asserted, because every register outside the synchronizers and the TAP has a synchronous reset. The core reset passes three register stages before the slice logic, which is reset at the fourth core_clk edge after core_rst_n falls. core_rst_n must therefore stay low for at least four core_clk edges.

No order is required among the three resets. At power-up all three are asserted, and tap_trst_n must be among them, because MBIST_CTRL powers up unknown and a set MODE bit holds the core in reset. tap_trst_n can be held low whenever the TAP is not in use. The testbench releases tap_trst_n, then fab_rst_n, then core_rst_n.

.. list-table:: Reset of one domain alone, at the ports
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - core_rst_n
     - host_ready, host_free_valid and egr_valid fall at once, crd_valid is ignored and a frame on egress is cut short. AHB-Lite accesses to core_clk registers end with ERROR. The fab_clk registers and the descriptor SRAM keep their contents.
     - A host beat and a credit return are taken at E6, and a credit return at E5 is lost. Accesses to core_clk registers complete normally at most 8 fab_clk cycles after E6.
   * - fab_rst_n
     - ahb_hreadyout is high and ahb_hresp is OKAY, and no transfer is taken. Core traffic carries on, and a core-register request in flight is dropped.
     - An address phase at F3 is taken, including one to a core_clk register.
   * - tap_trst_n
     - tap_tdo is low. MBIST_CTRL clears, which aborts a running BIST, and the core restarts from its reset state.
     - The TAP moves from Test-Logic-Reset as IEEE 1149.1 gives.

While MBIST_CTRL.MODE holds the core, the host, egress and credit ports behave as in a core reset. With each core reset the link partner resets its side of the credit exchange and sends every stream's initial credits again from E6 (see Credit return in the Hwange-TXS interface). The descriptor memory is cleared by no reset and is unknown after power-up. Software must write the descriptor of every valid stream before enabling it.

Ports and pins
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Side
     - Delay outside
   * - host_valid, host_data[255:0], host_stream[6:0], host_ctrl
     - core_clk
     - north
     - 500 ps in
   * - host_ready, host_free_valid, host_free_stream[6:0]
     - core_clk
     - north
     - 500 ps out
   * - egr_valid, egr_data[255:0], egr_sof
     - core_clk
     - south
     - 444 ps out
   * - egr_ready
     - core_clk
     - south
     - 444 ps in
   * - crd_valid, crd_data[15:0]
     - core_clk
     - south
     - 555 ps in
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - fab_clk
     - west
     - 800 ps in and out
   * - tap_tms, tap_tdi, tap_tdo
     - tap_tck
     - west
     - 4 ns in and out
   * - scan_in[33:0], scan_out[33:0]
     - core_clk, fab_clk for chain 33
     - west
     - 2 ns in and out in shift

scan_en, scan_mode, the three resets, fab_clk and tap_tck are on the west edge, and core_clk is on the south edge. Every minimum delay is 0. Inputs are driven by BUFx2_ASAP7_75t_R and outputs load 5 fF. In func and mbist the scan ports keep 20% of the period outside (222 ps of core_clk, 400 ps of fab_clk), and the reset inputs carry a maximum delay of one core_clk period from the port with no hold check. The budgets and their reasons are in Top port budgets in the Hwange-TXS specification, and the behaviour of each port in the Hwange-TXS interface.

The host pins sit together in the middle of the north edge at a 0.48 um pitch on M5, over the ingress skid buffer. On the south edge crd\_, egr\_ and core_clk follow each other from west to east at a 0.48 um pitch on M5 and end about 2.5 um west of the keep-out. On the west edge, on M4, fab_clk, fab_rst_n and the ahb\_ pins lie above the control queue at a 0.96 um pitch, and core_rst_n, the tap\_ and the scan pins below it at 0.576 um. The east edge has no pins, and no pin lies along the keep-out.

The slice's ports are all on core_clk, and each boundary path is one register-to-register cycle with 40% of the period outside the slice (444 ps in func and mbist, 4 ns in shift). The 272 ing\_ pins spread along the slice's north edge, and the other 393 signal pins lie within the west 60 um of its south edge, all on M5. The power pins are on M6. The slice pin order is listed in the generated table Slice pin order, and the slice's port timing is given in Slice partition ports in the Hwange-TXS interface.

Floorplan and PLL keep-out
--------------------------

On the frozen outline (r11, r12) the top is 523.37 by 261.63 um. The four slices, u_slice0 to u_slice3 from west to east, are 111.888 by 195.75 um each and stand in one row at a 121.824 um pitch, 9.936 um apart. The PLL keep-out is 40 by 40 um in the south-east corner, from x = 483.37 to 523.37 um and y = 0 to 40 um, under u_slice3. In the top it is a placement blockage and a routing blockage on M1 to M7, and only M8 and M9 power straps cross it. See Floorplan and Frozen outline in the Hwange-TXS specification.

The bump at (511.684, 30.815) um is the one site of the core array whose pad lies over the keep-out. It feeds the PLL. M8 and M9 stay 1 um clear of its pad, which lands on no core shape. Its connection to the PLL belongs to the chip, which can take the PLL's ground from the core VSS straps that cross the keep-out outside the pad. No other pad touches the keep-out.

Supply
------

Core VDD and VSS enter from bumps with 16 um pads on a 50 um grid centred on the die, 11 columns from x = 11.684 um and 5 rows from y = 30.815 um. Counting columns and rows from 0 at the south-west, a site is VDD where its column and row numbers add up to an even number, and VSS otherwise. The PLL takes the VDD site in column 10 of row 0, which leaves the core 27 VDD and 27 VSS bumps (r18). Each core bump must be joined only to the M9 straps of its own rail under its pad. Sign-off places 432 VDD and 316 VSS sources on those straps (r25), generated from the power grid stage's bump table. The 0.5 um straps under a pad carry sources too, and more of them fall under VDD pads than under VSS pads.

From the bumps down, the grid is built as follows:

* M9 (vertical) and M8 (horizontal) carry power only, in 2.0 um straps that alternate VDD and VSS every 5 um, 2.5 um either side of each bump column and row, with a 0.5 um strap of each rail midway between them. Every pad covers two 2.0 um straps of each rail.
* M7 pairs every 10.8 um join M8 to the slices' M6 power pins, to the top's own M6 straps and to the denser grids over the two top SRAMs.
* Each slice's power pins are its M6 straps, which feed its M5 straps and M1 and M2 rails.

Widths, pitches and via rules are in Power grid in the Hwange-TXS specification. The IR limit is 3% per rail at 1.25 times peak power, split as 0.6% inside a slice and 1.8% at the top (see IR drop in the Hwange-TXS specification).

.. list-table:: Power and static IR drop (estimates)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at TT on the peak workload
     - 34.28 mW a slice, 30.26 mW of it the macros, and 168.5 mW for the top with its slices
     - r11, r23
   * - drop inside a slice, against 0.6%
     - VDD 0.181%, VSS 0.187%
     - r11
   * - drop at each slice instance from the bumps, at 1.25 times peak, against 3%
     - at most 2.333% (u_slice2 VDD), u_slice3 beside the keep-out 1.515% VDD and 1.913% VSS
     - r23
   * - drop of the top grid at the workload's power, against 1.8%
     - VDD 2.04% at the descriptor SRAM, VSS 1.50%
     - r23

Scan
----

Scan is full mux-D scan on SDFH flops. Their output inverts, and a chain of odd length returns its input inverted. Every flop is on a chain except the reset synchronizer stages, the other synchronizer first stages and the TAP. Clock gates take scan_en as test enable, and gated registers shift. See Scan in the Hwange-TXS interface.

.. list-table:: Scan chains
   :header-rows: 1

   * - Scan port at the top
     - Chain
     - Clock
     - Flops
     - Run
   * - 6s for u_slice s
     - slice chain 0
     - core_clk
     - 901
     - r11
   * - 6s+1
     - slice chain 1
     - core_clk
     - 901
     - r11
   * - 6s+2
     - slice chain 2
     - core_clk
     - 901
     - r11
   * - 6s+3
     - slice chain 3
     - core_clk
     - 901
     - r11
   * - 6s+4
     - slice chain 4
     - core_clk
     - 901
     - r11
   * - 6s+5
     - slice chain 5
     - core_clk
     - 898
     - r11
   * - 24 to 31
     - top, one chain each
     - core_clk
     - 1,071 each
     - r18
   * - 32
     - top
     - core_clk
     - 1,068
     - r18
   * - 33
     - top
     - fab_clk
     - 122
     - r18

The lengths are those of the placement reports, r11's for the slice (5,403 flops) and r18's for the top (9,636 core_clk and 122 fab_clk flops), on which r23 is built. The chains are stitched at placement, so the release run's reports replace them.

.. list-table:: Test setup in shift
   :header-rows: 1

   * - Ports
     - Setting
   * - scan_mode, scan_en
     - 1
   * - core_clk
     - 10 ns (100 MHz at most) from the tester, chains 0 to 32
   * - fab_clk
     - 10 ns (100 MHz at most) from the tester, chain 33
   * - tap_tck
     - not used, timed at 20 ns
   * - scan_in, scan_out
     - budgets as in Ports and pins, counted from the register nearest the mean of each clock
   * - core_rst_n, fab_rst_n
     - held low, since scan_mode takes the reset synchronizers out of the path
   * - tap_trst_n
     - held low
   * - functional inputs
     - constant (0, and ahb_hready 1, in the scan simulation)

core_clk and fab_clk are timed as asynchronous clocks in shift as well, and no chain crosses between them. The scan simulation drives both from one 100 MHz clock, changes scan_in and samples scan_out on the falling edge. The slice's own shift constraints set scan_mode and scan_en to 1 and core_clk to 10 ns as well. scan_mode also forces MBIST_CTRL.MODE to 0. The longest chain holds 1,071 flops and loads in 10.71 us at 100 MHz (r18).

In shift, r23's sign-off reads +5,668.2 ps of setup at SS, and hold at FF misses by the same 8.9 ps at the control queue SRAM's write data as in func (see Open items). The slice has +5,361 ps of setup at SS and +3.6 ps of hold at FF in shift (r11). Capture (scan_mode 1 with scan_en 0) is not one of the signed-off modes, and its timing is not covered by sign-off. Scan shift passes in simulation through all 34 chains on r23's final top netlist with the final slice, each chain's length matching its placement report.

Memory BIST
-----------

Memory BIST runs March C- with a solid and a checkerboard background on all 18 macros in parallel at core_clk speed, driven through the TAP. The TAP has a 4-bit instruction register, and codes not listed select BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE, selected at TAP reset
     - 32 bits, 0x1A51_C001
   * - 1000
     - MBIST_CTRL
     - 2 bits, [0] MODE and [1] START, 0 after TAP reset, updated in Update-DR
   * - 1001
     - MBIST_STATUS
     - 19 bits, captured in Capture-DR, [0] DONE and [18:1] FAIL
   * - 1111
     - BYPASS
     - 1 bit

FAIL bit 4s+b is payload bank b of u_slice s, bit 16 the descriptor memory and bit 17 the control queue. A test runs as follows:

#. Reset the TAP with tap_trst_n or five tap_tck cycles with tap_tms high.
#. Load MBIST_CTRL with 01. A few core_clk cycles after Update-DR the core is held in reset, STATUS.CORE_LIVE reads 0 and core-register accesses end with ERROR.
#. Load MBIST_CTRL with 11. The rise of START is taken once.
#. Read MBIST_STATUS until DONE is 1. Each FAIL bit then tells whether its macro failed. DONE and FAIL read 0 before and during the test.
#. Load MBIST_CTRL with 00. The core leaves reset as after a core reset, with E1 at the first core_clk edge that sees the cleared MODE, and is live from E6.

A fall of MODE, by the TAP or by tap_trst_n, aborts a running test. The descriptor memory contents and the link credits are lost. Software must write the descriptors and stream registers again, and the link partner must send its initial credits again. The sequence is given in full in Memory BIST and TAP in the Hwange-TXS interface.

The controller makes one memory operation a cycle and ten a word for each background. A 256-word payload SRAM takes 2 x 10 x 256 = 5,120 core_clk cycles, the descriptor memory 2,560 and the control queue 1,280. START reaches the controllers through its two-stage synchronizer, the sequencer's register and the slice's register, and DONE returns through the slice's and the sequencer's registers. DONE therefore rises in core_clk about 5,127 cycles after the Update-DR of START, 5.70 us at 900 MHz, and reaches MBIST_STATUS two to three tap_tck cycles later, 60 ns at most at 50 MHz. The interface bounds the test at 12,000 cycles. The simulation on the netlists read DONE 6,115 core_clk cycles after START, a figure that includes its TAP polling (r13, and the same on r23's netlists), and the test passes on r23's final top netlist with the final slice, with a planted fault found on each macro's own FAIL bit.

SRAM models
-----------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Words x bits
     - Power for IR
   * - fakeram_256x128
     - 16, four in each slice
     - 256 x 128
     - 5 mW each
   * - fakeram7_128x64
     - 1, descriptor memory
     - 128 x 64
     - 4 mW
   * - fakeram7_64x256
     - 1, control queue
     - 64 x 256
     - 4 mW

The fakeram Liberty files are characterised at the TT conditions alone. They are used at every corner with a 10% derate on their arcs, and every timing figure through a macro is an estimate. The models carry no characterised power, and power and IR use the estimates above. The slice's sign-off counted 30.26 mW for its four macros at TT (r11), more than the 20 mW of the estimate, since the nominal internal power in the fakeram Liberty files is counted as well. The kit has no layout for the macros, and they are empty cells in both GDS files. The behavioural models used in simulation are the project's own, given in Memories in the Hwange-TXS specification. When the real macros replace them, timing, power and IR have to be closed again.

Hand-off views
--------------

make handoff builds the views of both levels from their final databases into build/handoff/txs_slice and build/handoff/txs_top. In the table, LEVEL stands for txs_slice or txs_top.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Mode
   * - layout
     - LEVEL.gds
     - all
     - all
   * - abstract
     - LEVEL.lef
     - all
     - all
   * - timing model
     - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - SS, TT, FF
     - func
   * - netlist without physical-only cells
     - LEVEL.v
     - all
     - all
   * - netlist with physical-only cells and supply pins
     - LEVEL_phys.v
     - all
     - all
   * - parasitics
     - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - SS, TT, FF
     - all
   * - constraints
     - LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_mbist.sdc
     - all
     - func, shift, mbist

The slice's views come from r11's final database, and the top's from the release run. The timing models are written from the extracted final database with ideal input drive and carry no power. The three SPEF files of a level hold the same extraction, because the kit has one set of extraction rules. The SRAMs are empty cells in the GDS (see SRAM models). The IR maps at 1.25 times peak power go with the views, and r23's top map on VDD is runs/img/txs_top_ir_vdd.png.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Run
   * - top sign-off
     - SIGNOFF OPEN, 25 checks passed, slack, clocks, electrical and ir open
     - r23
   * - top setup at SS
     - -1.4 ps on 2 endpoints from u_reset_control.func_live_q, whose north loads cross the slice row. Flat timing reads -33.1 ps on 5 endpoints in func.
     - r23
   * - top hold
     - -8.9 ps at FF on 5 endpoints (-16.1 ps in all), the worst at the control queue SRAM's write data. Flat timing reads -13.6 ps at FF on 655 endpoints, nearly all across the slice boundary into u_slice0's writer data registers.
     - r23
   * - top slew
     - 25 pins over 320 ps at SS, worst 401.4 ps
     - r23
   * - top clocks
     - port skew 58.1 ps at SS against 55.55 ps on 23 of 871 port registers, clock slew at TT 81.1 ps against 60 ps on 35 of 9,819 clock pins
     - r23
   * - clock window at the slice boundaries
     - the registers on both sides of each boundary lie 60.0 to 94.8 ps from their mean against 55.6 ps, the slice clock pins arriving 30 to 66 ps late
     - r23
   * - top IR (estimate)
     - VDD 2.04% and VSS 1.50% against 1.8%, the VDD worst at the descriptor SRAM, which stands under a VSS bump. Every slice instance passes at 1.25 times peak, worst 2.333% (u_slice2 VDD).
     - r23
   * - top ECO
     - threshold swaps only. An ECO with new cells costs about one full detailed route of the top.
     - r23
   * - slice-row crossings
     - 27 nets in 11 classes, all on M7. The distributor's control-queue counters and the north loads of func_live_q still cross.
     - r18, r23
   * - slice hold margin
     - +1.4 ps at FF on the mbist_mode input, +2.0 ps inside the slice
     - r11
   * - slice utilization
     - 53.0% against 54%, inside the floorplan check's one point
     - r11
   * - simulation on the final netlists
     - scan through all 34 chains, BIST on the 18 macros with a planted fault found in each, and the four-state check pass
     - r23
   * - sizes
     - slice 36,961 cells after synthesis against 25,000 planned, top 28,510 after synthesis and 46,172 routed against 12,000, about 185,000 placed instances against 112,000
     - r01, r11, r23
   * - bench mutants
     - slice 29 of 30 killed (19 of 20 in control logic), top 29 of 30 (18 of 20). Each survivor is out of reach from the ports or moves only a cycle that the Hwange-TXS interface leaves free.
     - CI
