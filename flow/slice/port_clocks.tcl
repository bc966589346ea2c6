source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set output $::env(PORT_CLOCKS)

read_db $::env(VIEW_DB)
read_timing $corner fakeram_256x128
set_platform_rc
read_spef $build/views/txs_slice_$corner.spef
set ::txs_views 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)

# registers at the far end of the signal ports, scan and clock aside
set inputs [lmap port [all_inputs -no_clocks] {expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
set outputs [lmap port [all_outputs] {expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
set cells [concat \
  [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs timing] \
  [get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs timing]]
set port_pins [lsort -unique [lmap cell $cells {
  set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  expr {[llength $pin] ? [get_full_name $pin] : [continue]}
}]]

# clock arrival midway between early and late, on the rising edge at the core_clk port
proc arrival {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    fail "no clock arrival at $name"
  }
  expr {($early + $late) / 2.0}
}

set times [lmap name $port_pins {arrival $name}]
if {[llength $times] < 100} {
  fail "only [llength $times] port registers found"
}
set all [lmap pin [get_pins -hierarchical -filter "is_register_clock"] {arrival [get_full_name $pin]}]
set file [open $output w]
puts $file [format "corner %s port_registers %d min_ps %.1f mean_ps %.1f max_ps %.1f registers %d mean_ps %.1f" $corner \
  [llength $times] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
  [tcl::mathfunc::max {*}$times] [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
close $file
