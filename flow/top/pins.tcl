# pins by side
# Buses keep bit order along their edge. Host ingress sits in the middle of the north edge at a
# 0.48 um pitch, over the distributor's skid buffer, with its handshake and the slot-credit return
# between the two halves of the data bus. The north strip is the only way along the slice row below
# M7, and it already carries the beat bus to the five beat registers, so host_data must not run
# along it too. Egress and credit return end 2 um west of the keep-out on the south edge, with
# core_clk last, beside them. AHB-Lite and fab_clk take the west edge above the control queue, test
# and resets the west edge below it.

proc ports_like {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_along {names edge start pitch} {
  set layer [expr {$edge eq "west" ? "M4" : "M5"}]
  set size [expr {$edge eq "west" ? {0.192 0.024} : {0.024 0.192}}]
  set position [expr {[snap $start 0.048] + 0.012}]
  foreach name $names {
    switch $edge {
      north {set location [list $position [expr {$::die_height - 0.096}]]}
      south {set location [list $position 0.096]}
      west {set location [list 0.096 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set host_data [ports_like host_data*]
set half [expr {[llength $host_data] / 2}]
set host [concat [lrange $host_data 0 [expr {$half - 1}]] [ports_like host_valid] [ports_like host_ready] \
  [ports_like host_ctrl] [ports_like host_stream*] [ports_like host_free_valid] [ports_like host_free_stream*] \
  [lrange $host_data $half end]]
set host_pitch 0.48
place_along $host north [expr {($slice_x + $die_width - [llength $host] * $host_pitch) / 2.0}] $host_pitch

set south_pitch 0.48
set south_edge [concat [ports_like crd_valid] [ports_like crd_data*] [ports_like egr_ready] [ports_like egr_valid] \
  [ports_like egr_sof] [ports_like egr_data*] [ports_like core_clk]]
set south_end [expr {$die_width - $keepout_size - 2.0}]
place_along $south_edge south [snap [expr {$south_end - [llength $south_edge] * $south_pitch}] 0.048] $south_pitch

set west_pitch 0.96
set fabric [concat [ports_like fab_clk] [ports_like fab_rst_n] [ports_like ahb_*]]
place_along $fabric west [expr {$slice_y + 50.0}] $west_pitch
set test [concat [ports_like core_rst_n] [ports_like tap_*] [ports_like scan_en] [ports_like scan_mode] \
  [ports_like scan_in*] [ports_like scan_out*]]
place_along $test west [expr {$slice_y - 4.0 - [llength $test] * 0.576}] 0.576

# every port has a side
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    fail "port [$bterm getName] has no pin"
  }
}
