# worst slack and total negative slack of each corner, with the worst setup and hold paths
proc report_corners {report corners} {
  utl::teeFileBegin $report
  foreach corner $corners {
    puts [format "corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}

# worst endpoints with their startpoint and the number of cells between
proc report_endpoints {report corner side count} {
  set file [open $report w]
  puts $file "slack_ps cells startpoint -> endpoint ($corner, [expr {$side eq "max" ? "setup" : "hold"}])"
  foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set data [lmap pin [[$end path] pins] {expr {[sta::is_clock $pin] ? [continue] : $pin}}]
    set cells [llength [lmap pin $data {expr {[$pin is_driver] ? $pin : [continue]}}]]
    puts $file [format "%8.1f %3d  %s -> %s" [sta::time_sta_ui [$end slack]] [expr {$cells - 1}] \
      [get_full_name [lindex $data end]] [get_full_name [$end pin]]]
  }
  close $file
}

# cells with taps and macros over the core, fill left out
proc report_utilization {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set area 0.0
  set cells 0
  set macros 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
    } else {
      incr cells
    }
  }
  set file [open $report w]
  puts $file [format "core_area_um2 %.1f" $core_area]
  puts $file [format "cell_and_macro_area_um2 %.1f" $area]
  puts $file [format "utilization_pct %.2f" [expr {100.0 * $area / $core_area}]]
  puts $file "cells $cells"
  puts $file "macros $macros"
  puts $file "fill_cells $fill"
  close $file
  puts [format "utilization %.2f%%, %d cells with taps, %d macros" [expr {100.0 * $area / $core_area}] $cells $macros]
}

# latency of each register on a port path against the mean of all registers, at each corner,
# with the share of the period that the registers may lie from the mean
proc report_port_skew {report clock share} {
  lassign [::clock_arrival::measure $clock] name pins means
  set limit [expr {$share * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  if {![dict size $means]} {
    fail "port skew: $clock has no propagated latency"
  }
  set port_cells [dict create]
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set file [open $report w]
  dict for {corner mean} $means {
    set mean [sta::time_sta_ui $mean]
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    dict for {pin corners} $pins {
      if {![dict exists $port_cells [get_full_name [$pin instance]]] || ![dict exists $corners $corner]} continue
      incr count
      set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
      if {abs($offset) > $limit} {
        incr over
      }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    set line [format "port_skew %s %+.1f ps at %s, mean %.1f ps, %d of %d port registers over %.2f ps" \
      $corner $worst $worst_pin $mean $over $count $limit]
    puts $line
    puts $file $line
  }
  close $file
}
