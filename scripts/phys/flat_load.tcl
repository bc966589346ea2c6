set corner $::env(PHYS_CORNER)
set mode $::env(PHYS_MODE)
set slice_run $::env(PHYS_SLICE_RUN)
set top_run $::env(PHYS_TOP_RUN)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $::env(PHYS_LIBERTY)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# warnings while reading mean a name that matches nothing, so they fail the check
proc quietly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  set warnings [regexp -all -line -inline {^Warning \d+: .*$} $log]
  if {$failed} {
    fail "$what: $message"
  }
  return $warnings
}

# libraries
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [need $lib_dir/asap7sc7p5t_$name]
  }
  read_liberty [need $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_liberty [need $lib_dir/$macro.lib]
}

# netlists of both levels, linked at the top
set slice_netlist [need $slice_run/layout/final.v]
set top_netlist [need $top_run/layout/final.v]
set warnings [quietly "reading the netlists" {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design txs_top
}]
# taps, fill and decap have no Liberty and are linked as empty boxes
set unknown [lsearch -all -inline -not -regexp $warnings {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_\S+ not found}]
if {[llength $unknown]} {
  fail "linking: [llength $unknown] warnings, first: [lindex $unknown 0]"
}
set slices [get_cells * -filter "ref_name == txs_slice"]
if {[llength $slices] != 4} {
  fail "linking: [llength $slices] instances of txs_slice, expected 4"
}
set slice_names [lsort [lmap cell $slices {get_full_name $cell}]]
puts "flat: $top_netlist with $slice_names from $slice_netlist, corner $corner, mode $mode"

# parasitics
# Each file is read with its own divider. The slice's file is read once for every instance, under its name.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  set warnings [quietly "reading $file" {read_spef {*}$args $file}]
  sta::set_path_divider /
  if {[llength $warnings]} {
    fail "reading $file [join $args]: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}
set top_spef [need $top_run/parasitics/$corner.spef]
set slice_spef [need $slice_run/parasitics/$corner.spef]
proc read_levels {} {
  read_parasitics $::top_spef
  foreach name $::slice_names {
    read_parasitics $::slice_spef -path $name
  }
}
read_levels

# constraints of the mode, with propagated clocks as at sign-off
set sdc [need constraints/txs_top_$mode.sdc]
set ::clock_tree_built 1
set warnings [quietly "reading $sdc" {source $sdc}]
if {[llength $warnings]} {
  fail "reading $sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's constraints derate only the top's SRAMs. The slice SRAMs are typical-only views too, so
# they get the same 10% here that the slice's own constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# The port loads came after the first arrival, so the parasitics are read again to reach them. A net
# that crosses a slice boundary is joined from both files, so the slices are read again after the top.
read_levels

# every driver with a load is annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
set unannotated {}
foreach line [split $log "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] loaded drivers without parasitics, first: [lrange $unannotated 0 4]"
}
puts "flat: parasitics on every loaded driver, [llength $slice_names] slice instances"
