source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 and M6 carry the top's own logic and stop at the slices, which block M1 to M6. M7 crosses the
# slices and lands on their M6 pins. M8 and M9 alternate VDD and VSS every 5 um, centred 2.5 um off
# the 50 um bump grid, so that every 16 um pad has two straps of each rail under it.
set core_box [[ord::get_db_block] getCoreArea]
set upper_offset [expr {2.5 - [ord::dbu_to_microns [$core_box xMin]]}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $upper_offset

# vias
# V6 and V8 arrays are spread to the pitch that the DRC deck wants, wider than the LEF's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slices -macro -cells txs_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# memories
define_pdn_grid -name memories -macro -cells {fakeram7_128x64 fakeram7_64x256} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# checks
# the supplies enter from bumps, which the sign-off configuration gives as sources, so the nets have no pins
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $build/reports/pdn_$net.rpt
}

write_db $build/pdn.odb
