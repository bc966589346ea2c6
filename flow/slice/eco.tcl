source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/route.odb
read_timing_corners $corners fakeram_256x128
dont_use_cells
set_platform_rc

# extracted parasitics, written before any change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_before.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
set_false_path -from $scan_controls
report_corners $reports/eco_before.rpt $corners

# state of every cell and net before the repair
proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# repair on the routed slice
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

# wires of every net whose pins were added, removed, resized or moved are rerouted
lassign [snapshot] cells_after nets_after
set touched {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# checks
check_placement -verbose
check_supplies
check_slvt 35
report_utilization $reports/eco_utilization.rpt

write_db $build/eco.odb
if {$violations > 0} {
  fail "$violations routing violations, see $reports/eco_drc.rpt"
}
