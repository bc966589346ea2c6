set slice_db [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/txs_slice/place.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : ""}]
if {$top_db eq ""} {
  foreach stage {place pdn floorplan} {
    if {[file exists build/txs_top/$stage.odb]} {
      set top_db build/txs_top/$stage.odb
      break
    }
  }
}

set passed 0
set failed 0

proc judge {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "floorplan: pass $name: $detail"
  } else {
    incr ::failed
    puts "floorplan: FAIL $name: $detail"
  }
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

proc signal_bterms {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# edges that a pin's shapes touch, and the layers that carry them
proc pin_place {block bterm} {
  set die [$block getDieArea]
  set tolerance [expr {[$block getDbUnitsPerMicron] / 10}]
  set edges {}
  set layers {}
  set xmax ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box yMax] >= [$die yMax] - $tolerance} { lappend edges north }
      if {[$box yMin] <= [$die yMin] + $tolerance} { lappend edges south }
      if {[$box xMin] <= [$die xMin] + $tolerance} { lappend edges west }
      if {[$box xMax] >= [$die xMax] - $tolerance} { lappend edges east }
      if {$xmax eq "" || [$box xMax] > $xmax} { set xmax [$box xMax] }
    }
  }
  return [list [lsort -unique $edges] [lsort -unique $layers] $xmax]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# pins on the edges that the floorplan gives each prefix
proc check_pin_sides {level block rules} {
  set wrong {}
  set count 0
  foreach bterm [signal_bterms $block] {
    set name [$bterm getName]
    lassign [pin_place $block $bterm] edges layers xmax
    foreach {pattern edge west_um} $rules {
      if {![string match $pattern $name]} continue
      incr count
      set ok [expr {$edge in $edges}]
      if {$ok && $west_um ne ""} {
        set ok [expr {[um $block [expr {$xmax - [[$block getDieArea] xMin]}]] <= $west_um}]
      }
      if {!$ok} {
        lappend wrong "$name on {$edges}"
      }
      break
    }
  }
  set shown [lrange $wrong 0 4]
  judge "$level pin sides" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins checked, [llength $wrong] misplaced [join $shown {, }]"
}

proc check_pin_layers {level block top_layer} {
  set high {}
  foreach bterm [signal_bterms $block] {
    lassign [pin_place $block $bterm] edges layers
    foreach layer $layers {
      if {[layer_number $layer] > [layer_number $top_layer]} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
  judge "$level pin layers" [expr {[llength $high] == 0}] "signal pins at or below $top_layer, [llength $high] above [join [lrange $high 0 4] {, }]"
}

# scan inputs, hardened blocks and output ports that a net reaches, through buffers
proc chain_loads {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list block [[$inst findITerm "scan_out\[$chain\]"] getNet]]
    } elseif {$depth < 64 && [regexp {^(BUF|HB)} [$master getName]]} {
      set next [output_net $inst]
      if {$next ne ""} {
        lappend found {*}[chain_loads $next [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# the input port that a clock pin's net comes from, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "" && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        set next [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
      }
    }
    set net $next
  }
  return unknown
}

# flops of a scan chain and its end, traced from scan_in to scan_out
proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops {}
  while {[llength $flops] <= 100000} {
    if {$net eq "" || $net eq "NULL"} {
      return [list $flops open]
    }
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      return [list $flops "[llength $loads] loads"]
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port {
        return [list $flops $object]
      }
      block {
        set net $object
      }
      flop {
        lappend flops $object
        set net [output_net $object]
      }
    }
  }
  return [list $flops loop]
}

proc check_scan {level block chain_limit} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chains 0
  set longest 0
  set stitched 0
  set broken {}
  set mixed {}
  set chain_clocks {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    incr chains
    lassign [trace_chain $bterm] flops end
    set expected [string map {scan_in scan_out} [$bterm getName]]
    if {$end ne $expected} {
      lappend broken "[$bterm getName] ends at $end after [llength $flops]"
    }
    set clocks [lsort -unique [lmap flop $flops {clock_port [[$flop findITerm CLK] getNet]}]]
    if {[llength $clocks] > 1 || "unknown" in $clocks} {
      lappend mixed "[$bterm getName] on {$clocks}"
    }
    lappend chain_clocks {*}$clocks
    incr stitched [llength $flops]
    set longest [expr {max($longest, [llength $flops])}]
  }
  judge "$level scan flops" [expr {$scan_flops > 0}] "$scan_flops scan flops"
  judge "$level scan chains" [expr {$chains > 0 && [llength $broken] == 0 && $stitched == $scan_flops}] \
    "$chains chains from scan_in to scan_out hold $stitched of $scan_flops scan flops [join [lrange $broken 0 3] {, }]"
  judge "$level chain clocks" [expr {$chains > 0 && [llength $mixed] == 0}] "chains on {[lsort -unique $chain_clocks]}, each within one clock [join [lrange $mixed 0 3] {, }]"
  judge "$level chain length" [expr {$longest > 0 && $longest <= $chain_limit}] "longest chain $longest flops, limit $chain_limit"
}

# flow settings, read from the stage scripts
proc setting {folder pattern} {
  foreach script [lsort [glob -nocomplain $folder/*.tcl]] {
    set file [open $script]
    set text [read $file]
    close $file
    if {[regexp -line $pattern $text -> value]} {
      return $value
    }
  }
  return ""
}

set slice_flow [expr {[info exists ::env(SLICE_FLOW)] ? $::env(SLICE_FLOW) : "flow/slice"}]
set top_flow [expr {[info exists ::env(TOP_FLOW)] ? $::env(TOP_FLOW) : "flow/top"}]
set slice_target [setting $slice_flow {^\s*set\s+utilization\s+(\S+)}]

# every stage routes signals and clocks within the level's layers, up to its top layer
proc routing_ranges {folder} {
  set ranges {}
  foreach script [lsort [glob -nocomplain $folder/*.tcl]] {
    set file [open $script]
    foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} [read $file]] {
      foreach {match kind range} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line] {
        lappend ranges "[file tail $script] $kind $range"
      }
    }
    close $file
  }
  return $ranges
}

foreach {level folder top} [list slice $slice_flow 6 top $top_flow 7] {
  set ranges [routing_ranges $folder]
  set wrong [lmap entry $ranges {expr {[regexp "^M\[1-$top\]-M$top\$" [lindex $entry 2]] ? [continue] : $entry}}]
  judge "$level flow layers" [expr {[llength $ranges] > 0 && [llength $wrong] == 0}] \
    "[llength $ranges] routing layer settings in $folder, plan up to M$top [join $wrong {, }]"
}
judge "slice flow utilization" [expr {[string is double -strict $slice_target] && abs($slice_target - 0.54) < 0.005}] \
  "outline sized for {$slice_target} in $slice_flow, plan 0.54"

# slice
if {![file exists $slice_db]} {
  judge "slice database" 0 "$slice_db is missing"
  puts "floorplan: $passed passed, $failed failed"
  exit 1
}
read_db $slice_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
puts "floorplan: slice $slice_db, core [box_um $block $core]"

# utilization of the placed slice, cells with taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# placement leaves room for the clock tree and repair, so the placed figure may lie up to 8 points under the plan
judge "slice utilization" [expr {$utilization >= 54.0 - 8.0 && $utilization <= 54.0 + 2.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), plan 54%% less 8 to plus 2 points" \
    $utilization $cell_area $macro_area $core_area]

# macros in two facing pairs along the north edge
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set orientations {}
set facing 1
set north 1
set index 0
foreach inst $macros {
  set box [$inst getBBox]
  lappend orientations "[$inst getName] [$inst getOrient]"
  if {[um $block [expr {[$core yMax] - [$box yMax]}]] > 1.0} {
    set north 0
  }
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / max(1, [llength $pins_x])}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  # the west macro of a pair faces east and the east macro faces west
  if {$index % 2 == 0 && $pins_mean <= $centre || $index % 2 == 1 && $pins_mean >= $centre} {
    set facing 0
  }
  incr index
}
judge "slice macros" [expr {[llength $macros] == 4}] "[llength $macros] macros, plan 4"
judge "slice macro edge" [expr {$north && [llength $macros] > 0}] "top edges within 1 um of the core's north edge"
judge "slice macro pairs" [expr {$facing && [llength $macros] == 4}] "pins face the shared channel: [join $orientations {, }]"

# pins and layers
check_pin_sides slice $block {ing_* north {} * south 60}
check_pin_layers slice $block M6

# scan chains, stitched at placement
check_scan slice $block 1200

# top
if {$top_db eq ""} {
  puts "floorplan: top not judged, because no top floorplan is built yet"
} else {
  set top [odb::dbDatabase_create]
  odb::read_db $top $top_db
  set block [[$top getChip] getBlock]
  set die [$block getDieArea]
  puts "floorplan: top $top_db, die [box_um $block $die]"

  # PLL keep-out, a placement blockage with routing obstructions on M1 to M7 at the south edge
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um $block [$box getDX]] >= 40 - 0.01 && [um $block [$box getDY]] >= 40 - 0.01 && [$box yMin] <= [$die yMin] + [$block getDbUnitsPerMicron]} {
      set keepout $box
    }
  }
  judge "top keep-out blockage" [expr {$keepout ne ""}] [expr {$keepout eq "" ? "no 40 x 40 um placement blockage on the south edge" : [box_um $block $keepout]}]
  if {$keepout ne ""} {
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] && [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend covered $layer
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $covered} {
        lappend missing $layer
      }
    }
    judge "top keep-out routing" [expr {[llength $missing] == 0}] "obstructions on [lsort -unique $covered], missing {$missing}"
    set crowded {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        lappend crowded [$inst getName]
      }
    }
    judge "top keep-out cells" [expr {[llength $crowded] == 0}] "[llength $crowded] instances inside [join [lrange $crowded 0 4] {, }]"
    set along {}
    foreach bterm [signal_bterms $block] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMin] <= [$keepout yMax]} {
            lappend along [$bterm getName]
          }
        }
      }
    }
    judge "top keep-out pins" [expr {[llength $along] == 0}] "[llength $along] pins along it [join [lrange $along 0 4] {, }]"
    set powered {}
    foreach net {VDD VSS} {
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$shape getTechLayer] getName]
          }
          if {$layer ni {M8 M9}} {
            if {[$shape xMax] > [$keepout xMin] && [$shape xMin] < [$keepout xMax] && [$shape yMin] < [$keepout yMax] && [$shape yMax] > [$keepout yMin]} {
              lappend powered "$net $layer"
            }
          }
        }
      }
    }
    judge "top keep-out power" [expr {[llength $powered] == 0}] "[llength $powered] power shapes below M8 over it [join [lrange [lsort -unique $powered] 0 4] {, }]"

    # bumps: at least one pad lies over the keep-out and feeds the PLL, and no core bump touches it
    set bump_report [expr {[info exists ::env(BUMPS)] ? $::env(BUMPS) : "build/txs_top/reports/bumps.txt"}]
    if {![file exists $bump_report]} {
      judge "top PLL bump" 0 "no bump report $bump_report"
    } else {
      set file [open $bump_report]
      set lines [split [read $file] \n]
      close $file
      set pad 16.0
      set box [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {um $block $value}]
      lassign $box keep_x1 keep_y1 keep_x2 keep_y2
      set pll {}
      set core_over {}
      set bumps 0
      set unread {}
      foreach line $lines {
        if {$line eq "" || [string match "#*" $line] || [string match "x_um *" $line]} continue
        if {![regexp {^([-0-9.]+) ([-0-9.]+) (VDD|VSS|PLL)$} $line -> x y net]} {
          lappend unread $line
          continue
        }
        incr bumps
        set touches [expr {$x + $pad / 2 >= $keep_x1 && $x - $pad / 2 <= $keep_x2 && $y + $pad / 2 >= $keep_y1 && $y - $pad / 2 <= $keep_y2}]
        if {$touches && $net eq "PLL"} {
          lappend pll "($x, $y)"
        } elseif {$touches || $net eq "PLL"} {
          lappend core_over "($x, $y) $net"
        }
      }
      judge "top bump report" [expr {$bumps > 0 && ![llength $unread]}] "$bumps bumps in $bump_report, [llength $unread] lines unread"
      judge "top PLL bump" [expr {[llength $pll] > 0 && ![llength $core_over]}] \
        "[llength $pll] pads over the keep-out feed the PLL {[join $pll {, }]}, [llength $core_over] bumps misassigned {[join $core_over {, }]}"

      # no core strap on M8 or M9 runs under a PLL pad
      set under {}
      foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
          foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M8 M9}} continue
            foreach centre $pll {
              scan $centre "(%f, %f)" x y
              if {[um $block [$shape xMax]] > $x - $pad / 2 && [um $block [$shape xMin]] < $x + $pad / 2 && \
                  [um $block [$shape yMax]] > $y - $pad / 2 && [um $block [$shape yMin]] < $y + $pad / 2} {
                lappend under "$net [[$shape getTechLayer] getName] [box_um $block $shape]"
              }
            }
          }
        }
      }
      judge "top PLL pad clear" [expr {[llength $pll] > 0 && ![llength $under]}] \
        "[llength $under] core strap shapes under the PLL pads [join [lrange $under 0 3] {, }]"
    }
  }

  # slices in one row, west to east, with narrow channels
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "txs_slice"} {
      lappend slices $inst
    }
  }
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  set order {}
  set channels {}
  set previous ""
  foreach inst $slices {
    lappend order [$inst getName]
    if {$previous ne ""} {
      lappend channels [format %.2f [um $block [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]]
    }
    set previous $inst
  }
  judge "top slice row" [expr {$order eq {u_slice0 u_slice1 u_slice2 u_slice3}}] "west to east: $order"
  set wide 0
  foreach channel $channels {
    if {$channel > 10.0 + 0.01 || $channel < 0} {
      set wide 1
    }
  }
  judge "top slice channels" [expr {[llength $channels] == 3 && !$wide}] "channels {$channels} um, at most 10"

  check_pin_sides top $block {host_* north {} egr_* south {} crd_* south {} core_clk south {} ahb_* west {} tap_* west {} scan_* west {} fab_clk west {} *_rst_n west {}}
  check_pin_layers top $block M7

  # the top's chains are stitched at placement, and run through the slices
  if {[file tail $top_db] eq "place.odb"} {
    check_scan top $block 1200

    # a synchronizer's first stage stays out of every chain, so none can end on one
    set first_stages {}
    foreach bterm [$block getBTerms] {
      if {![string match scan_in* [$bterm getName]]} continue
      foreach flop [lindex [trace_chain $bterm] 0] {
        if {[regexp {(^|\.)meta_q(\\?\[\d+\\?\])*_reg$} [$flop getName]]} {
          lappend first_stages "[$bterm getName] holds [$flop getName]"
        }
      }
    }
    judge "top chain synchronizers" [expr {[llength $first_stages] == 0}] \
      "[llength $first_stages] synchronizer first stages in chains [join [lrange $first_stages 0 3] {, }]"
  } else {
    puts "floorplan: top scan chains not judged, because $top_db comes before placement"
  }
}

puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
