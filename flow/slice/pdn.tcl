source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/slice/grid.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, pins on M6 for the top to land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# payload macros
# Their VDD and VSS pins are horizontal M4 bars across the whole macro, so the M5 straps
# that cross them are dropped onto every bar.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid payload -layers {M4 M5}

pdngen

# checks
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}

write_db $build/pdn.odb
