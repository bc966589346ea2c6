set failed 0

proc judge {ok text} {
  if {!$ok} {
    incr ::failed
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc open_block {path} {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# logic cells and their SLVT count, taps, fill and decap left out
proc slvt_share {level block limit} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
  judge [expr {$total > 0 && $share <= $limit}] [format "slvt %s: %d of %d logic cells, %.1f%% (at most %s%%)" $level $slvt $total $share $limit]
  return [list $slvt $total]
}

# slice
set slice_path $::env(PHYS_SLICE_DB)
set block [open_block $slice_path]
judge [routed $block] "routed slice: $slice_path has signal wires"
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr left_out
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target $::env(PHYS_UTILIZATION_PCT)
set tolerance $::env(PHYS_UTILIZATION_TOLERANCE)
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {abs($utilization - $target) <= $tolerance}] [format \
  "utilization txs_slice: %.1f%% (cells with taps %.0f um2, macros %.0f um2, core %.0f um2, %d fill and decap cells left out), target %s%% within %s points" \
  $utilization $cell_area $macro_area $core_area $left_out $target $tolerance]
set slice_slvt [slvt_share txs_slice $block $::env(PHYS_SLVT_PCT)]

# top
set top_path $::env(PHYS_TOP_DB)
set block [open_block $top_path]
judge [routed $block] "routed top: $top_path has signal wires"
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txs_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
judge [expr {[llength $slices] == 4}] "slices: [llength $slices] instances of txs_slice, west to east [lmap inst $slices {$inst getName}]"

# channels between neighbouring slices, which must also share their row
set limit $::env(PHYS_CHANNEL_UM)
for {set index 1} {$index < [llength $slices]} {incr index} {
  set west [[lindex $slices [expr {$index - 1}]] getBBox]
  set east [[lindex $slices $index] getBBox]
  set width [microns $block [expr {[$east xMin] - [$west xMax]}]]
  set shared [microns $block [expr {min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])}]]
  set names "[[lindex $slices [expr {$index - 1}]] getName] to [[lindex $slices $index] getName]"
  judge [expr {$width >= 0 && $width <= $limit && $shared > 0}] \
    [format "channel %s: %.2f um wide (at most %s), %.2f um of shared height" $names $width $limit $shared]
}

set top_slvt [slvt_share txs_top $block $::env(PHYS_SLVT_PCT)]
set count [llength $slices]
set slvt [expr {$count * [lindex $slice_slvt 0] + [lindex $top_slvt 0]}]
set total [expr {$count * [lindex $slice_slvt 1] + [lindex $top_slvt 1]}]
puts [format "figure slvt of the whole design: %d of %d logic cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]

exit [expr {$failed > 0}]
