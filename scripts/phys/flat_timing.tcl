source [file join [file dirname [info script]] flat_load.tcl]

set reports $::env(PHYS_REPORTS)
set least $::env(PHYS_MIN_SLACK_PS)
file mkdir $reports

set failed 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set report $reports/${mode}_${corner}_$check.rpt
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report

  # the worst path that crosses a slice boundary, beside the worst overall
  set boundary [find_timing_paths -path_delay $side -through [get_pins -of_objects $slices] -group_path_count 1]
  set boundary_text "no path through a slice pin"
  if {[llength $boundary]} {
    set path [lindex $boundary 0]
    set boundary_text [format "%.1f ps to %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    sta::redirect_file_append_begin $report
    sta::report_path_ends $boundary
    sta::redirect_file_end
  }

  # no constrained path at all leaves the worst slack infinite
  set verdict [expr {$worst >= $least && $worst < 1e6 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s flat %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints under 0, least slack allowed %s ps; across a slice boundary %s; paths in %s" \
    $verdict $check $mode $corner $worst $total $violations $least $boundary_text $report]
}
exit [expr {$failed > 0}]
