Hwange-TXS integration notes
============================

Hwange-TXS is the transmit QoS flit scheduler of one network port. It serves 96 connection streams held in four instances of the slice partition txs_slice, and its top, txs_top, picks one stream or host control flit every six cycles of core_clk and sends a six-beat frame of 256-bit beats to the link layer, 153.6 Gb/s of payload at 900 MHz. The design is given in the Hwange-TXS specification and what is seen at its ports and registers in the Hwange-TXS interface. These notes give what the chip needs to place, clock, power and test it.

The slice passes sign-off on its frozen outline with 28 checks (r35), and the top with 29 checks (r36). Both runs are recorded in runs/signoff.csv. The design is not signed off, because no `make signoff` has run in one piece from a clean checkout and the port-register clock window at the u_slice1 and u_slice2 boundaries is missed. That window and the flat timing of both netlists are checks of the project's own, outside sign-off (see Open items). Top figures are those of the run named beside each; the clock arrivals, budgets and macro figures below are still r28's, on the RTL before the mends, and they are replaced by the release run's figures. Every timing figure through an SRAM rests on typical-only models and every power and IR figure on estimated SRAM power, and both kinds are estimates.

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

The top meets setup and hold in func, shift and mbist at all three corners, and its port skew and clock slew are within their limits. The figures of func and mbist are below, and those of shift are under Scan.

.. list-table:: Top timing at sign-off
   :header-rows: 1

   * - Check
     - Result
     - Limit
     - Run
   * - setup at SS
     - +18.4 ps, into the control queue copy (u_distributor.g_copy[4].data_q[14])
     - no violation
     - r36
   * - hold
     - +3.5 ps at SS, +6.5 ps at TT, +4.0 ps at FF
     - no violation
     - r36
   * - port skew, core_clk
     - 48.0 ps at SS, 40.8 ps at TT, 36.8 ps at FF, over 867 port registers
     - 55.55 ps
     - r36
   * - port skew, fab_clk
     - 95.4 ps at SS, 81.9 ps at TT, 73.4 ps at FF, over 120 port registers
     - 100 ps
     - r36
   * - clock slew at TT
     - 49.1 ps at worst (u_register_core.cfg_rdata_q[90]), none of 9,821 register clock pins over
     - 60 ps
     - r36

The worst clock leaf meets its limit because the ECO stage ends by giving the driver of any register clock leaf over 57 ps its SLVT flavour (r28).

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
     - 506.5, 566.2, 658.0 ps (151.5 ps)
     - 390.6, 431.7, 510.8 ps (120.2 ps)
     - 321.1, 358.2, 428.0 ps (106.9 ps)
     - r28
   * - top, the slices' port registers in place
     - means 591.8 to 607.7 ps, each slice's spread 69.5 ps
     - not measured
     - not measured
     - r27, r28
   * - top, its 127 fab_clk registers
     - 206.7, 219.5, 264.7 ps (58.0 ps)
     - 147.7, 158.0, 197.3 ps (49.6 ps)
     - 115.9, 124.7, 159.7 ps (43.8 ps)
     - r28
   * - top, its 49 tap_tck registers
     - 123.7, 125.6, 138.2 ps (14.4 ps)
     - 92.8, 94.2, 103.8 ps (11.0 ps)
     - 75.7, 77.0, 85.1 ps (9.3 ps)
     - r28

The top's own registers are read from r28's sign-off, which gives the same arrivals in every mode. The slices' port registers in place are read by make phys-floorplan on r27's database, and r28 reads the same. The slice figures were measured on r11's routed slice with make slice-port-clocks (r18), with no driver on the slice's clock pin. The mean over all 5,407 slice registers is 277.6 ps at SS and 176.1 ps at FF. The top drives each slice's clock pin 268.1 ps ahead of the mean of its own registers, as Clock tree in the Hwange-TXS specification derives.

core_clk enters at the east end of the south pin row, at x = 480.9 um on M5 (r28), about 2.5 um west of the keep-out, so that the PLL reaches it over a short route. The constraints define it by its period alone, so they assume a 50% duty cycle, and they model neither source latency nor jitter beyond the clock uncertainty. The top's timing therefore expects the following of the PLL:

* It drives the pin at least as strongly as BUFx2_ASAP7_75t_R, which the constraints set on every input.
* Port budgets are counted from the clock arrival at the top register nearest the mean, 566.2 ps after the pin at SS, 431.7 ps at TT and 358.2 ps at FF (r28). The chip's registers on the host, egress and credit interfaces must therefore be clocked at that arrival.
* Its period jitter and the chip's skew to those registers fit within the 33 ps of setup and 10 ps of hold uncertainty.
* Every core_clk register and SRAM samples on the rising edge, so the duty cycle enters only the minimum pulse width, which kept 462.0 ps of slack at SS (r28).
* In shift the pin takes the tester's 100 MHz clock, and the chip must be able to select it in place of the PLL.

fab_clk must also clock the AHB-Lite master, because the ahb\_ budgets are counted from the fab_clk register nearest the mean, 219.7 ps after the pin at SS, 157.1 ps at TT and 124.4 ps at FF (r28). Its source must meet the first three points above, within fab_clk's own uncertainty.

tap_tck enters on the west edge below the control queue. Its 49 registers all belong to the TAP. The latest is the register that drives tap_tdo, which is clocked on the falling edge as IEEE 1149.1 gives, and the other 48 lie within 3.0 ps of each other at SS (r28). The top expects the following of the tap_tck source:

* A period of 20 ns or longer in every mode, with the 50% duty cycle that the constraints assume. The duty cycle matters here, because tap_tdo is launched on the falling edge, so a short low phase takes time from its output budget.
* tap_tms and tap_tdi are sampled on the rising edge. The tap\_ budgets of Ports and pins are counted from the TAP register nearest the mean, 125.6 ps after the pin at SS, 94.2 ps at TT and 77.0 ps at FF (r28).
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

All three resets are active low and asserted asynchronously. E1 is the first core_clk edge that samples core_rst_n high, and F1 the same for fab_clk, as defined in Clocks and resets in the Hwange-TXS interface. Each clock must run while its reset is asserted, because every register outside the synchronizers, the TAP and the held crossing data has a synchronous reset. The core reset passes three register stages before the slice logic, which is reset at the fourth core_clk edge after core_rst_n falls. core_rst_n must therefore stay low for at least four core_clk edges.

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
     - ahb_hreadyout is high and ahb_hresp is OKAY, and no transfer is taken. Core traffic carries on. A core-register write in flight may land or not, a read in flight has no effect, and neither is acknowledged.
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

The slice's ports are all on core_clk, and each boundary path is one register-to-register cycle with 40% of the period outside the slice (444 ps in func and mbist, 4 ns in shift). The 272 ing\_ pins spread along the slice's north edge, and the other 393 signal pins lie within the west 60 um of its south edge, all on M5. The power pins are on M6. Hold at FF is +1.4 ps on the slice's mbist_mode input and +2.0 ps inside the slice (r11). The slice pin order is listed in the generated table Slice pin order, and the slice's port timing is given in Slice partition ports in the Hwange-TXS interface.

Floorplan and PLL keep-out
--------------------------

On the frozen outline (r11, r12), which r28 keeps, the top is 523.37 by 261.63 um. The four slices, u_slice0 to u_slice3 from west to east, are 111.888 by 195.75 um each and stand in one row at a 121.824 um pitch, 9.936 um apart. The routed slice fills 53.0% of its core against the specification's 54%, within the one point either side that the floorplan check accepts (r11). The PLL keep-out is 40 by 40 um in the south-east corner, from x = 483.37 to 523.37 um and y = 0 to 40 um, under u_slice3. In the top it is a placement blockage and a routing blockage on M1 to M7, and only M8 and M9 power straps cross it. See Floorplan and Frozen outline in the Hwange-TXS specification.

The bump at (511.684, 30.815) um is the one site of the core array whose pad lies over the keep-out. It feeds the PLL. M8 and M9 stay 1 um clear of its pad, which lands on no core shape. Its connection to the PLL belongs to the chip, which can take the PLL's ground from the core VSS straps that cross the keep-out outside the pad. No other pad touches the keep-out.

Supply
------

Core VDD and VSS enter from bumps with 16 um pads on a 50 um grid centred on the die, 11 columns from x = 11.684 um and 5 rows from y = 30.815 um. Counting columns and rows from 0 at the south-west, a site is VDD where its column and row numbers add up to an even number, and VSS otherwise. The PLL takes the VDD site in column 10 of row 0, which leaves the core 27 VDD and 27 VSS bumps (r26). Each core bump must be joined only to the M9 straps of its own rail under its pad. Sign-off places 432 VDD and 316 VSS sources on those straps (r28), generated from the power grid stage's bump table. The 0.5 um straps under a pad carry sources too, and more of them fall under VDD pads than under VSS pads.

From the bumps down, the grid is built as follows:

* M9 (vertical) and M8 (horizontal) carry power only, in 2.0 um straps that alternate VDD and VSS every 5 um, VDD 2.5 um west of each bump column and south of each bump row and VSS 2.5 um east and north of it, with a 0.5 um strap of each rail midway between them. Every pad covers one 2.0 um strap of each rail in full and 1.5 um of a second, except in the west column, whose pads cover only one 2.0 um VSS strap, because the first VSS strap lies at x = 14.184 um.
* M7 pairs every 10.8 um join M8 to the slices' M6 power pins, to the top's own M6 straps and to the denser grids over the two top SRAMs.
* Each slice's power pins are its M6 straps, which feed its M5 straps and M1 and M2 rails.

Widths, pitches and via rules are in Power grid in the Hwange-TXS specification. The IR limit is 3% per rail at 1.25 times peak power, split as 0.6% inside a slice and 1.8% at the top (see IR drop in the Hwange-TXS specification).

.. list-table:: Power and static IR drop (estimates)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at TT on the peak workload
     - 34.28 mW a slice, 30.26 mW of it the macros, and 169.1 mW for the top with its slices
     - r11, r28
   * - drop inside a slice, against 0.6%
     - VDD 0.181%, VSS 0.187%
     - r11
   * - drop at each slice instance from the bumps, at 1.25 times peak, against 3%
     - at most 1.899% (u_slice2 VDD), u_slice3 beside the keep-out 1.219% VDD and 1.638% VSS
     - r27, r28
   * - drop of the top grid at the workload's power, against 1.8%
     - VDD 1.445% at the descriptor SRAM, VSS 1.273%
     - r28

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
     - r26
   * - 32
     - top
     - core_clk
     - 1,068
     - r26
   * - 33
     - top
     - fab_clk
     - 122
     - r26

The lengths are those of the placement reports, r11's for the slice (5,403 flops) and r26's for the top (9,636 core_clk and 122 fab_clk flops), on which r27 and r28 are built. The chains are stitched at placement, so the release run's reports replace them.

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

core_clk and fab_clk are timed as asynchronous clocks in shift as well, and no chain crosses between them. The scan simulation drives both from one 100 MHz clock, changes scan_in and samples scan_out on the falling edge. The slice's own shift constraints set scan_mode and scan_en to 1 and core_clk to 10 ns as well. scan_mode also forces MBIST_CTRL.MODE to 0. The longest chain holds 1,071 flops and loads in 10.71 us at 100 MHz (r26).

In shift, r28's sign-off reads +5,662.4 ps of setup at SS (at tap_tdo) and +2.9 ps of hold at FF, the same hold as in func. The slice has +5,361 ps of setup at SS and +3.6 ps of hold at FF in shift (r11). Capture (scan_mode 1 with scan_en 0) is not one of the signed-off modes, and its timing is not covered by sign-off. Scan shift passes in simulation through all 34 chains on r28's final top netlist with the final slice.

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

The controller makes one memory operation a cycle and ten a word for each background. A 256-word payload SRAM takes 2 x 10 x 256 = 5,120 core_clk cycles, the descriptor memory 2,560 and the control queue 1,280. START reaches the controllers through its two-stage synchronizer, the sequencer's register and the slice's register, and DONE returns through the slice's and the sequencer's registers. DONE therefore rises in core_clk about 5,127 cycles after the Update-DR of START, 5.70 us at 900 MHz, and reaches MBIST_STATUS two to three tap_tck cycles later, 60 ns at most at 50 MHz. The interface bounds the test at 12,000 cycles. The simulation on the netlists read DONE 6,115 core_clk cycles after START, a figure that includes its TAP polling (r13, and the same on r23's netlists). The test passes on r28's final top netlist with the final slice, with a planted fault found in each macro.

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

The slice's views come from r26's final database, which repeats r11, and the top's from r28's, until the release run replaces them. The timing models are written from the extracted final database with ideal input drive and carry no power. The three SPEF files of a level hold the same extraction, because the kit has one set of extraction rules. The SRAMs are empty cells in the GDS (see SRAM models). The IR maps at 1.25 times peak power go with the views. r27's maps of the top are runs/img/txs_top_r27_ir_vdd.png and txs_top_r27_ir_vss.png, and r28 reads the same drops.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Run
   * - sign-off
     - SIGNOFF PASS at the slice (28 checks) and SIGNOFF FAIL at the top on IR alone (28 checks passed), each run on its final database from the flow and recorded. No make signoff has been run in one piece from a clean checkout: each of the ECO stage's two rounds routes the whole top (about 56 minutes at 12 threads), and a clean run of both levels takes longer than one working session.
     - r33
   * - flat timing
     - Flat timing of both final netlists (make phys-timing) meets setup and hold in func, shift and mbist at SS and FF. Hold at FF reads +0.7 ps on the top's payload chain and +4.3 ps on paths inside the slices, where the slice alone keeps +8.1 ps, because the slice's ECO stage keeps 8 ps of hold for the few picoseconds that flat timing takes.
     - r33
   * - clock window at the slice boundaries
     - The registers on both sides of each slice boundary lie within 54.3, 57.9, 55.0 and 52.6 ps of their mean (u_slice0 to u_slice3) against 55.6 ps, so u_slice1 misses by 2.3 ps. The top's clock tree gives the registers that face the slices branches aimed at each slice's boundary time; the register core's cfg_ registers face all four slices and aim at the mean of their boundary times, which differ by up to 24 ps. Sign-off's port-skew check of the top passes (49.3 ps at SS).
     - r33
   * - slew on the slice-row crossings
     - 6 pins over the 320 ps slew limit at SS, TT and FF in every mode, worst wire18214/A 490.7 ps at SS. They are the far ends of single-load wires that cross the slice row in one 200 um span of M7, to which the router's guides added 60 to 106 um of M2 to M6 near the ends. A BUFx16f driver alone leaves three over (423, 347 and 376 ps). An ECO round with BUFx16f drivers and guides along each crossing's own column stopped twice in detailed routing, so the fix moves before routing.
     - r27, r28
