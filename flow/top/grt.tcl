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
# to the global router alone and the detailed router follows its guides.
set block [ord::get_db_block]
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txs_slice"} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set edge [ord::microns_to_dbu 1.08]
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
