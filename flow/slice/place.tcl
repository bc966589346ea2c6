source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/scan.odb
read_timing SS fakeram_256x128
dont_use_cells
set_platform_rc
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal M1-M6 -clock M1-M6

# The scan controls are released from their functional case analysis while cells move, because
# the repair skips constant nets and scan_en reaches every flop and clock gate. They are held
# again before the reports, which are in functional mode.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls

# global placement
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# scan chains, stitched by location
scan_stitch {core_clk {0 1 2 3 4 5}} 1200 $reports/scan_chains.txt

# electrical repair and legalization
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# checks
set_case_analysis 0 $scan_controls
check_macros
check_supplies
check_slvt 35
estimate_parasitics -placement
check_constrained $reports/place_constrained.rpt

# reports
utl::teeFileBegin $reports/place_timing.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
utl::teeFileEnd

# worst endpoints with their startpoint and the number of cells between
set file [open $reports/place_paths.rpt w]
puts $file "slack_ps cells startpoint -> endpoint"
foreach end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set data [lmap pin [[$end path] pins] {expr {[sta::is_clock $pin] ? [continue] : $pin}}]
  set cells [llength [lmap pin $data {expr {[$pin is_driver] ? $pin : [continue]}}]]
  puts $file [format "%8.1f %3d  %s -> %s" [sta::time_sta_ui [$end slack]] [expr {$cells - 1}] \
    [get_full_name [lindex $data end]] [get_full_name [$end pin]]]
}
close $file

utl::teeFileBegin $reports/place_area.rpt
report_design_area
report_cell_usage
utl::teeFileEnd

write_db $build/place.odb
