r09 Own checks on the netlists of the first full pass
=====================================================

make sim and make phys were written for the final netlists and databases, which this pass has not yet built. They were run on the latest netlists that existed (slice after global route, top after its clock tree, both written from the flow's databases), and make phys on stand-ins. None of these figures is a sign-off result.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlists or data
     - Result
     - Time
   * - sim-scan-slice
     - slice after global route
     - pass, chains of 901, 901, 901, 901, 901 and 898 flops, each as the placement's chain report
     - 100 s
   * - sim-scan-top
     - top after the clock tree with the four slice netlists
     - pass, 33 chains as the reports: 24 to 30 of 1,074, 31 of 1,071, 32 of 122, odd chains inverted
     - 298 s
   * - sim-mbist
     - the same
     - pass, DONE with no FAIL bit, 10 writes and 10 reads a word on each of the 18 macros, and each macro's planted fault on its own FAIL bit in 18 more runs
     - 333 s
   * - sim-xcheck-rtl
     - RTL
     - pass, 388 host beats, 77 frames, no control output unknown from the first live edge
     - 6 s
   * - sim-xcheck-netlist
     - top after the clock tree with the slices
     - pass, the same counts as the RTL
     - 90 s
   * - phys-timing
     - databases after the clock tree with estimated SPEF
     - func SS setup -165.5 ps, FF hold -140.8 ps; shift SS setup +5,593 ps; mbist as func
     - about 28 min
   * - phys-floorplan
     - databases after the clock tree
     - slice utilization 54.3%, channels 9.83 um, SLVT 10.4% (slice) and 2.8% (top); port-register balance fails on every slice instance (slice port registers at 492 to 543 ps, the top's facing registers at 389 to 594 ps)
     - 3 s and 160 s
   * - phys-ir
     - synthetic power on stand-in voltage files
     - runs, the figures mean nothing
     - 10 s

Each check was seen to fail on a bad input: a scan input tied to 0 by tests/cases/scan_cut.sed (one chain of 6, and of 33, not seen), a planted BIST fault through a plusarg (its FAIL bit set), a control output forced unknown (482 unknown samples on the RTL), a renamed net in a slice SPEF and a missing SPEF (flat timing cannot read), limits tightened through make variables (channels, SLVT share, IR), an unrouted database (routed check fails), and a time-out.

The kit's sequential cell models cannot be used in these simulations. In Verilator they update a delta late behind a clock gate, so the slice's chains measured 866 to 885 flops instead of 901, and in Icarus the netlist with a clock tree gave 804 beats and 31 frames instead of 388 and 77, with no unknown flagged. scripts/sim/asap7_seq_cells.v models the same flops and clock gate with nonblocking updates, and the combinational cells are the kit's, read where they lie. L and SL cells are simulated as their R twins. The kit's fakeram_256x128 model ORs each write into the old word, so the project's macro models are used.

The IR check runs at the supply of signoff's power corner, TT at 0.70 V, and sums the top's drop at each slice instance's pins and the slice's own drop scaled to that instance's power, which is an upper bound. The scan check covers shift, not capture, and the four-state check covers the power-up reset only.
