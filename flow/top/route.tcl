source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/top/timing.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/grt.odb
read_top_timing $corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7

# detailed route
detailed_route \
  -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log -verbose 1

# markers that the router leaves are reported by the ECO stage and judged at sign-off
set file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route: $violations violations"

# The database is written before fill, which the final stage places, so that a later step that
# fails does not cost the two hours of routing.
write_db $build/route.odb

# timing on extracted parasitics, after the database is written because extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
report_corners $reports/route_timing.rpt $corners
report_endpoints $reports/route_paths.rpt SS max 20
report_endpoints $reports/route_hold_paths.rpt FF min 20
report_tree $reports/route_tree.rpt $corners
