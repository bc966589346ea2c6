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

# last hold swaps
# Fill changes the coupling of the routed wires: on r32 a scan path from u_free_report.stream_q[5]
# to a distributor copy register's SI read -1.2 ps of hold at SS after it, against +3.7 ps in the
# ECO stage's last extraction. The cells on each path that misses hold at a corner take their RVT
# flavour where their setup at SS keeps 30 ps. The flavours share one layout, so the wires stay;
# the database is written again with the swaps, and the layout and netlists from it in a session
# of their own, since extraction has dropped the router's patches from the wires in this one.
set hold_swaps {}
foreach corner $corners {
  foreach end [find_timing_paths -scenes $corner -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin] || ![$pin is_driver]} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $hold_swaps [$inst getName]]} continue
      if {![regsub {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] _ASAP7_75t_R slower]} continue
      if {[[ord::get_db] findMaster $slower] eq "NULL"} continue
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup] || $setup < 30.0} continue
      $inst swapMaster [[ord::get_db] findMaster $slower]
      dict set hold_swaps [$inst getName] $slower
      puts [format "final: %s takes %s for hold at %s, setup slack %.1f ps" [$inst getName] $slower $corner $setup]
    }
  }
}
puts "final: [dict size $hold_swaps] hold swaps"
if {[dict size $hold_swaps]} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/final.odb
  set written [[$db getChip] getBlock]
  dict for {name master} $hold_swaps {
    [$written findInst $name] swapMaster [$db findMaster $master]
  }
  odb::write_db $db $build/final.odb
  odb::dbDatabase_destroy $db
  set script $build/logs/final_write.tcl
  set file [open $script w]
  puts $file "source \$::env(FLOW_DIR)/common/platform.tcl"
  puts $file "source \$::env(FLOW_DIR)/top/timing.tcl"
  puts $file "read_db $build/final.odb"
  puts $file "read_top_timing {$corners}"
  puts $file "write_def $build/final.def"
  puts $file "write_verilog $build/final.v"
  puts $file "write_verilog -include_pwr_gnd $views/txs_top_pg.v"
  close $file
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  report_corners $reports/final_timing.rpt $corners
  report_endpoints $reports/final_hold_paths.rpt FF min 20
}

# views
write_sdc -no_timestamp $views/txs_top.sdc
write_abstract_lef -bloat_occupied_layers $views/txs_top.lef
