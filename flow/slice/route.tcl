source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/grt.odb

# detailed route
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_db $build/route.odb

# The technology LEF of the kit has no antenna rules, so this only records that nothing was found.
check_antennas -report_file $reports/route_antennas.rpt
report_utilization $reports/route_utilization.rpt
if {$violations > 0} {
  fail "$violations routing violations, see $reports/route_drc.rpt"
}
