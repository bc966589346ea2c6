source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/top/timing.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS TT FF}
set start [clock seconds]

# rounds
# The ECO runs in two rounds, each in a session of its own. The clock round moves clock pins and
# splits clock leaves, and the timing round repairs on the extraction of its result, because an
# edited net loses its parasitics in the session and the clock edits move whole branches. The
# session that make starts runs the clock round as a stage of its own, which is skipped while its
# inputs' contents are unchanged, and then the timing round itself.
if {![info exists ::env(ECO_ROUND)]} {
  set flow $::env(FLOW_DIR)
  set views $::env(SLICE_VIEWS)
  set inputs [list [info script] $flow/common/stage.sh $flow/common/platform.tcl $flow/common/checks.tcl \
    $flow/common/reports.tcl $flow/common/eco.tcl $flow/top/timing.tcl $::env(SDC_FILE) constraints/txs_top.sdc \
    $views/txs_slice.lef $views/txs_slice_SS.lib $views/txs_slice_TT.lib $views/txs_slice_FF.lib \
    $views/txs_slice_port_clocks_SS.txt $::env(BUILD_DIR)/route.odb.sha256]
  exec env ECO_ROUND=clock STAGE_SETTINGS=threads$::env(THREADS) $flow/common/stage.sh $::env(BUILD_DIR)/eco_clock.odb \
    $::env(BUILD_DIR)/logs/eco_clock.log {*}$inputs -- openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    [info script] >@ stdout 2>@ stderr
  set eco_round timing
} else {
  set eco_round $::env(ECO_ROUND)
}
set source [dict get {clock route timing eco_clock} $eco_round]
set target [dict get {clock eco_clock timing eco} $eco_round]
set prefix [dict get {clock eco_clock timing eco} $eco_round]
puts "eco: $eco_round round, $source.odb to $target.odb"

# Timing is judged on the routed parasitics throughout. Extraction in this session would drop the
# router's patch shapes from the wires in memory, and the database written here keeps its routing.
read_db $build/$source.odb
read_top_timing $corners
foreach corner $corners {
  read_spef -corner $corner $build/$source.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
free_scan_controls
set block [ord::get_db_block]
report_corners $reports/${prefix}_before.rpt $corners

# layers and channels, as at global route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txs_slice"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set edge [ord::microns_to_dbu 2.0]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  set region [lmap value [list [expr {[lindex $left 2] - $edge}] [lindex $left 1] [expr {[lindex $right 0] + $edge}] [lindex $left 3]] {
    ord::dbu_to_microns $value
  }]
  foreach layer {M3 M5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

# routing state after detailed routing
proc drc_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set route_markers [drc_markers $reports/[dict get {clock route timing eco_clock} $eco_round]_drc.rpt]

proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}
set route_open [unwired_nets]
puts "eco: $route_markers routing markers and [llength $route_open] nets without wires after detailed routing"

# connections and cells before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc flavour {master vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$vt
}

proc layout_of {inst} {
  list [$inst getLocation] [$inst getOrient] [flavour [[$inst getMaster] getName] R]
}

set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [layout_of $inst]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set swaps 0
set restored 0
set skipped_stages 0
set clock_buffers 0
set delayed 0
set delay_count 0
set slew_repeaters 0
set window_buffers 0
set late_stages 0
set branch_taps 0
# threshold swaps
# Every flavour of a cell shares its layout, so a swap keeps the wires. A cell on a failing path
# takes a faster or slower flavour.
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

proc swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend ::swap_list [$inst getName] $master
  incr ::swaps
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

proc threshold_swaps {} {
  global swaps
  # setup: cells on failing paths at SS take SLVT, where their hold at FF keeps 20 ps
  set block [ord::get_db_block]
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
  puts "eco: $swaps threshold swaps"
}

# registers on port paths
proc port_register_cells {} {
  set cells [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}

# what a round leaves that threshold swaps cannot mend: setup or hold misses at a corner, port
# registers outside 5% of the period from their clock's mean, and pins over their slew limit
proc eco_misses {corners} {
  set misses {}
  foreach corner $corners {
    foreach side {max min} {
      set slack [sta::worst_slack -scene $corner -$side]
      if {$slack < 0.0} {
        lappend misses [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $side] $slack]
      }
    }
  }
  hold_scan_controls
  set port_cells [port_register_cells]
  lassign [::clock_arrival::measure core_clk] name pins means
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock core_clk] period]]}]
  dict for {pin latencies} $pins {
    if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
    dict for {corner latency} $latencies {
      set offset [expr {[sta::time_sta_ui $latency] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {abs($offset) > $limit} {
        lappend misses [format "port register %s %+.1f ps at %s" [get_full_name $pin] $offset $corner]
      }
    }
  }
  free_scan_controls
  foreach pin [slew_violators] {
    lappend misses "slew $pin"
  }
  return $misses
}

# port register clocks
# The timing round delays each early group of port registers by one clock buffer, about 15 ps,
# and after its route the distributor's ingress entries stayed up to 62.5 ps before the mean at SS
# (r35). On the round's extraction, each port register outside the limit less 6 ps at some corner
# has the clock stage nearest its leaf that can still move that way take R to delay it or SLVT to
# advance it, unless that would push another port register under the stage beyond the same bound,
# and rounds repeat until none is left. One swap moves a leaf about 4.5 ps at SS. A stage above a
# port register with 45 ps of clock slew keeps its flavour, since R slows the edge and sign-off
# holds clock pins to 60 ps at TT. The flavours share one layout, so the routing and its parasitics stay.
proc clock_stages {net} {
  global stage_cache stage_cells
  set name [get_full_name $net]
  if {[dict exists $stage_cache $name]} {
    return [dict get $stage_cache $name]
  }
  set stages {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $cell] && [regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      dict set stage_cells [get_full_name $cell] $cell
      set stages [concat [list [get_full_name $cell]] [clock_stages [get_nets -of_objects $input]]]
    }
  }
  dict set stage_cache $name $stages
  return $stages
}

proc pin_slew {pin} {
  set value [get_property $pin slew_max]
  return [expr {[string is double -strict $value] ? $value : 0.0}]
}

proc port_clock_swaps {corners report} {
  global stage_cache stage_cells
  set stage_cache {}
  set stage_cells {}
  hold_scan_controls
  set port_cells [port_register_cells]
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock core_clk] period]]}]
  set bound [expr {$limit - 6.0}]
  set step 6.0
  set swaps {}
  set swapped {}
  for {set round 1} {$round <= 6} {incr round} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set offsets {}
    set chains {}
    set slews {}
    dict for {pin latencies} $pins {
      if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
      set values [lmap corner $corners {
        expr {[sta::time_sta_ui [dict get $latencies $corner]] - [sta::time_sta_ui [dict get $means $corner]]}
      }]
      set key [get_full_name $pin]
      dict set offsets $key [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      dict set chains $key [clock_stages [get_nets -of_objects $pin]]
      dict set slews $key [pin_slew $pin]
    }

    # earliest and latest port register under each stage, and its slowest clock edge
    set lowest {}
    set highest {}
    set slowest {}
    dict for {key range} $offsets {
      lassign $range low high
      foreach stage [dict get $chains $key] {
        if {![dict exists $slowest $stage] || [dict get $slews $key] > [dict get $slowest $stage]} {
          dict set slowest $stage [dict get $slews $key]
        }
        if {![dict exists $lowest $stage] || $low < [dict get $lowest $stage]} {
          dict set lowest $stage $low
        }
        if {![dict exists $highest $stage] || $high > [dict get $highest $stage]} {
          dict set highest $stage $high
        }
      }
    }

    set chosen {}
    set outside 0
    dict for {key range} $offsets {
      lassign $range low high
      if {$low >= -$bound && $high <= $bound} continue
      incr outside
      set vt [expr {$low < -$bound ? "R" : "SL"}]
      foreach stage [dict get $chains $key] {
        if {[dict exists $chosen $stage]} break
        set cell [dict get $stage_cells $stage]
        set master [get_property $cell ref_name]
        set target [flavour $master $vt]
        if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} continue
        if {$vt eq "R" && ([dict get $highest $stage] + $step > $bound || [dict get $slowest $stage] > 45.0)} continue
        if {$vt eq "SL" && [dict get $lowest $stage] - $step < -$bound} continue
        dict set chosen $stage [list $cell $target]
        break
      }
    }
    puts [format "eco: port clock round %d, %d port registers outside %.2f ps, %d clock stages swapped" $round \
      $outside $bound [dict size $chosen]]
    if {![dict size $chosen]} break
    dict for {stage entry} $chosen {
      lassign $entry cell target
      set inst [sta::sta_to_db_inst $cell]
      puts "eco:   $stage [[$inst getMaster] getName] to $target"
      $inst swapMaster [[ord::get_db] findMaster $target]
      dict set swaps [$inst getName] $target
      dict set swapped $stage 1
    }
  }
  ::clock_arrival::measure core_clk
  set clock_swaps [dict size $swaps]
  set slew 0.0
  dict for {pin latencies} $pins {
    set key [get_full_name $pin]
    if {![dict exists $chains $key]} continue
    foreach stage [dict get $chains $key] {
      if {[dict exists $swapped $stage]} {
        set slew [expr {max($slew, [pin_slew $pin])}]
        break
      }
    }
  }

  # The data cells of a path under 3 ps of hold at SS or FF take R where their setup at SS keeps
  # 30 ps, and those of a path that misses setup at SS take SLVT where their hold keeps 20 ps.
  set data_swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set chosen {}
    foreach {corner side bound} {SS min 3.0 FF min 3.0 SS max 0.0} {
      # the cells are gathered first, since a slack query renews the timing and frees the paths
      set candidates {}
      foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 500 -endpoint_path_count 1 \
          -slack_max $bound] {
        foreach pin [[$end path] pins] {
          if {[sta::is_clock $pin] || ![$pin is_driver]} continue
          set cell [get_cells -quiet -of_objects $pin]
          if {[llength $cell]} {
            lappend candidates $cell $pin
          }
        }
      }
      foreach {cell pin} $candidates {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $chosen [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set target [flavour $master [expr {$side eq "min" ? "R" : "SL"}]]
        if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} continue
        set other [get_property $pin [expr {$side eq "min" ? "slack_max" : "slack_min"}]]
        if {![string is double -strict $other] || $other < ($side eq "min" ? 30.0 : 20.0)} continue
        dict set chosen [$inst getName] [list $inst $target]
      }
    }
    puts "eco: port clock timing round $round, [dict size $chosen] data cells swapped"
    if {![dict size $chosen]} break
    dict for {name entry} $chosen {
      lassign $entry inst target
      $inst swapMaster [[ord::get_db] findMaster $target]
      dict set swaps $name $target
      incr data_swaps
    }
  }
  set file [open $report a]
  puts $file "port_clock_stage_swaps $clock_swaps"
  puts $file [format "port_clock_swapped_register_slew_max_ps %.1f" $slew]
  puts $file "port_clock_data_swaps $data_swaps"
  close $file
  free_scan_controls
  return $swaps
}

set swap_list {}
if {$eco_round eq "clock"} {
threshold_swaps

global_route -start_incremental

# slice clock pins
# The top's tree aims each slice clock pin at the mean of the top's registers less the slice's own
# latency to its port registers, which the slice alone gives with an ideal clock at its pin. On
# r23 the slices' port registers came out 17 to 66 ps late against the top registers that face
# them, 10 ps of it from the slew at the pin, which the slice alone does not see. Each slice's
# branch skips the stages that make up its lateness: the first repeater kept takes its clock from
# the net ahead of them, where the stages skipped lie within 10 um of it, so no wire grows long.
# Only stages that drive nothing but the branch are skipped. In r24 the point skipped to also fed
# three other slices and the top's register tree, which all moved with it.
proc clock_time {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# the buffer that drives a pin alone, so that moving it moves no other clock pin
proc clock_buffer {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  return [expr {[string match BUF* [get_property $cell ref_name]] ? $cell : ""}]
}

proc pin_distance {first second} {
  set a [[sta::sta_to_db_pin $first] getBBox]
  set b [[sta::sta_to_db_pin $second] getBBox]
  ord::dbu_to_microns [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

set file [open $::env(SLICE_VIEWS)/txs_slice_port_clocks_SS.txt]
regexp {port_registers (\d+) min_ps \S+ mean_ps (\S+)} [read $file] -> slice_port_count slice_port_latency
close $file
set boundaries {}
set slice_penalty 10.0
hold_scan_controls
lassign [::clock_arrival::measure core_clk] name register_times means
foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
  set clock_pin [get_pins $slice/core_clk]
  set facing {}
  set cells {}
  foreach path [find_timing_paths -path_delay max -scenes SS -to [get_pins $slice/*] -group_path_count 5000 \
      -endpoint_path_count 1] {
    lappend cells [get_cells -quiet -of_objects [get_property $path startpoint]]
  }
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin direction] ne "output"} continue
    lappend cells {*}[get_fanout -from $pin -endpoints_only -only_cells -flat]
  }
  foreach cell $cells {
    if {![llength $cell] || [string match u_slice* [get_full_name $cell]]} continue
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin name] eq "CLK" && [dict exists $register_times $pin]} {
        dict set facing [get_full_name $pin] [sta::time_sta_ui [dict get $register_times $pin SS]]
      }
    }
  }
  set facing_mean [expr {[tcl::mathop::+ {*}[dict values $facing]] / [dict size $facing]}]
  set pin_time [clock_time $clock_pin SS]
  set estimate [expr {$pin_time + $slice_port_latency + $slice_penalty}]
  set excess [expr {$estimate - $facing_mean}]
  puts [format "eco: %s clock pin %.1f ps, port registers %.1f ps estimated, %d facing registers %.1f ps, %.1f ps late" \
    $slice $pin_time $estimate [dict size $facing] $facing_mean $excess]
  dict set boundaries $slice [list $facing $estimate]

  # buffers from the slice pin back towards the root, each with the input pin that it drives
  set chain {}
  set load $clock_pin
  while {[set cell [clock_buffer $load]] ne ""} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    lappend chain [list $cell $input $load]
    puts [format "eco:   %s at %.1f ps, %.1f um from its load" [get_full_name $cell] [clock_time $input SS] \
      [pin_distance $input $load]]
    set load $input
  }

  # the longest run of stages, short of the last repeater, that fits the lateness
  set best ""
  set best_gain 0.0
  for {set first 1} {$first < [llength $chain]} {incr first} {
    set kept_input [lindex $chain [expr {$first - 1}] 1]
    for {set last $first} {$last < [llength $chain]} {incr last} {
      lassign [lindex $chain $last] cell input
      if {[pin_distance $input $kept_input] > 10.0} break
      set gain [expr {[clock_time $kept_input SS] - [clock_time $input SS]}]
      if {$gain > $excess + 5.0} break
      if {$gain > $best_gain} {
        set best [list $first $last]
        set best_gain $gain
      }
    }
  }
  if {$best eq ""} {
    puts "eco: $slice branch unchanged"
    continue
  }
  lassign $best first last
  set kept [sta::sta_to_db_pin [lindex $chain [expr {$first - 1}] 1]]
  set source [[sta::sta_to_db_pin [lindex $chain $last 1]] getNet]
  set skipped [lmap stage [lrange $chain $first $last] {sta::sta_to_db_inst [lindex $stage 0]}]
  $kept disconnect
  $kept connect $source
  incr skipped_stages [llength $skipped]
  puts [format "eco: %s branch skips %s, %.1f ps" $slice [join [lmap inst $skipped {$inst getName}] {, }] $best_gain]
  foreach inst $skipped {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# slice boundary windows
# The registers on both sides of each slice boundary must lie within 5% of the period of their
# mean (the port-register clock check of make phys-floorplan). After routing, the top registers
# that face a slice spread over 90 to 115 ps at SS, and the earliest of them, the distributor's
# copy registers and the payload chain's first stage, lay up to 71 ps before the boundary's mean
# (r27), which the slice's 2,502 port registers set. A facing register more than the limit less
# 8 ps before that mean gets a clock buffer in front of it, one for each leaf net, which delays
# it by about 15 ps. The mean takes the slice's port registers at the estimate above.
set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock core_clk] period]]}]
set window_groups {}
dict for {slice entry} $boundaries {
  lassign $entry facing estimate
  set mean [expr {([tcl::mathop::+ {*}[dict values $facing]] + $slice_port_count * $estimate) / \
    ([dict size $facing] + $slice_port_count)}]
  set early 0
  dict for {name time} $facing {
    if {$time >= $mean - $limit + 8.0} continue
    set pin [get_pins $name]
    dict set window_groups [get_full_name [get_nets -of_objects $pin]] $name $pin
    incr early
  }
  puts [format "eco: %s boundary mean %.1f ps, %d facing registers before %.1f ps" $slice $mean $early \
    [expr {$mean - $limit + 8.0}]]
}
set window_buffers 0
dict for {name group} $window_groups {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [dict values $group] -buffer_name eco_windowclk \
    -net_name eco_windowclk
  incr window_buffers
  puts "eco: [dict size $group] facing registers on $name delayed"
}

# late facing registers
# The late side of a window has no such mend by delay. After routing, u_register_core's cfg_
# registers in the west column came out up to 57 ps after the u_slice1 boundary's mean (r33),
# 2.3 ps over the limit, because their leaves lie far from the slices that they face. A facing
# register later than the limit less 8 ps after its boundary's mean has the buffer that drives its
# leaf, and each branch stage ahead of it that drives that buffer alone, take their SLVT flavour.
# The flavours share one layout, so the wires and their parasitics stay. Moving such registers
# one stage up the tree instead put them on branch wires with 46 to 72 ps of slew at SS.
set faster_stages {}
set late_registers {}
dict for {slice entry} $boundaries {
  lassign $entry facing estimate
  set mean [expr {([tcl::mathop::+ {*}[dict values $facing]] + $slice_port_count * $estimate) / \
    ([dict size $facing] + $slice_port_count)}]
  dict for {name time} $facing {
    if {$time <= $mean + $limit - 8.0} continue
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    set stages {}
    while {[llength $cell] == 1 && [string match BUF* [get_property $cell ref_name]]} {
      lappend stages [sta::sta_to_db_inst $cell]
      set cell [clock_buffer [get_pins -of_objects $cell -filter "direction == input"]]
    }
    puts [format "eco: late facing register %s %.1f ps after the %s boundary mean, %d stages to SLVT" \
      $name [expr {$time - $mean}] $slice [llength $stages]]
    lappend late_registers [list $name $mean]
    foreach stage $stages {
      dict set faster_stages [$stage getName] $stage
    }
  }
}
dict for {name inst} $faster_stages {
  set master [[$inst getMaster] getName]
  set faster [flavour $master SL]
  if {$faster ne $master && [[ord::get_db] findMaster $faster] ne "NULL"} {
    swap $inst $faster
  }
}
set late_stages [dict size $faster_stages]
# the measure brings the arrivals up to date after the swaps
::clock_arrival::measure core_clk
set latest 0.0
foreach entry $late_registers {
  lassign $entry name mean
  set latest [expr {max($latest, [clock_time [get_pins $name] SS] - $mean)}]
}
puts [format "eco: %d clock stages to SLVT, late facing registers now at most %.1f ps after their boundary mean" \
  $late_stages $latest]

# late facing registers, branch taps
# A facing register still later than the limit less 8 ps after a boundary's mean after the swaps
# has the first stage of its own branch take its clock from the net ahead of the shared buffer
# that drives that stage, one buffer at a time, while the buffer lies within 15 um of the stage and
# the register stays within the limit less 8 ps of the mean of every boundary that it faces. On
# r35 the u_register_core.cfg_wdata_q branches left the core_clk delay line at its last buffer and
# stayed up to 80 ps after the u_slice2 boundary's mean after the swaps, and each buffer of the
# line adds about 30 ps at SS.
set facing_means {}
dict for {slice entry} $boundaries {
  lassign $entry facing estimate
  set mean [expr {([tcl::mathop::+ {*}[dict values $facing]] + $slice_port_count * $estimate) / \
    ([dict size $facing] + $slice_port_count)}]
  dict for {name time} $facing {
    dict lappend facing_means $name $mean
  }
}
set branch_taps 0
foreach name [lsort -unique [lmap entry $late_registers {lindex $entry 0}]] {
  set pin [get_pins $name]
  set time [clock_time $pin SS]
  set earliest [tcl::mathfunc::min {*}[dict get $facing_means $name]]
  set latest [tcl::mathfunc::max {*}[dict get $facing_means $name]]
  if {$time <= $earliest + $limit - 8.0} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -quiet -of_objects $driver]
  set first ""
  while {[llength $cell] == 1 && [string match BUF* [get_property $cell ref_name]]} {
    set first $cell
    set cell [clock_buffer [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$first eq ""} continue
  set input [get_pins -of_objects $first -filter "direction == input"]
  set tap $input
  set gain 0.0
  set skipped {}
  while {$time - $gain > $earliest + $limit - 8.0} {
    set shared [get_pins -quiet -of_objects [get_nets -of_objects $tap] -filter "direction == output"]
    if {[llength $shared] != 1} break
    set buffer [get_cells -of_objects $shared]
    if {![string match BUF* [get_property $buffer ref_name]]} break
    set ahead [get_pins -of_objects $buffer -filter "direction == input"]
    if {[pin_distance $ahead $input] > 15.0} break
    set step [expr {[clock_time $tap SS] - [clock_time $ahead SS]}]
    if {$time - $gain - $step < $latest - $limit + 8.0} break
    set gain [expr {$gain + $step}]
    set tap $ahead
    lappend skipped [get_full_name $buffer]
  }
  if {![llength $skipped]} {
    puts [format "eco: late facing register %s, %.1f ps after the earliest boundary mean, keeps its branch tap" \
      $name [expr {$time - $earliest}]]
    continue
  }
  set stage_input [sta::sta_to_db_pin $input]
  $stage_input disconnect
  $stage_input connect [sta::sta_to_db_net [get_nets -of_objects $tap]]
  incr branch_taps
  puts [format "eco: late facing register %s, %.1f ps after the earliest boundary mean, branch %s taps ahead of %s, %.1f ps" \
    $name [expr {$time - $earliest}] [get_full_name $first] [join $skipped {, }] $gain]
}
free_scan_controls

# late port registers
# A port register clocked more than 5% of the period after its clock's mean, less 3 ps, has the
# buffer or gate that drives its clock leaf take its SLVT flavour. The flavours share one layout,
# so the leaf keeps its wires and its parasitics, and the whole leaf moves earlier. r26 read
# 55.7 ps at SS on u_register_core.ack_rdata_q[24] against 55.55 ps.
hold_scan_controls
set port_cells [port_register_cells]
set late_leaves {}
lassign [::clock_arrival::measure core_clk] name pins means
set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock core_clk] period]]}]
dict for {pin latencies} $pins {
  if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
  dict for {corner latency} $latencies {
    set offset [expr {[sta::time_sta_ui $latency] - [sta::time_sta_ui [dict get $means $corner]]}]
    if {$offset > $limit - 3.0} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        set cell [get_cells -of_objects $driver]
        dict set late_leaves [get_full_name $cell] [list $cell [format "%s %+.1f ps at %s" [get_full_name $pin] \
          $offset $corner]]
      }
      break
    }
  }
}
dict for {name entry} $late_leaves {
  lassign $entry cell reason
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set faster [flavour $master SL]
  if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL"} {
    puts "eco: late port register $reason, its leaf driver $name is $master already"
    continue
  }
  swap $inst $faster
  puts "eco: late port register $reason, its leaf driver $name takes $faster"
}
free_scan_controls

# clock leaves
# Sign-off holds every register clock pin to 60 ps of slew at TT, and the slowest leaves reach
# 81 ps at the far end of long leaf wires (r23), about 4% under their SS figure. The registers of
# a leaf net over 57 ps at the worst corner get a clock buffer of their own at their centre.
# Clock gates keep their leaf, since a buffer ahead of a gate delays its whole branch (in r24,
# the payload chain's first stage).
set far_loads {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 57.0} continue
  set net [get_nets -of_objects $pin]
  dict lappend far_loads [get_full_name $net] $pin
}
dict for {name pins} $far_loads {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
  incr clock_buffers
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name eco_clkleaf -net_name eco_clkleaf
  puts "eco: clock leaf $name, [llength $pins] registers re-driven from $location"
}

# electrical repair with new cells
# Nets that repair creates have no parasitics in this session, so their wires are missing from its
# timing until the extraction at the end of the round. Cells that it sizes take their own size
# again, because the incremental global route gives no guides to the nets of a sized cell, and
# detailed routing left 55 such nets open. Its new buffers stay.
repair_design -slew_margin 10
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] eq [layout_of $inst]} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $masters_before $name]]
  incr restored
}
puts "eco: $restored cells sized by repair take their own size again"

} else {
# Where the clock round's extraction leaves nothing that threshold swaps cannot mend, the timing
# round makes its swaps alone and writes the clock round's database again with them, without a
# route, since each route here takes as long as the first.
threshold_swaps
set misses [eco_misses $corners]
if {![llength $misses]} {
  set file [open $reports/${prefix}_changes.rpt w]
  puts $file "round $eco_round"
  close $file
  lappend swap_list {*}[port_clock_swaps $corners $reports/${prefix}_changes.rpt]
  eco_write_swapped $build/$source.odb $swap_list $build/$target.odb
  check_slvt 35
  file copy -force $build/$source.spef $build/$target.spef
  hold_scan_controls
  report_corners $reports/${prefix}_timing.rpt $corners
  report_endpoints $reports/${prefix}_paths.rpt SS max 20
  report_endpoints $reports/${prefix}_hold_paths.rpt FF min 20
  report_port_skew $reports/${prefix}_port_skew.rpt core_clk 0.05
  set file [open $reports/${prefix}_changes.rpt a]
  puts $file "threshold_swaps $swaps"
  puts $file "cells_added 0"
  puts $file "routed no"
  puts $file "runtime_s [expr {[clock seconds] - $start}]"
  close $file
  puts "eco: timing round by threshold swaps alone, $swaps swaps, no route"
  exit
}
puts "eco: timing round with new cells for [llength $misses] misses, first [lindex $misses 0]"
global_route -start_incremental

# long wires over the slew limit
# The clock round's repair sizes its new repeaters on estimated wires, and the swap of their
# drivers to SLVT after its route leaves the longest over the limit: on r31 a BUFx2 drove 178 um
# to one inverter, 417.9 ps at SS. Each load pin still over the limit gets a repeater of its own
# halfway along its driver's span, at the first of the span's centre and its two corners that
# lies outside the slices and macros.
set blocks [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
}]
proc outside_blocks {x y} {
  set margin [ord::microns_to_dbu 2.0]
  foreach box $::blocks {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}
set slew_repeaters 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} {
    puts "eco: $name over the slew limit on a row-crossing net, which takes no repeater"
    continue
  }
  set from [[sta::sta_to_db_pin $driver] getBBox]
  set to [[sta::sta_to_db_pin $pin] getBBox]
  set x1 [$from xCenter]
  set y1 [$from yCenter]
  set x2 [$to xCenter]
  set y2 [$to yCenter]
  set location ""
  foreach {x y} [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $x1 $y2 $x2 $y1] {
    if {[outside_blocks $x $y]} {
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      break
    }
  }
  if {$location eq ""} {
    puts "eco: $name over the slew limit, no place for a repeater outside the blocks"
    continue
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -location $location -buffer_name eco_slew \
    -net_name eco_slew
  incr slew_repeaters
  puts "eco: $name over the slew limit, repeater at $location"
}

# port registers
# Registers on port paths must lie within 5% of the period of their clock's mean at every
# corner. The earliest of them get a clock buffer in front of them, which moves them about 15 ps
# towards the mean.
hold_scan_controls
set port_cells [port_register_cells]
foreach clock {core_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  set early {}
  dict for {pin latencies} $pins {
    if {![dict exists $port_cells [get_full_name [$pin instance]]]} continue
    dict for {corner latency} $latencies {
      set offset [expr {[sta::time_sta_ui $latency] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {$offset < 8.0 - $limit} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        break
      }
    }
  }
  dict for {name group} $early {
    incr delayed [llength $group]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $group -buffer_name eco_portclk -net_name eco_portclk
    puts "eco: [llength $group] early port registers on $name delayed"
  }
}
free_scan_controls

# slice boundaries
# The slice's Liberty view reads hold across its boundary better than flat timing of the same
# databases: 14 ps at FF on the writer's ingress data (r23), and 26 to 30 ps on the slice's
# outputs (a payload data path at SS, and the hand-off's Liberty check). Hold repair here takes
# that as uncertainty at the slice clock pins and at the registers that capture slice outputs.
# Sign-off's own SDC keeps its 10 ps.
set capture_pins {}
foreach pin [get_pins -quiet u_slice*/*] {
  if {[get_property $pin direction] ne "output"} continue
  foreach cell [get_fanout -from $pin -endpoints_only -only_cells -flat] {
    if {[string match u_slice* [get_full_name $cell]]} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $clock_pin name] in {CLK clk}} {
        dict set capture_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
set_clock_uncertainty -hold 25 [get_pins u_slice*/core_clk]
set_clock_uncertainty -hold 35 [dict values $capture_pins]
puts "eco: [dict size $capture_pins] registers capture slice outputs"

# hold and setup repair
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -match_cell_footprint
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 5

# Repair can leave a few hold endpoints. Each gets a delay cell of its own in front of its pin,
# sized by the miss from the cells' FF delay (ps), while the SS setup slack there keeps 20 ps
# over twice that delay.
proc hold_misses {} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$end pin]
    if {[llength [get_cells -quiet -of_objects $pin]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lsort -unique $pins]
}
set delay_cells {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38}
for {set round 1} {$round <= 4} {incr round} {
  set inserted 0
  foreach name [hold_misses] {
    set pin [get_pins $name]
    set miss [expr {5.0 - [get_property $pin slack_min]}]
    set cell HB4xp67_ASAP7_75t_R
    set delay 38
    foreach {candidate candidate_delay} $delay_cells {
      if {$candidate_delay >= $miss} {
        set cell $candidate
        set delay $candidate_delay
        break
      }
    }
    if {[get_property $pin slack_max] < 20.0 + 2 * $delay} {
      puts "eco: $name misses hold by [format %.1f $miss] ps with too little setup slack for $cell"
      continue
    }
    incr delay_count
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    incr inserted
  }
  puts "eco: delay cell round $round, $inserted inserted"
  if {!$inserted} break
}
unset_clock_uncertainty -hold [get_pins u_slice*/core_clk]
unset_clock_uncertainty -hold [dict values $capture_pins]
}
report_corners $reports/${prefix}_edited.rpt $corners
hold_scan_controls
report_port_skew $reports/${prefix}_port_skew_edited.rpt core_clk 0.05
free_scan_controls

if {[info exists ::env(ECO_EDITS_ONLY)]} {
  puts "eco: edits only, [expr {[clock seconds] - $start}] s"
  exit
}

# placement of the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] eq [layout_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and nets
set added 0
set resized 0
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    lappend moved_cells $inst
  } elseif {[dict get $cells_before $name] ne [layout_of $inst]} {
    incr resized
    lappend moved_cells $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
set touched {}
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: $added cells added, $resized resized, $removed removed, [dict size $touched] nets to route again"

# incremental routing
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt

# Repair can leave a net with its old pins but without its wire (seen after the incremental
# global route), so every net without a wire joins the detailed route.
foreach name [unwired_nets] {
  dict set touched $name [$block findNet $name]
}

# Some of those nets come out of the incremental global route without guides, and detailed routing
# leaves such a net open (55 nets in a first timing round, then 38 changed nets and 21 that had
# lost their wires). Each gets guides from M1 to M5 over its pins' box, widened by 2 um.
proc unguided {names} {
  lmap name $names {
    set net [[ord::get_db_block] findNet $name]
    expr {$net eq "NULL" || [llength [$net getGuides]] ? [continue] : $name}
  }
}
set missing [unguided [dict keys $touched]]
puts "eco: [llength $missing] nets to route without guides after the incremental global route"
set margin [ord::microns_to_dbu 2.0]
foreach name $missing {
  set net [$block findNet $name]
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set area [odb::Rect]
  $area init [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
  foreach layer_name {M1 M2 M3 M4 M5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $area 0
  }
  puts [format "eco:   %s, %d pins over %.1f x %.1f um" $name [llength $boxes] \
    [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
}

# nets that the router stopped on, named in its error line by net or by instance pin
proc stopping_nets {text} {
  set block [ord::get_db_block]
  set nets {}
  if {![regexp -line {^\[ERROR DRT-1231\].*$} $text line]} {
    return $nets
  }
  foreach word [regexp -all -inline {[^\s()]+} $line] {
    set word [string trimright $word .,:]
    set net [$block findNet $word]
    if {$net ne "NULL"} {
      lappend nets $net
      continue
    }
    set inst [$block findInst [file dirname $word]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lmap net $nets {expr {[$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
}

# The router is given the whole top from guides: every signal net loses its wire. Released
# around the changed cells alone (2,537 nets over them and 317 changed ones, r31), the clock
# round's route stopped twice on DRT-1231 and then held 837 markers through 60 iterations, most of
# them on M2 between the rails and the clock roots, which keep their non-default rule of double
# spacing and could not move their access past the wires held in place. From guides the route is
# the route stage's, which ended with 0 markers, and takes as long as the incremental one did.
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  if {![dict exists $touched [$net getName]]} {
    incr neighbours
  }
}
puts "eco: $neighbours unchanged nets routed again from their guides"

# detailed route
# If the router stops with DRT-1231, a pin without an access point, the nets that it names lose
# their wires too and it runs again.
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${prefix}_drc.rpt -output_maze $build/logs/${prefix}_maze.log \
    -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set nets [stopping_nets $text]
  if {$attempt >= 3 || ![llength $nets]} {
    fail "detailed route: $message"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  puts "eco: DRT-1231 on [llength $nets] nets, [llength [lsort -unique $rerouted]] in all, routed again"
}


# routing checks
set markers [drc_markers $reports/${prefix}_drc.rpt]
set open [unwired_nets]

# checks and reports
hold_scan_controls
check_supplies
check_slvt 35
utl::teeFileBegin $reports/${prefix}_changes.rpt
puts "round $eco_round"
puts "threshold_swaps $swaps"
puts "clock_stages_skipped $skipped_stages"
puts "boundary_window_buffers $window_buffers"
puts "late_facing_clock_stages $late_stages"
puts "late_facing_branch_taps $branch_taps"
puts "clock_leaf_buffers $clock_buffers"
puts "port_registers_delayed $delayed"
puts "slew_repeaters $slew_repeaters"
puts "cells_added $added"
puts "delay_cells_added $delay_count"
puts "cells_resized $resized"
puts "cells_removed $removed"
puts "nets_rerouted [dict size $touched]"
puts "nets_rerouted_unchanged $neighbours"
puts "nets_rerouted_for_access [llength [lsort -unique $rerouted]]"
puts "routing_markers_before $route_markers"
puts "routing_markers $markers"
puts "open_nets_before [llength $route_open]"
puts "open_nets [llength $open]"
foreach name [lrange $open 0 9] {
  puts "open_net $name"
}
puts "runtime_s [expr {[clock seconds] - $start}]"
utl::teeFileEnd
if {[llength $open] > [llength $route_open] || $markers > $route_markers} {
  fail "[llength $open] open nets and $markers routing markers after the ECO,\
    against [llength $route_open] and $route_markers before"
}
report_utilization $reports/${prefix}_utilization.rpt
write_db $build/$target.odb

# timing on the new routing, after the database is written because extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$target.spef
foreach corner $corners {
  read_spef -corner $corner $build/$target.spef
}
report_corners $reports/${prefix}_timing.rpt $corners
report_endpoints $reports/${prefix}_paths.rpt SS max 20
report_endpoints $reports/${prefix}_hold_paths.rpt FF min 20
report_port_skew $reports/${prefix}_port_skew.rpt core_clk 0.05

# slew: the driver of each net still over the limit takes SLVT
# The flavours share one layout, so the routed wires and the extraction stay as they are.
# Extraction drops the router's patches from the wires in memory, so the swaps are made again on
# the database just written. The top's instance names hold brackets, so nets are found through
# the timing graph.
set slew_swaps {}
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
      $inst swapMaster [[ord::get_db] findMaster $faster]
      lappend slew_swaps [$inst getName] $faster
    }
  }
}
set slew_left [llength [slew_violators]]
puts "eco: [expr {[llength $slew_swaps] / 2}] slew drivers to SLVT, $slew_left slew violations left"
set file [open $reports/${prefix}_changes.rpt a]
puts $file "slew_drivers_swapped [expr {[llength $slew_swaps] / 2}]"
puts $file "slew_violations_left $slew_left"
close $file
if {[llength $slew_swaps]} {
  eco_write_swapped $build/$target.odb $slew_swaps $build/$target.odb
  report_corners $reports/${prefix}_timing_swapped.rpt $corners
}

# clock leaves over the limit
# Sign-off holds register clock pins to 60 ps of slew at TT. On the last round's extraction, the
# buffer that drives a register leaf over 57 ps at the worst corner takes its SLVT flavour, which
# keeps the routing. On r27 one leaf of 11 read-data flops of the register block read 60.75 ps at
# TT after the timing round; SLVT gave 59.9 ps and a BUFx16f 58.9 ps, so most of it is the wire.
if {$eco_round eq "timing"} {
  set leaf_swaps {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 57.0} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set faster [flavour $master SL]
    if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL" || [dict exists $leaf_swaps [$inst getName]]} continue
    $inst swapMaster [[ord::get_db] findMaster $faster]
    dict set leaf_swaps [$inst getName] $faster
    puts [format "eco: clock leaf %s at %.1f ps, its driver %s takes %s" [get_full_name [get_nets -of_objects $pin]] $slew \
      [$inst getName] $faster]
  }
  set file [open $reports/${prefix}_changes.rpt a]
  puts $file "clock_leaf_drivers_swapped [dict size $leaf_swaps]"
  close $file
  if {[dict size $leaf_swaps]} {
    eco_write_swapped $build/$target.odb $leaf_swaps $build/$target.odb
  }
}

# last threshold swaps
# The timing round's own extraction decides a last set of threshold swaps, setup at SS and hold at
# FF, each kept only where the other side keeps its margin. They keep the routing, like the slew
# swaps, and go into the database just written in the same way.
if {$eco_round eq "timing"} {
  set swap_list {}
  set swaps 0
  threshold_swaps
  set file [open $reports/${prefix}_changes.rpt a]
  puts $file "last_threshold_swaps $swaps"
  close $file
  if {[llength $swap_list]} {
    eco_write_swapped $build/$target.odb $swap_list $build/$target.odb
    report_corners $reports/${prefix}_timing_last.rpt $corners
    report_endpoints $reports/${prefix}_paths_last.rpt SS max 20
    report_port_skew $reports/${prefix}_port_skew_last.rpt core_clk 0.05
  }
}

# port register clocks, last, on the round's own extraction
if {$eco_round eq "timing"} {
  set port_swaps [port_clock_swaps $corners $reports/${prefix}_changes.rpt]
  if {[llength $port_swaps]} {
    eco_write_swapped $build/$target.odb $port_swaps $build/$target.odb
    check_slvt 35
    hold_scan_controls
    report_corners $reports/${prefix}_timing_port_clocks.rpt $corners
    report_endpoints $reports/${prefix}_paths_port_clocks.rpt SS max 20
    report_endpoints $reports/${prefix}_hold_paths_port_clocks.rpt FF min 20
    report_port_skew $reports/${prefix}_port_skew_port_clocks.rpt core_clk 0.05
  }
}
