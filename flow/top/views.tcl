source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views

read_db $build/final.odb
read_timing $corner {fakeram7_128x64 fakeram7_64x256}
read_liberty $::env(SLICE_VIEWS)/txs_slice_$corner.lib
read_spef $views/txs_top.spef

set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
# write_timing_model folds an input's driving cell into every arc, so the ports are driven ideally
set_drive 0 [all_inputs]

write_timing_model -library_name txs_top_$corner -cell_name txs_top $views/txs_top_$corner.lib
