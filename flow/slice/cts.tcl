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

# The tree builder moves each clock gate to the centre of its registers, which for the ingress
# entries lies on the macro pair, so the tree is legalized before its buffers are sorted by channel.
set_placement_padding -global -left 0 -right 0
detailed_placement

# branches across the macro row
# Every ingress entry clocks registers in both macro channels, and the tree builder put
# buffers on one side of a macro pair with their loads on the other. Such a net is routed
# around the macro row, and its far registers came 65 ps late at sign-off against an estimate
# of 14 ps. From the leaves up, each buffer moves to the channel of its loads, and loads in
# another channel get a buffer of their own there, fed from the same net. A buffer fed straight
# from a clock gate stays on the gate's side, so that the one crossing of an entry's tree is
# driven by a tree buffer.
set macro_east {}
set macro_south ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_east [$box xMax]
    if {$macro_south eq "" || [$box yMin] < $macro_south} {
      set macro_south [$box yMin]
    }
  }
}

# -1 below the macro row, else the number of macros west of the point
proc side {x y} {
  if {$y < $::macro_south} {
    return -1
  }
  set count 0
  foreach east $::macro_east {
    if {$east <= $x} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_buffer {iterm} {
  expr {$iterm ne "" && [regexp {^(clk|delay)buf_} [[$iterm getInst] getName]]}
}

proc centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]]
}

set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(clk|delay)buf_} [$inst getName]]} continue
  set depth 0
  set parent [driver [[$inst findITerm A] getNet]]
  while {[tree_buffer $parent]} {
    incr depth
    set parent [driver [[[$parent getInst] findITerm A] getNet]]
  }
  lappend buffers [list $depth $inst]
}

set master [[ord::get_db] findMaster $clock_buffer]
set moved 0
set added 0
foreach item [lsort -integer -decreasing -index 0 $buffers] {
  set inst [lindex $item 1]
  set feed [[$inst findITerm A] getNet]
  lassign [[$inst findITerm Y] getAvgXY] found bx by
  set home [side $bx $by]
  set source [driver $feed]
  if {$source eq ""} continue

  # first buffer behind a clock gate
  if {![tree_buffer $source]} {
    lassign [$source getAvgXY] found sx sy
    set source_side [side $sx $sy]
    if {$source_side >= 0 && $home >= 0 && $source_side != $home} {
      $inst setLocation $sx $sy
      incr moved
    }
    continue
  }
  if {$home < 0} continue

  # loads by channel; loads below the macro row are reached from any channel
  set groups [dict create]
  set local 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found lx ly
    set load_side [side $lx $ly]
    if {$load_side < 0 || $load_side == $home} {
      incr local
    } else {
      dict lappend groups $load_side [list $iterm $lx $ly]
    }
  }
  if {![dict size $groups]} continue
  if {!$local} {
    set largest ""
    dict for {load_side loads} $groups {
      if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} {
        set largest $load_side
      }
    }
    $inst setLocation {*}[centre [dict get $groups $largest]]
    dict unset groups $largest
    incr moved
  }
  dict for {load_side loads} $groups {
    set name clkbuf_side_$added
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[centre $loads]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts "clock buffers across the macro row: $moved moved, $added added"
global_connect

# payload macro clocks beside the nearest clock gate
# Each macro gets a buffer of its own, fed from the ungated net that clocks the nearest clock
# gate. The clock pin lies in the top row of the channel, where the rails are fed worst and the
# sign-off drop peaked at the buffer, so the buffer stands 10 um south and drives the pin over
# a short wire. The macros then lead the registers by about the gated branches'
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
    -location [list $x [expr {[ord::dbu_to_microns $py] - 10.0}]] -buffer_name $name -net_name ${name}_net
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
report_port_skew $reports/cts_port_skew.rpt core_clk 0.05
report_endpoints $reports/cts_paths.rpt SS max 20
report_endpoints $reports/cts_hold_paths.rpt FF min 20
utl::teeFileBegin $reports/cts_area.rpt
report_design_area
report_cell_usage
utl::teeFileEnd
report_utilization $reports/cts_utilization.rpt

write_db $build/cts.odb
