source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
file mkdir $build/views

read_db $::env(VIEW_DB)
read_timing $corner fakeram_256x128

# write_timing_model folds an input's driving cell into every arc, so the SDC leaves it out here
set ::txs_views 1
read_sdc_strict $::env(SDC_FILE)
set_platform_rc
estimate_parasitics -placement

write_timing_model -library_name txs_slice_$corner -cell_name txs_slice $build/views/txs_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/txs_slice.lef
}
