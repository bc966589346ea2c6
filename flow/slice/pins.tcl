source $::env(FLOW_DIR)/slice/grid.tcl

set order {}
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend order $line
}
close $file

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set listed [lmap line $order {lindex $line 1}]
if {[lsort $listed] ne [lsort $ports] || [llength [lsort -unique $listed]] != [llength $listed]} {
  fail "the pin order in $::env(PIN_ORDER) does not list every port exactly once"
}

# free M5 tracks between from and to, clear of the M5 straps by one track
proc free_tracks {from to} {
  global m5_width m5_spacing m5_pitch m5_offset margin
  set tracks {}
  set span [expr {2 * $m5_width + $m5_spacing}]
  for {set x [expr {0.012 + ceil(($from - 0.012) / 0.048) * 0.048}]} {$x <= $to} {set x [expr {$x + 0.048}]} {
    set phase [expr {fmod($x - $margin - $m5_offset + $m5_pitch, $m5_pitch)}]
    if {$phase > -0.06 && $phase < $span + 0.06} continue
    if {$phase > $m5_pitch - 0.06} continue
    lappend tracks $x
  }
  return $tracks
}

# ing_ pins spread over the whole north edge; the rest share the west 60 um of the south edge
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_east [ord::dbu_to_microns [$die xMax]]
set sides [dict create \
  north [list [expr {$margin + 1.0}] [expr {$die_east - $margin - 1.0}] [expr {$die_top - 0.096}]] \
  south [list [expr {$margin + 1.0}] 59.0 0.096]]
foreach side {north south} {
  set names [lmap line $order {expr {[lindex $line 0] eq $side ? [lindex $line 1] : [continue]}}]
  lassign [dict get $sides $side] from to y
  set tracks [free_tracks $from $to]
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 2.0} {
    fail "$side edge has [llength $tracks] free tracks for [llength $names] pins"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int($index * $step)}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
  puts [format "%s edge: %d pins from %.2f to %.2f um" $side [llength $names] $from $x]
}
