set corner $::env(PHYS_CORNER)
set mode $::env(PHYS_MODE)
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
  if {[llength $warnings]} {
    fail "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# the same cell libraries as the flat design, with the slice's timing model in place of its netlist
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [need $lib_dir/asap7sc7p5t_$name]
  }
  read_liberty [need $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram7_128x64 fakeram7_64x256} {
  read_liberty [need $lib_dir/$macro.lib]
}
set slice_liberty [need $::env(CHECK_SLICE_LIBERTY)]
read_liberty $slice_liberty

set top_netlist [need $top_run/layout/final.v]
quietly "reading $top_netlist" {
  read_verilog $top_netlist
  link_design txs_top
}
set slices [get_cells * -filter "ref_name == txs_slice"]
if {[llength $slices] != 4} {
  fail "linking: [llength $slices] instances of txs_slice, expected 4"
}
puts "liberty: $top_netlist with the slices as $slice_liberty, corner $corner, mode $mode"

set top_spef [need $top_run/parasitics/$corner.spef]
quietly "reading $top_spef" {read_spef $top_spef}

set sdc [need constraints/txs_top_$mode.sdc]
set ::clock_tree_built 1
quietly "reading $sdc" {source $sdc}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# read again after the port loads, as the flat design is
quietly "reading $top_spef" {read_spef $top_spef}
