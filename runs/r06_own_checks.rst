r06 The project's own checks on bad inputs
==========================================

Each check that the project writes was run once on an input made wrong on purpose, in a scratch copy under build/, and failed as it should. The wrong inputs were not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Bad input
     - Result
   * - A constraint that matches nothing
     - flow/common/checks.tcl, read_sdc_strict
     - an SDC naming a port that does not exist
     - fails with the STA warning count
   * - Unconstrained endpoint
     - check_constrained
     - an output without an output delay
     - fails on the check_setup warning
   * - Reset ports without an input delay
     - check_constrained
     - tap_trst_n left out of the SDC's bounded reset ports
     - fails: input ports without a delay or bound: tap_trst_n
   * - Illegal macro
     - check_macros
     - macros overlapping, outside the core, off the grid, and with signal pins off track
     - fails on each
   * - Unconnected supply pin
     - check_supplies
     - a supply pin left off global_connect
     - fails with the count
   * - SLVT share
     - check_slvt
     - a limit below the placed share
     - fails
   * - Floorplan and scan targets
     - scripts/ci_floorplan_check.tcl
     - flow settings with M1 to M7 and 70% utilization; a database with a flipped macro and a moved pin
     - fails 3 items, exit 1; the macro and the pin are flagged
   * - Protocol models
     - make model
     - six variants with one rule switched off (post-service rule twice, refill hold off, single-order tree, early credit return, link kept over reset)
     - each fails with its named error, and make model requires that
