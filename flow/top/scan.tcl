source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
set build $::env(BUILD_DIR)

read_db $build/pdn.odb

# the TAP runs on tap_tck and is never scanned
scan_swap scan_en $build/reports/scan_swap.txt {u_tap.*}
check_supplies
write_db $build/scan.odb
