source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/top/timing.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/cts.odb
read_top_timing $corners
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
free_scan_controls

# layers
# Signals and clocks stay on M2 to M7, and M8 and M9 carry the grid alone. The keep-out's
# obstructions already close M1 to M7 over the PLL.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The channels between slices, with the 1.08 um that each slice's obstructions leave free at its
# edge, hold no cells, so a net that crosses the slice row through one on M3 runs 200 um without a
# repeater (up to 640 ps of slew at SS on r14, extracted). Global routing is kept off their vertical
# layers below M7, so crossings run on M7. Obstructions did the same at global route, but detailed
# routing then kept 35 shorts on M3 and M5 for fourteen iterations (r18), so the channels are closed
# to the global router alone and the detailed router follows its guides. The regions reach 2 um
# into each slice, because a global routing cell that straddles the slice's free 1.08 um edge kept
# M3 open, and three crossings took 200 um of M3 there (r30 trial, 320 to 341 ps estimated).
set block [ord::get_db_block]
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
  puts "channel $region closed to global routing on M3 and M5"
}

# electrical repair
# It runs on the placement estimate, because on the routed one every repeater that it places
# reroutes its net, and the scan enable alone took over half an hour. Wires are cut at 150 um,
# because the ingress buses share the narrow north strip on M2 and M4, where the estimate's mean
# resistance hid 450 ps on one net.
estimate_parasitics -placement
repair_design -max_wire_length 150

# Synthesis gives one tie cell for each constant, so the tie-high of the TAP's and the reset
# synchronizers' set pins reached 59 pins over 43 um and 365 ps of slew at global route (r18).
# Each load gets a tie cell of its own beside it.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# The tree builder roots each of the payload chain's gated clocks in one buffer that drives 32 to
# 64 leaf buffers over 95 um, whose inputs reached 354 ps of slew at global route (r18). Roots of
# 32 loads or more take the strongest clock buffer.
set strong_roots 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads >= 32 && [[$driver getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    incr strong_roots
  }
}
puts "clock roots of 32 loads or more: $strong_roots sized up"
set_placement_padding -global -left 0 -right 0
detailed_placement

# slice-row crossings
# The global router lays no M7 over a slice's obstructed interior, and with M7 closed in the
# channels as well it led the crossings up the slices' free edges instead. Every net that crosses
# the row therefore takes M7 in a channel, and in r26 the router reached the channel from pins up
# to 42 um away over M2 to M6 at both ends, which left 6 of them over the slew limit. Each
# crossing now has its two ends in the band rows at the mouths of the nearest channel, a BUFx16f
# on the driver's side and a BUFx6f on the far side, so that the span is one straight M7 wire and
# the wires in the bands are ordinary repairable nets. A lone repeater pair is moved there rather
# than doubled. The span net is kept from repair, since its estimate cannot show the channel that
# the route will take. Its cells stay free, because global_connect skips a cell kept from repair. Repair places its repeaters over the slices, so the
# crossings are found once they are legal.
set row_bottom [lindex $slices 0 1]
set row_top [lindex $slices 0 3]
set row_margin [ord::microns_to_dbu 1.0]
set columns {}
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  lappend columns [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
}
set west_edge [lindex $slices 0 0]
set mouth [dict create south [expr {$row_bottom - [ord::microns_to_dbu 1.5]}] north [expr {$row_top + [ord::microns_to_dbu 1.5]}]]

proc band_of {y} {
  if {$y <= $::row_bottom + $::row_margin} {
    return south
  } elseif {$y >= $::row_top - $::row_margin} {
    return north
  }
  return ""
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  list $x $y
}

proc place_centred {inst x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
}

proc sized {inst size} {
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
}

set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN} || [$net isSpecial]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm $x $y [band_of $y]]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks [list $iterm $x $y [band_of $y]]
    }
  }
  if {$driver eq "" || [lindex $driver 3] eq "" || [llength [$net getBTerms]]} continue
  set side [lindex $driver 3]
  set far [lmap sink $sinks {expr {[lindex $sink 3] ni [list "" $side] ? $sink : [continue]}}]
  if {[llength $far]} {
    lappend crossings [list $net $driver $sinks $far]
  }
}

set column_uses {}
set crossing_report {}
foreach crossing $crossings {
  lassign $crossing net driver sinks far
  lassign $driver driver_iterm driver_x driver_y side
  set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
  if {max($driver_x, $far_x) < $west_edge} continue

  # the channel that adds least wire in the bands, then the one nearest the midpoint
  set best ""
  foreach column $columns {
    set cost [list [expr {abs($driver_x - $column) + abs($far_x - $column)}] [expr {abs(($driver_x + $far_x) / 2 - $column)}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] || ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} {
      set best [list $column $cost]
    }
  }
  set column [lindex $best 0]
  dict incr column_uses $column
  set use [dict get $column_uses $column]
  set x [expr {$column + (($use - 1) % 5 - 2) * [ord::microns_to_dbu 1.5]}]
  set far_side [lindex $far 0 3]

  set driver_inst [$driver_iterm getInst]
  set far_inst [[lindex $far 0 0] getInst]
  set lone_pair [expr {[llength $sinks] == 1 && [string match BUF* [[$driver_inst getMaster] getName]] &&
    [string match BUF* [[$far_inst getMaster] getName]] && ![$driver_inst isFixed] && ![$far_inst isFixed]}]
  if {$lone_pair} {
    place_centred $driver_inst $x [dict get $mouth $side]
    place_centred $far_inst $x [dict get $mouth $far_side]
    sized $driver_inst BUFx16f
    set span $net
    set how moved
  } else {
    set far_pins [lmap sink $far {get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $far_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [dict get $mouth $far_side]]] \
      -buffer_name crossing_far -net_name crossing_far
    foreach iterm [[[lindex $far 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set far_buffer [$iterm getInst]
      }
    }
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [$far_buffer getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [dict get $mouth $side]]] \
      -buffer_name crossing_near -net_name crossing_span
    set span [[$far_buffer findITerm A] getNet]
    set how inserted
  }
  set_dont_touch [get_nets [$span getName]]
  lappend crossing_report [format "%s %s driver %s %.1f %s, %d far sinks at %.1f, channel %.1f, span %s" [$net getName] $how \
    [[$driver_iterm getInst] getName] [ord::dbu_to_microns $driver_x] $side [llength $far] [ord::dbu_to_microns $far_x] \
    [ord::dbu_to_microns $x] [$span getName]]
}
set file [open $reports/grt_crossings.rpt w]
puts $file [join $crossing_report \n]
close $file
puts "slice-row crossings: [llength $crossing_report] laid through the channels"
detailed_placement
global_connect

# global route
pin_access
utl::teeFileBegin $reports/grt_usage.rpt
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
utl::teeFileEnd
estimate_parasitics -global_routing
report_corners $reports/grt_before_repair.rpt $corners

# timing repair on the global routes
# The placement estimate misses the detours that the full north strip forces on long nets, and
# the reset and beat nets to the two west beat registers lost 230 ps between the tree and global
# route. Every repair move routes its nets again, so this is slow, but the ECO stage is left with
# only the last few paths.
repair_design
repair_timing -setup -repair_tns 100

# slice boundaries
# The slice's Liberty view reads hold across its boundary better than flat timing of the same
# databases: 14 ps at FF on the writer's ingress data, and 26 ps on a payload output at SS (r23).
# Hold repair takes that as uncertainty at the slice clock pins and at the registers that capture
# slice outputs. Extracted hold after detailed routing also read 30 ps worse at FF than here
# (r23: +3.8 ps here, -26.1 ps routed), hence the wider margin. Sign-off's own SDC keeps its 10 ps.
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
puts "[dict size $capture_pins] registers capture slice outputs"
set_clock_uncertainty -hold 25 [get_pins u_slice*/core_clk]
set_clock_uncertainty -hold 35 [dict values $capture_pins]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 60
unset_clock_uncertainty -hold [get_pins u_slice*/core_clk]
unset_clock_uncertainty -hold [dict values $capture_pins]
global_route -start_incremental
detailed_placement
utl::teeFileBegin $reports/grt_usage_repair.rpt
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt -verbose
utl::teeFileEnd
check_placement -verbose

# checks
hold_scan_controls
check_macros
check_supplies
check_slvt 35
estimate_parasitics -global_routing
check_constrained $reports/grt_constrained.rpt

# reports
report_corners $reports/grt_timing.rpt $corners
report_endpoints $reports/grt_paths.rpt SS max 20
report_endpoints $reports/grt_hold_paths.rpt FF min 20
report_tree $reports/grt_tree.rpt $corners
report_port_skew $reports/grt_port_skew_core.rpt core_clk 0.05
report_port_skew $reports/grt_port_skew_fab.rpt fab_clk 0.05

write_guides $build/grt.guide
write_db $build/grt.odb
