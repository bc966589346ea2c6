source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set views $build/views
file mkdir $views

read_db $::env(VIEW_DB)
read_timing $corner fakeram_256x128
set_platform_rc

# parasitics come first, as at sign-off: extracted once the slice is routed, estimated before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/txs_slice_$corner.spef
  read_spef $views/txs_slice_$corner.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model folds an input's driving cell into every arc, so the SDC leaves it out here
set ::txs_views 1
if {[llength [get_cells -quiet clkbuf_*]]} {
  set ::clock_tree_built 1
}
read_sdc_strict $::env(SDC_FILE)

write_timing_model -library_name txs_slice_$corner -cell_name txs_slice $views/txs_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/txs_slice.lef
  write_verilog $views/txs_slice.v
  write_sdc -no_timestamp $views/txs_slice.sdc
}
