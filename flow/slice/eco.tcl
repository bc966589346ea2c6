source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/eco.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/route.odb
read_timing_corners $corners fakeram_256x128
dont_use_cells
set_platform_rc

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
report_corners $reports/eco_before.rpt $corners

# slew repair without new wires
# Extraction can put a long net over the slew limit that the global-route estimate kept under it.
# A repair with new buffers would need an incremental detailed route, which diverged on this
# slice, so only the drivers' threshold flavour changes.
set swaps [eco_swap_slew_drivers]
set left [llength [slew_violators]]
puts "eco: [expr {[llength $swaps] / 2}] drivers swapped, $left slew violations left"

# hold margin for the top
# Flat timing of both levels takes a few picoseconds of hold off paths inside the slice (r32: the
# worst scan path, +1.3 ps at FF here, read -1.9 ps flat), so every path under 8 ps at SS or FF
# gets its cells' RVT flavour where their setup at SS keeps 30 ps. The flavours share one layout.
# Paths are read once a round and the swaps made after, since a swap invalidates them.
set hold_margin 8.0
set hold_swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set drivers {}
  foreach corner $corners {
    foreach end [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      foreach pin [[$end path] pins] {
        if {![sta::is_clock $pin] && [$pin is_driver]} {
          lappend drivers [get_full_name $pin]
        }
      }
    }
  }
  set round_swaps {}
  foreach name [lsort -unique $drivers] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $hold_swaps [$inst getName]] || [dict exists $round_swaps [$inst getName]]} continue
    if {[dict exists $swaps [$inst getName]]} continue
    if {![regsub {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] _ASAP7_75t_R slower]} continue
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < 30.0} continue
    dict set round_swaps [$inst getName] $slower
  }
  dict for {name slower} $round_swaps {
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $slower]
  }
  set hold_swaps [dict merge $hold_swaps $round_swaps]
  puts "eco: hold round $round, [dict size $round_swaps] cells take RVT"
  if {![dict size $round_swaps]} break
}
foreach corner $corners {
  set short [llength [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_margin]]
  puts "eco: $short endpoints under [format %.0f $hold_margin] ps of hold at $corner"
}
lappend swaps {*}$hold_swaps
set left [llength [slew_violators]]
puts "eco: $left slew violations after the hold swaps"

# checks
check_supplies
check_slvt 35
report_corners $reports/eco_timing.rpt $corners
report_utilization $reports/eco_utilization.rpt

eco_write_swapped $build/route.odb $swaps $build/eco.odb
if {$left > 0} {
  fail "$left slew violations left after the threshold swap"
}
