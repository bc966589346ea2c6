source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/top/timing.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set views $build/views
set corners {SS FF}
file mkdir $views

read_db $build/$::env(FINAL_SOURCE).odb
read_top_timing $corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

# fill of every threshold flavour, since a filler must match the implant of its neighbours
# Only fillers go in after routing, because decap cells carry M1 shapes that can meet the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# net names
# insert_buffer numbers the buffer and the net that it drives from one count, so the ECO's port
# register buffers can share their name with a net, which a Verilog netlist cannot hold. Such a
# net takes the suffix _net; the routing is unchanged.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "final: $renamed nets renamed that shared an instance's name"

# database, layout and netlist
# They are written ahead of extraction, which drops the router's patches.
check_macros
check_supplies
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $views/txs_top_pg.v

# parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/txs_top.spef
foreach corner $corners {
  read_spef -corner $corner $views/txs_top.spef
}

# timing
check_constrained $reports/final_constrained.rpt
report_corners $reports/final_timing.rpt $corners
report_endpoints $reports/final_paths.rpt SS max 20
report_endpoints $reports/final_hold_paths.rpt FF min 20
report_tree $reports/final_tree.rpt $corners
utl::teeFileBegin $reports/final_area.rpt
report_design_area
report_cell_usage
utl::teeFileEnd
report_utilization $reports/final_utilization.rpt

# views
write_sdc -no_timestamp $views/txs_top.sdc
write_abstract_lef -bloat_occupied_layers $views/txs_top.lef
