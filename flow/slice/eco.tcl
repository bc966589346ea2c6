source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/route.odb
read_timing_corners $corners fakeram_256x128
dont_use_cells
set_platform_rc

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
report_corners $reports/eco_before.rpt $corners

# slew repair without new wires
# Extraction can put a long net over the slew limit that the global-route estimate kept under it.
# A repair with new buffers would need an incremental detailed route, which diverged on this
# slice, so only the drivers' threshold flavour changes.
set swaps [eco_swap_slew_drivers]
set left [llength [slew_violators]]
puts "eco: [expr {[llength $swaps] / 2}] drivers swapped, $left slew violations left"

# checks
check_supplies
check_slvt 35
report_corners $reports/eco_timing.rpt $corners
report_utilization $reports/eco_utilization.rpt

eco_write_swapped $build/route.odb $swaps $build/eco.odb
if {$left > 0} {
  fail "$left slew violations left after the threshold swap"
}
