source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/top/timing.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/route.odb
read_top_timing $corners
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
free_scan_controls
set block [ord::get_db_block]
report_corners $reports/eco_before.rpt $corners

set file [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "eco: $markers routing markers after detailed routing"

# threshold swaps only
# An incremental detailed route diverged twice on the slice, so this stage changes no wire. Every
# flavour of a cell shares its layout, and a cell on a failing path takes a faster or slower one.
proc flavour {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$vt
}

# standard cells that drive the data part of a path, as pairs of timing and database instances
proc data_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {[sta::is_clock $pin] || ![$pin is_driver]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lappend cells [list $cell $inst]
  }
  return $cells
}

# worst slack at a cell's outputs, in ps
proc output_slack {cell side} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set swaps {}
proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend ::swaps [$inst getName] $master
}

# Each round judges the cells of every failing path on the timing before the round, then swaps
# them, because timing updated after each single swap took minutes a round.
proc failing_cells {corner side count} {
  set cells {}
  foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -slack_max 0] {
    foreach pair [data_cells $end] {
      dict set cells [[lindex $pair 1] getName] $pair
    }
  }
  return [dict values $cells]
}

# setup: cells on failing paths at SS take SLVT, where their hold at FF keeps 20 ps
set slvt_limit [expr {int(0.35 * [llength [$block getInsts]])}]
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
for {set round 1} {$round <= 4} {incr round} {
  set chosen {}
  foreach pair [failing_cells SS max 500] {
    lassign $pair cell inst
    set master [[$inst getMaster] getName]
    set faster [flavour $master SL]
    if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL"} continue
    if {[output_slack $cell min] < 20.0 || $slvt + [llength $chosen] >= $slvt_limit} continue
    lappend chosen [list $inst $faster]
  }
  foreach choice $chosen {
    swap {*}$choice
  }
  incr slvt [llength $chosen]
  puts "eco: setup round $round, [llength $chosen] cells to SLVT"
  if {![llength $chosen]} break
}

# hold: cells on failing paths at FF take RVT, where their setup at SS keeps 30 ps
for {set round 1} {$round <= 4} {incr round} {
  set chosen {}
  foreach pair [failing_cells FF min 2000] {
    lassign $pair cell inst
    set master [[$inst getMaster] getName]
    set slower [flavour $master R]
    if {$slower eq $master || [[ord::get_db] findMaster $slower] eq "NULL"} continue
    if {[output_slack $cell max] < 30.0} continue
    lappend chosen [list $inst $slower]
  }
  foreach choice $chosen {
    lassign $choice inst slower
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt -1
    }
    swap {*}$choice
  }
  puts "eco: hold round $round, [llength $chosen] cells to RVT"
  if {![llength $chosen]} break
}

# slew: the driver of each net over the limit takes SLVT
# The top's instance names hold brackets, so nets are found through the timing graph.
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [lindex [split $name /] end]] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set faster [flavour $master SL]
    if {$faster ne $master && [[ord::get_db] findMaster $faster] ne "NULL"} {
      swap $inst $faster
    }
  }
}
puts "eco: [expr {[llength $swaps] / 2}] swaps, [llength [slew_violators]] slew violations left"

# checks and reports
hold_scan_controls
check_supplies
check_slvt 35
report_corners $reports/eco_timing.rpt $corners
report_endpoints $reports/eco_paths.rpt SS max 20
report_endpoints $reports/eco_hold_paths.rpt FF min 20
report_utilization $reports/eco_utilization.rpt

eco_write_swapped $build/route.odb $swaps $build/eco.odb
