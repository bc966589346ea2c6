set side $::env(CHECK_SIDE)
source [file join [file dirname [info script]] [dict get {flat ../phys/flat_load.tcl liberty liberty_load.tcl} $side]]

set slice u_slice0
set paths_file $::env(CHECK_PATHS)
set flat_figures $::env(CHECK_FLAT_FIGURES)

proc flops {pins} {
  lmap pin $pins {
    set cell [get_cells -of_objects $pin]
    expr {[regexp {DFF|SDF} [get_property $cell ref_name]] ? $pin : [continue]}
  }
}

# the pin of the slice instance on the net between two points of a flat path
proc boundary_pin {outside} {
  foreach pin [get_pins -of_objects [get_nets -of_objects $outside]] {
    if {[regexp "^$::slice/\[^/\]+\$" [get_full_name $pin]]} {
      return [get_full_name $pin]
    }
  }
  fail "no pin of $::slice on the net of [get_full_name $outside]"
}

proc find_one {what args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    fail "$what: [llength $paths] paths"
  }
  return [lindex $paths 0]
}

proc need_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    fail "$name matches [llength $pins] pins"
  }
  return $pins
}

# The worst setup path each way between a top register and a register of u_slice0 is picked on the
# flat design at the first corner. The later corners and the Liberty side time the same registers.
if {![file exists $paths_file]} {
  if {$side ne "flat"} {
    fail "$paths_file is missing, and only the flat side picks the paths"
  }
  set top_clock {}
  set slice_clock {}
  foreach pin [flops [all_registers -clock_pins]] {
    if {[string match $slice/* [get_full_name $pin]]} {
      lappend slice_clock $pin
    } elseif {![string match u_slice* [get_full_name $pin]]} {
      lappend top_clock $pin
    }
  }
  set top_data {}
  set slice_data {}
  foreach pin [flops [all_registers -data_pins]] {
    if {[string match $slice/* [get_full_name $pin]]} {
      lappend slice_data $pin
    } elseif {![string match u_slice* [get_full_name $pin]]} {
      lappend top_data $pin
    }
  }
  set slice_pins [get_pins $slice/*]

  set file [open $paths_file w]
  foreach {direction from to} [list input $top_clock $slice_data output $slice_clock $top_data] {
    set path [find_one "$direction boundary" -path_delay max -from $from -through $slice_pins -to $to]
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inside [string match $slice/* [get_full_name $pin]]
      if {$previous ne "" && $inside != $previous_inside} {
        set crossing [boundary_pin [expr {$inside ? $previous : $pin}]]
        break
      }
      set previous $pin
      set previous_inside $inside
    }
    set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    puts $file [list $direction $start $crossing [get_full_name [get_property $path endpoint]]]
  }
  close $file
}

# slack of each path on this side
set file [open $paths_file]
set picked [split [string trim [read $file]] \n]
close $file
set figures {}
foreach line $picked {
  lassign $line direction start crossing end
  # the model ends an input path at the slice pin and starts an output path at its clock pin
  set through [need_pin $crossing]
  if {$side eq "flat"} {
    set from [get_cells $start]
    set to [need_pin $end]
  } elseif {$direction eq "input"} {
    set from [get_cells $start]
    set to $through
  } else {
    set from [get_cells $slice]
    set to [need_pin $end]
  }
  foreach {check delay} {setup max hold min} {
    # the slack is taken before the report, whose search frees the path
    set path [find_one "$direction $check $start to $end" -path_delay $delay -from $from -through $through -to $to]
    lappend figures [list $direction $check [get_property $path slack]]
    puts "$side $corner $direction $check"
    report_checks -path_delay $delay -from $from -through $through -to $to -format full_clock_expanded -digits 1
  }
}

if {$side eq "flat"} {
  set file [open $flat_figures w]
  puts $file [join $figures \n]
  close $file
  exit 0
}

# Liberty against flat in ps of slack, where a positive difference means the slice's model is optimistic
set file [open $flat_figures]
set flat [split [string trim [read $file]] \n]
close $file
set result [open $::env(CHECK_RESULT) w]
foreach figure $figures reference $flat {
  lassign $figure direction check liberty
  lassign $reference flat_direction flat_check flat_slack
  if {$flat_direction ne $direction || $flat_check ne $check} {
    fail "$flat_figures does not match the picked paths"
  }
  set line [lsearch -inline -index 0 $picked $direction]
  lassign $line - start crossing end
  puts $result [format "%s %-6s %-5s flat %7.1f ps  Liberty %7.1f ps  difference %+6.1f ps  %s to %s through %s" \
    $corner $direction $check $flat_slack $liberty [expr {$liberty - $flat_slack}] $start $end $crossing]
}
close $result
