# cell and memory libraries of each corner, and the slices' timing view of the same corner
proc read_top_timing {corners} {
  read_timing_corners $corners {fakeram7_128x64 fakeram7_64x256}
  foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/txs_slice_$corner.lib
  }
  dont_use_cells
  set_platform_rc
}

# The scan enable is released from its functional case analysis while cells change, because
# repair skips constant nets and the shift paths need their hold repair too. scan_mode stays held,
# since it would join the reset ports to the AHB-Lite outputs through the synchronizer bypass. The
# reports hold both again.
proc free_scan_controls {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_controls {} {
  set_case_analysis 0 [get_ports scan_en]
}

# clock latency of the top's own registers at each corner, and the worst skew pairs
proc report_tree {report corners} {
  utl::teeFileBegin $report
  foreach clock {core_clk fab_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $corners {
      set times {}
      dict for {pin latencies} $pins {
        if {[dict exists $latencies $corner]} {
          lappend times [sta::time_sta_ui [dict get $latencies $corner]]
        }
      }
      puts [format "corner %s clock %s registers %d latency_ps min %.1f mean %.1f max %.1f" $corner $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [mean_clock_arrival $clock $corner] [tcl::mathfunc::max {*}$times]]
    }
  }
  foreach corner $corners {
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
  }
  utl::teeFileEnd
}
