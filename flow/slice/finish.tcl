source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $::env(ROUTED_DB)
read_timing SS fakeram_256x128
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

# fill of every threshold flavour, since a filler must match the implant of its neighbours
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# checks
check_placement -verbose
check_macros
check_supplies
check_slvt 35

# reports
report_utilization $reports/final_utilization.rpt
utl::teeFileBegin $reports/final_area.rpt
report_design_area
report_cell_usage
utl::teeFileEnd

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc -no_timestamp $build/final.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
