source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/scan.odb
read_timing SS {fakeram7_128x64 fakeram7_64x256}
read_liberty $::env(SLICE_VIEWS)/txs_slice_SS.lib
dont_use_cells
set_platform_rc
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal M1-M7 -clock M1-M7

# global placement
# Routability mode is left off, because its estimate spreads every net that passes over a slice
# across the slice's blocked layers and then inflates cells everywhere. The density is kept at 0.45,
# because at 0.60 the egress buffer packed into the east of the south band and the router left
# thousands of M2 markers there once the tree and hold buffers had joined it.
global_placement -timing_driven -density 0.45 -pad_left 1 -pad_right 1

# scan chains, stitched by location: 24 to 32 on core_clk, 33 on fab_clk
scan_stitch {core_clk {24 25 26 27 28 29 30 31 32} fab_clk {33}} $::env(CHAIN_LIMIT) $reports/scan_chains.txt

# port buffers, electrical repair, setup repair and legalization
# The scan enable and scan_mode are released from their case analysis for the port buffers and
# the electrical repair, which both skip constant nets and would leave the scan enable's 9,700
# loads unbuffered until global routing, and scan_mode unbuffered for good (736 ps of slew at its
# port on r14's routed top, extracted at SS). Both are held again before the setup repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
puts "before setup repair"
report_wns
report_tns
repair_timing -setup
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# checks
check_macros
check_supplies
estimate_parasitics -placement
check_constrained $reports/place_constrained.rpt

# reports
utl::teeFileBegin $reports/place_timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::teeFileEnd

# utilization of the top's own area, without slices, memories and keep-out
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set keepout_area 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_area [expr {$keepout_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
utl::teeFileBegin $reports/place_area.rpt
report_design_area
puts [format "own utilization %.1f%% (%.0f um2 of cells and taps in %.0f um2 beside slices, memories and keep-out)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area - $keepout_area)}] $cell_area [expr {$core_area - $macro_area - $keepout_area}]]
report_cell_usage
utl::teeFileEnd

write_db $build/place.odb
