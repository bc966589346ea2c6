source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/cts.odb
read_timing_corners $corners fakeram_256x128
dont_use_cells
set_platform_rc
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

# scan controls free for repair, as in the clock tree stage
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_false_path -from $scan_controls

# global route
# M1 carries the cell pins and the rails, so signals start on M2. The clock stays on M4 to M6,
# where its wire estimate came from.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
utl::teeFileBegin $reports/grt_overflow.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
report_corners $reports/grt_before_repair.rpt $corners

# repair on global route parasitics
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose

# checks
set_case_analysis 0 $scan_controls
check_supplies
check_slvt 35
estimate_parasitics -global_routing
check_constrained $reports/grt_constrained.rpt

# reports
report_corners $reports/grt_timing.rpt $corners
report_port_skew $reports/grt_port_skew.rpt core_clk 0.05
report_endpoints $reports/grt_paths.rpt SS max 20
report_endpoints $reports/grt_hold_paths.rpt FF min 20
report_utilization $reports/grt_utilization.rpt

write_db $build/grt.odb
