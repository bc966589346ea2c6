source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corner $::env(CORNER)
set mode $::env(MODE)

# one corner a session, extracted parasitics read before the SDC, as at sign-off
read_db $build/final.odb
read_timing_corners $corner fakeram_256x128
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

report_corners $reports/final_timing_${mode}_$corner.rpt $corner
report_endpoints $reports/final_paths_${mode}_$corner.rpt $corner max 20
report_endpoints $reports/final_hold_paths_${mode}_$corner.rpt $corner min 20
report_port_skew $reports/final_port_skew_${mode}_$corner.rpt core_clk 0.05
