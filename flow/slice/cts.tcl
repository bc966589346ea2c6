source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/place.odb
read_timing_corners $corners fakeram_256x128
dont_use_cells
set_platform_rc
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal M2-M6 -clock M4-M6

# The scan controls stay free while cells change, as in placement, so that the shift paths
# get their hold repair too.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
# Their own paths are left out, because every sign-off mode holds them constant.
set_false_path -from $scan_controls

# port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
set_placement_padding -global -left 0 -right 0
detailed_placement

# payload macro clocks off the tree
# The tree builder would balance the macros on a tree of their own with the clock gates, so
# their clock pins are left out here and joined to the finished tree below.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin
  $pin disconnect
}

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# payload macro clocks beside the nearest clock gate
# Each macro gets a buffer of its own at its clock pin, fed from the ungated net that clocks
# the nearest clock gate. The macros then lead the registers by about the gated branches'
# depth, which the write paths into them can spare, and their 50 ps hold needs no buffers.
proc ungated {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $root} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [ungated $net core_clk]} {
    lassign [$inst getLocation] x y
    lappend gates [list $inst $x $y]
  }
}
if {![llength $gates]} {
  fail "no clock gate on the ungated core_clk tree for the payload macros"
}
foreach pin $macro_clocks {
  lassign [$pin getAvgXY] found px py
  set best ""
  foreach gate $gates {
    lassign $gate inst x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance gate
  set feed [[$gate findITerm CLK] getNet]
  $pin connect $feed
  set macro [[$pin getInst] getName]
  set name "clkbuf_[regsub -all {\W+} [string trimright [lindex [split $macro .] 1] {\]}] _]"
  set x [expr {[ord::dbu_to_microns $px] + ([[$pin getInst] getOrient] eq "MY" ? 2.0 : -2.0)}]
  set load [lmap item [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"] {
    expr {[get_full_name $item] eq [string map {\\ {}} $macro/clk] ? $item : [continue]}
  }]
  insert_buffer -buffer_cell $clock_buffer -load_pins $load \
    -location [list $x [ord::dbu_to_microns $py]] -buffer_name $name -net_name ${name}_net
  puts [format "%s/clk buffered by %s from %s, %.1f um from clock gate %s" $macro $name [$feed getName] \
    [ord::dbu_to_microns $distance] [$gate getName]]
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
unset_case_analysis $scan_controls
set_false_path -from $scan_controls

detailed_placement
estimate_parasitics -placement

utl::teeFileBegin $reports/cts_tree.rpt
foreach corner $corners {
  puts [format "%s register mean latency %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
  report_clock_latency -clocks core_clk -scenes $corner
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
utl::teeFileEnd
report_corners $reports/cts_before_repair.rpt $corners

# timing repair at both corners
# The hold margin covers the few picoseconds that the top's flat timing takes off paths inside the slice.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# checks
set_case_analysis 0 $scan_controls
check_macros
check_supplies
check_slvt 35
estimate_parasitics -placement
check_constrained $reports/cts_constrained.rpt

# reports
report_corners $reports/cts_timing.rpt $corners
report_endpoints $reports/cts_paths.rpt SS max 20
report_endpoints $reports/cts_hold_paths.rpt FF min 20
utl::teeFileBegin $reports/cts_area.rpt
report_design_area
report_cell_usage
utl::teeFileEnd
report_utilization $reports/cts_utilization.rpt

write_db $build/cts.odb
