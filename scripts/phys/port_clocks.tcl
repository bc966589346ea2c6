source [file join [file dirname [info script]] flat_load.tcl]

set limit_ps $::env(PHYS_PORT_SKEW_PS)

# registers and macros at the far end of a set of pins, through logic and across the hierarchy
proc sequential_ends {direction pins} {
  if {![llength $pins]} {
    return {}
  }
  if {$direction eq "from"} {
    set cells [get_fanout -from $pins -flat -endpoints_only -only_cells -trace_arcs timing]
  } else {
    set cells [get_fanin -to $pins -flat -startpoints_only -only_cells -trace_arcs timing]
  }
  return [lmap cell $cells {expr {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]] ? $cell : [continue]}}]
}

# Clock arrival at a register, midway between early and late, by clock. The earlier of the two pin
# edges is the source's rising edge, whether or not the branch inverts it.
proc arrivals {cells} {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      set times {}
      foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        # an edge that never arrives reads as INF, which Tcl takes for a number
        if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e9 && abs($late) < 1e9} {
          lappend times [expr {($early + $late) / 2}]
        }
      }
      if {![llength $times]} continue
      foreach clock [get_property $pin clocks] {
        dict set found [get_name $clock] [get_full_name $pin] [tcl::mathfunc::min {*}$times]
      }
    }
  }
  return $found
}

proc spread {times} {
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst ""
  set off 0
  dict for {pin time} $times {
    if {abs($time - $mean) >= $off} {
      set off [expr {abs($time - $mean)}]
      set worst $pin
    }
  }
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $off $worst]
}

proc figure {label times} {
  lassign [spread $times] low mean high
  puts [format "figure %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $label [dict size $times] $low $high $mean [expr {$high - $low}]]
}

# the top's own port registers, scan and reset ports aside
set data_inputs [lmap port [all_inputs -no_clocks] {expr {[regexp {^(scan_|.*_rst_n$)} [get_full_name $port]] ? [continue] : $port}}]
set data_outputs [lmap port [all_outputs] {expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
set top_ports [arrivals [concat [sequential_ends from $data_inputs] [sequential_ends to $data_outputs]]]
if {![dict size $top_ports]} {
  fail "no register at the top's ports is clocked"
}
dict for {clock times} $top_ports {
  figure "top ports $clock" $times
}

# Every boundary path runs from a register on one side to a register on the other, so the top's
# registers facing an instance and that instance's port registers are held to one mean.
set failed 0
foreach slice $slices {
  set name [get_full_name $slice]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $slice] {
    if {[regexp {/(core_clk|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set inside [concat [sequential_ends from $inputs] [sequential_ends to $outputs]]
  set outside [concat [sequential_ends to $inputs] [sequential_ends from $outputs]]
  set inside [lmap cell $inside {expr {[string match $name/* [get_full_name $cell]] ? $cell : [continue]}}]
  set outside [lmap cell $outside {expr {[string match $name/* [get_full_name $cell]] ? [continue] : $cell}}]
  set slice_times [arrivals $inside]
  set top_times [arrivals $outside]
  if {![dict exists $slice_times core_clk] || ![dict exists $top_times core_clk]} {
    incr failed
    puts "FAIL port clocks $name: no clocked register found on one side of the boundary"
    continue
  }
  set slice_times [dict get $slice_times core_clk]
  set top_times [dict get $top_times core_clk]
  figure "$name port registers core_clk" $slice_times
  figure "top registers facing $name core_clk" $top_times
  set period [get_property [get_clocks core_clk] period]
  set limit [expr {$limit_ps eq "" ? max(0.05 * $period, 30.0) : $limit_ps}]
  lassign [spread [dict merge $slice_times $top_times]] low mean high off worst
  set verdict [expr {$off <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s port clocks %s: %d registers on both sides of the boundary within %.1f ps of their mean %.1f ps (at most %.1f), farthest %s" \
    $verdict $name [expr {[dict size $slice_times] + [dict size $top_times]}] $off $mean $limit $worst]
}
exit [expr {$failed > 0}]
