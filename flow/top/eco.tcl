source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/top/timing.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/route.odb
read_top_timing $corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

proc violations {} {
  set count 0
  foreach corner $::corners {
    foreach side {max min} {
      if {[sta::worst_slack -scene $corner -$side] < 0} {
        incr count
      }
    }
  }
  return $count
}

# what the routed database misses, on the parasitics extracted after routing
# The placement estimate goes in first, so that the nets that the repair changes are estimated
# from placement and not rerouted one move at a time, which stalled the repair at global route.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
set file [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set timing [violations]
puts "eco: $markers routing markers, $timing corners and sides with negative slack"

if {$markers > 0 || $timing > 0} {
  # Cells that exist now are locked through legalization, so only new and resized cells move.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  remove_fillers
  global_route -start_incremental
  free_scan_controls
  repair_timing -setup -repair_tns 100
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin 5
  hold_scan_controls
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # new, moved and resized cells lose their nets' wires, so the router takes them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route \
    -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log -verbose 1
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
  global_connect
  check_placement -verbose
  check_supplies

  set file [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
if {$markers > 0} {
  fail "$markers routing markers left after the ECO"
}
write_db $build/eco.odb

# the final stage extracts and reports the result
