source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/top/timing.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set corners {SS FF}

read_db $build/place.odb
read_top_timing $corners
read_sdc_strict $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M4-M7
free_scan_controls
set block [ord::get_db_block]

# macro clocks off the tree
# The tree builder puts the SRAMs and the slices on a macro tree of their own, which it balances
# only coarsely against the registers. Their clock pins are taken off here: the SRAMs join the
# register tree afterwards, and each slice gets a branch of its own, timed against its own tree.
set sram_clocks {}
set slice_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_* $master]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  } elseif {$master eq "txs_slice"} {
    set pin [$inst findITerm core_clk]
    lappend slice_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
if {[llength $sram_clocks] != 2 || [llength $slice_clocks] != 4} {
  fail "expected 2 SRAM and 4 slice clock pins, found [llength $sram_clocks] and [llength $slice_clocks]"
}

# register trees
set clock_buffer BUFx12f_ASAP7_75t_L
# Sink clustering is left off: with it the gated branches of the egress buffer and payload chain
# came out 150 ps apart, against 60 without.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -distance_between_buffers 60 \
  -repair_clock_nets -dont_use_dummy_load

# The tree builder leaves its buffers where the tree wants them, some over the slices, and
# legalization then carries them up to 100 um into the bands. The branches below are planned from
# legal places, and long clock nets are repaired again from there.
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# wide clock roots
# The tree builder roots each gated clock of the payload chain in one buffer that drives 64 leaf
# buffers over about 95 um, and their inputs reached 385 ps of slew at global route against the
# 320 ps limit, with the chain's registers the latest of the tree. A clock buffer with 32 loads or
# more keeps the first 16 by location and gets a copy for each further 16, fed from its own input,
# so the branch keeps its depth. Each copy stands halfway from the root to its group, which keeps
# the clock gate's own net short.
set root_copies 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 32 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] root_x root_y
  set placed [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set xs [lmap member $placed {lindex $member 1}]
  set ys [lmap member $placed {lindex $member 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  for {set first 16} {$first < [llength $placed]} {incr first 16} {
    set group [lrange $placed $first [expr {$first + 15}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
    incr root_copies
    set copy [odb::dbInst_create $block [$driver getMaster] clkroot_$root_copies]
    $copy setLocation [expr {($root_x + $x) / 2}] [expr {($root_y + $y) / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    set copy_net [odb::dbNet_create $block clkroot_${root_copies}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach member $group {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $copy_net
    }
  }
}
puts "wide clock roots: $root_copies copies"
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
free_scan_controls
estimate_parasitics -placement
report_tree $reports/cts_registers.rpt $corners

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock slew
# Without sink clustering a leaf buffer can serve registers 100 um apart, and legalization moves it
# further, so some leaves reached 200 ps of slew at TT against the 60 ps that sign-off allows at
# clock pins. A leaf net whose worst slew at a register or clock gate is over the limit at SS is
# split: those sinks are cut into groups by location, each driven by a clock buffer at its centre.
# The leaves are aimed at the registers' mean arrival afterwards, which takes up the added stage.
# Buffer inputs are no clock pins of the check, so a net that drives only buffers is left as it is.
# With 75 ps here and three rounds, 8 leaf nets were still over at the end and 35 clock pins
# read over 60 ps at TT after routing (r23), so the limit leaves room for the routed wires.
set clock_slew_limit 65.0
proc sink_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
set split_count 0
for {set round 1} {$round <= 5} {incr round} {
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [regexp {^(SDF|ICG|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] || [llength $loads] < 2} continue
    set pins [lmap iterm $loads {get_pins [iterm_name $iterm]}]
    set worst [sink_slew $pins]
    if {$worst <= $clock_slew_limit} continue
    lappend split [list $net $driver $loads [expr {min([llength $loads], int(ceil($worst / $clock_slew_limit)) + 1)}]]
  }
  puts "clock slew, round $round: [llength $split] leaf nets over [format %.0f $clock_slew_limit] ps at SS"
  if {![llength $split]} break
  foreach entry $split {
    lassign $entry net driver loads groups
    set placed [lmap iterm $loads {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]
    set xs [lmap member $placed {lindex $member 1}]
    set ys [lmap member $placed {lindex $member 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set size [expr {int(ceil(double([llength $placed]) / $groups))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set group [lrange $placed $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      incr split_count
      insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] \
        -load_pins [lmap member $group {get_pins [iterm_name [lindex $member 0]]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkslew_$split_count -net_name clkslew_$split_count
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock slew: $split_count buffers added"

proc arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times core_clk $corner]} {
    fail "no core_clk arrival at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

# clock nets of the core_clk tree that no clock gate follows
proc ungated_from {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# slice insertion delay
# The slice's port registers face the top's registers, so a slice's clock pin is driven early by
# their mean clock arrival inside the slice, measured on the routed slice at each corner. The
# slice's other registers are within a few ps of that mean. The slew at the pin, which the slice
# alone does not see, adds about 10 ps at SS (flat timing of r23: 628.8 ps against 618.3 ps
# estimated for u_slice0), and the pin is driven that much earlier again.
set pin_slew_delay 10.0
set insertion {}
foreach corner $corners {
  set file [open $::env(SLICE_VIEWS)/txs_slice_port_clocks_$corner.txt]
  set text [read $file]
  close $file
  if {![regexp {port_registers \d+ min_ps [-0-9.]+ mean_ps ([-0-9.]+)} $text -> value]} {
    fail "no port-register arrival for $corner in the slice's port clocks"
  }
  dict set insertion $corner [expr {$value + $pin_slew_delay}]
}

# branches
# A sink that must see the clock at its own time is driven by a chain of clock buffers, about one
# every 60 um, from the net of the core_clk tree whose arrival plus the chain's estimate lies
# nearest its target. Stages are then added at the sink end while it is early, and the last stage
# is sized down for the rest. The sinks are the macros' clock pins, aimed at the registers' mean
# arrival less the slice's insertion delay, and the leaf buffers whose registers arrive more than
# 20 ps off the mean, aimed so that they arrive at it. The window is a third of the 55.6 ps that
# registers on either side of a boundary may lie from their mean.
set register_latency [mean_clock_arrival core_clk SS]
set leaf_window 20.0
set facing_window 20.0
set sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set stage_estimate 30.0
set sink_stage 30.0
# A tap feeds up to six branches. With two, the early taps of the south band went to the sinks
# planned first, and the rest could reach only late taps (up to 124 ps late in r20). Each branch
# loads its tap with one buffer input, since its first stage stands beside the tap.
set tap_uses 6
set stage_length [ord::microns_to_dbu 60.0]

# The slices stand in one row, so the top's clock sinks lie north of it, south of it or beside
# it (the west column and the channels). A branch keeps to its sink's side, because a chain laid
# across a slice is legalized into both bands and its longest wire then crosses the row alone.
set row_bottom {}
set row_top {}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txs_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
  }
}

proc row_side {y} {
  if {$y >= $::row_top} {
    return north
  } elseif {$y <= $::row_bottom} {
    return south
  }
  return beside
}

# a stage that would sit on a slice moves to the nearest edge of that slice
proc off_slices {x y} {
  foreach box $::slice_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# a buffer between the pin and its present driver, at x y
proc branch_stage {pin x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set driver [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $net
  $pin connect $net
  return $buffer
}

proc branch_arrivals {branches} {
  detailed_placement
  estimate_parasitics -placement
  set arrivals {}
  dict for {name branch} $branches {
    dict set arrivals $name [arrival_at [get_pins [iterm_name [lindex $branch 0]]] SS]
  }
  return $arrivals
}

# register clock pins that a leaf net clocks, directly and through the clock gates on it
# Nine in ten registers sit behind a clock gate, so a leaf that drives only gates is judged by
# the registers below them.
proc leaf_registers {net gated} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [string match SDFH* $master]} {
      lappend found $iterm
    } elseif {$pin eq "CLK" && [string match ICG* $master]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[leaf_registers [$output getNet] 1]
      }
    } elseif {$gated && [string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[leaf_registers [$output getNet] 1]
      }
    }
  }
  return $found
}

# the tap whose arrival plus the chain's estimate lies nearest the target, on the sink's side
proc pick_tap {pin_x pin_y target least taps uses} {
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    if {[dict exists $uses [$net getName]] && [dict get $uses [$net getName]] >= $::tap_uses} continue
    set sides [lsort -unique [list [row_side $y] [row_side $pin_y]]]
    if {$sides eq {north south}} continue
    set stages [expr {max($least, int(ceil(double(abs($pin_x - $x) + abs($pin_y - $y)) / $::stage_length)))}]
    set miss [expr {abs($arrival + $stages * $::stage_estimate - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $x $y $stages]
    }
  }
  return [lrange [expr {$best eq "" ? {0 {} 0 0 0} : $best}] 1 end]
}

# stages from the tap at x y to the pin, the first beside the tap
proc build_chain {pin x y stages pin_x pin_y prefix} {
  set buffers {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage - 1) / $stages}]
    lassign [off_slices [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]] \
      stage_x stage_y
    lappend buffers [branch_stage $pin $stage_x $stage_y ${prefix}_$stage]
  }
  return $buffers
}

# taps: nets of the core_clk tree that no clock gate follows, with their latest arrival
proc find_taps {skip} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(clkbuf|clkroot|delaybuf|wire|clkslew)} [$inst getName]]} continue
    if {[$inst getName] in $skip} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || ![ungated_from $net core_clk]} continue
    lassign [$inst getLocation] x y
    set latest [arrival_at [get_pins [$inst getName]/Y] SS]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set latest [expr {max($latest, [arrival_at [get_pins [iterm_name $iterm]] SS])}]
      }
    }
    lappend taps [list $net $x $y $latest [$inst getName]]
  }
  return $taps
}

# top register clock pins that face each slice, across logic, without the macros
proc facing_clock_pins {} {
  set facing {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "txs_slice"} continue
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[regexp {/(core_clk|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set cells [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells -trace_arcs timing] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells -trace_arcs timing]]
    foreach cell [lsort -unique $cells] {
      set db_inst [sta::sta_to_db_inst $cell]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
      set clock [$db_inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      dict lappend facing [iterm_name $clock] $name
    }
  }
  return $facing
}

# The element that sets a register's clock time: the clock gate above it, or the register itself
# where an ungated leaf drives it.
proc clock_element {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver [$member getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    if {![string match BUF* $master] || [ungated_from $net core_clk]} {
      return $iterm
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# facing registers
# The top's registers on each slice boundary are held within 55.6 ps of one mean with the slice's
# 2,502 port registers, which spread over about 85 ps themselves, so each must arrive near them.
# After the first two rounds the boundary time of a slice is its pin's arrival plus its insertion
# delay, and a register that faces several slices aims at their mean. Where the registers under a
# clock gate, or a facing register on an ungated leaf, arrive more than the window off that time,
# the gate's clock pin, or a new leaf buffer for those registers, becomes a sink of its own.
proc facing_sinks {block} {
  set boundary {}
  foreach entry $::slice_clocks {
    set pin [lindex $entry 0]
    dict set boundary [[$pin getInst] getName] \
      [expr {[arrival_at [get_pins [iterm_name $pin]] SS] + [dict get $::insertion SS]}]
  }

  # registers grouped by the gate above them, or by leaf net and direction where none is
  set elements {}
  dict for {name slices} [facing_clock_pins] {
    set iterm [[$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]] findITerm CLK]
    set element [clock_element $iterm]
    if {$element eq ""} continue
    set slices [lsort -unique $slices]
    set target [expr {[tcl::mathop::+ {*}[lmap slice $slices {dict get $boundary $slice}]] / [llength $slices]}]
    set late [expr {[arrival_at [get_pins $name] SS] - $target}]
    if {$element eq $iterm} {
      if {abs($late) <= $::facing_window} continue
      set key "[[$iterm getNet] getName] [expr {$late > 0 ? {late} : {early}}]"
    } else {
      set key [iterm_name $element]
    }
    dict lappend elements $key [list $iterm $late]
  }

  set sinks {}
  set splits 0
  dict for {key members} $elements {
    set lates [lmap member $members {lindex $member 1}]
    set late [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    if {abs($late) <= $::facing_window} continue
    if {[llength $key] == 2} {
      set pins [lmap member $members {lindex $member 0}]
      set xs [lmap iterm $pins {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      incr splits
      insert_buffer -buffer_cell $::clock_buffer -net [get_nets [lindex $key 0]] \
        -load_pins [lmap iterm $pins {get_pins [iterm_name $iterm]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkfacing_$splits -net_name clkfacing_$splits
      # insert_buffer appends a count to the names, so the buffer is found from its loads
      set net [[lindex $pins 0] getNet]
      $net setSigType CLOCK
      set input ""
      foreach member [$net getITerms] {
        if {[$member isOutputSignal]} {
          set input [[$member getInst] findITerm A]
        }
      }
    } else {
      set input [[$block findInst [string range $key 0 [expr {[string last / $key] - 1}]]] findITerm CLK]
    }
    lappend sinks [list $input [expr {[arrival_at [get_pins [iterm_name $input]] SS] - $late}] 0]
  }
  puts "facing registers: [dict size $elements] groups, [llength $sinks] of them more than $::facing_window ps off, $splits leaf buffers added"
  return $sinks
}

# Branches that a first round moves to other parents shift the leaves that share those parents,
# so a second round takes the leaves that are still off.
set branches {}
set handled {}
for {set round 1} {$round <= 3} {incr round} {
  set taps [find_taps {}]

  set sinks {}
  if {$round == 3} {
    set sinks [facing_sinks $block]
    set taps [lmap tap $taps {expr {[lindex $tap 4] in $handled ? [continue] : $tap}}]
  }
  foreach entry [expr {$round == 1 ? [concat $slice_clocks $sram_clocks] : {}}] {
    set pin [lindex $entry 0]
    set delay [expr {[[[$pin getInst] getMaster] getName] eq "txs_slice" ? [dict get $insertion SS] : 0.0}]
    lappend sinks [list $pin [expr {$register_latency - $delay}] 1]
  }
  set moved_leaves {}
  foreach tap [expr {$round < 3 ? $taps : {}}] {
    lassign $tap net x y arrival name
    set times {}
    foreach iterm [leaf_registers $net 0] {
      lappend times [arrival_at [get_pins [iterm_name $iterm]] SS]
    }
    if {![llength $times]} continue
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $register_latency}]
    if {abs($late) > $::leaf_window && $name ni $handled} {
      set input [[$block findInst $name] findITerm A]
      lappend sinks [list $input [expr {[arrival_at [get_pins $name/A] SS] - $late}] 0]
      lappend moved_leaves $name
    }
  }
  set taps [lmap tap $taps {expr {[lindex $tap 4] in $moved_leaves ? [continue] : $tap}}]
  lappend handled {*}$moved_leaves
  puts "branches, round $round: [llength $sinks] sinks, [llength $moved_leaves] of them leaf buffers"

  set round_branches {}
  set uses {}
  foreach sink $sinks {
    lassign $sink pin target least
    set name [string map {/ _} [iterm_name $pin]]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {$least} {
      set pin_y [expr {$pin_y - [ord::microns_to_dbu 3.0]}]
    }
    lassign [pick_tap $pin_x $pin_y $target $least $taps $uses] net x y stages
    if {$net eq ""} {
      fail "no clock tap on the side of [iterm_name $pin]"
    }
    dict incr uses [$net getName]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set buffers [build_chain $pin $x $y $stages $pin_x $pin_y clkbranch${round}_${name}]
    dict set round_branches $name [list $pin $target $buffers [$net getName] $pin_x $pin_y]
  }

  set arrivals [branch_arrivals $round_branches]

  # A late branch cannot be mended by stages or sizes, so it is laid again from the taps as they
  # arrive once the round is built, aimed early by its own lateness, since an early branch is
  # mended below. Aimed at its target again, u_slice0's branch came out 33 ps late a second time
  # from the same tap. A slice's branch counts as late from 8 ps, because the top's registers that
  # face several slices can meet only one boundary time.
  set late {}
  dict for {name branch} $round_branches {
    set margin [expr {[[[[lindex $branch 0] getInst] getMaster] getName] eq "txs_slice" ? 8.0 : 0.6 * $sink_stage}]
    if {[dict get $arrivals $name] > [lindex $branch 1] + $margin} {
      lappend late $name
    }
  }
  puts "branches, round $round: [llength $late] late, laid again"
  if {[llength $late]} {
    set taps [find_taps $moved_leaves]
    foreach name $late {
      lassign [dict get $round_branches $name] pin target buffers tap pin_x pin_y
      $pin disconnect
      foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      dict incr uses $tap -1
      set least [expr {[[[$pin getInst] getMaster] isBlock]}]
      set aim [expr {2.0 * $target - [dict get $arrivals $name]}]
      lassign [pick_tap $pin_x $pin_y $aim $least $taps $uses] net x y stages
      if {$net eq ""} {
        fail "no clock tap on the side of [iterm_name $pin]"
      }
      dict incr uses [$net getName]
      $pin connect $net
      set buffers [build_chain $pin $x $y $stages $pin_x $pin_y clkbranch${round}_${name}_again]
      puts [format "branch %s: %.1f ps against %.1f from %s, again from %s in %d stages" $name [dict get $arrivals $name] $target $tap [$net getName] $stages]
      dict set round_branches $name [list $pin $target $buffers [$net getName] $pin_x $pin_y]
    }
    set arrivals [branch_arrivals $round_branches]
  }

  for {set step 1} {$step <= 8} {incr step} {
    set added 0
    dict for {name branch} $round_branches {
      lassign $branch pin target buffers tap pin_x pin_y
      if {[dict get $arrivals $name] < $target - 0.6 * $sink_stage} {
        lappend buffers [branch_stage $pin $pin_x $pin_y clkbranch${round}_${name}_extra$step]
        dict set round_branches $name [list $pin $target $buffers $tap $pin_x $pin_y]
        incr added
      }
    }
    if {!$added} break
    set arrivals [branch_arrivals $round_branches]
  }
  foreach size [lrange $sizes 1 end] {
    set changed 0
    dict for {name branch} $round_branches {
      lassign $branch pin target buffers
      if {[llength $buffers] && [dict get $arrivals $name] < $target - 5.0} {
        [lindex $buffers end] swapMaster [[ord::get_db] findMaster $size]
        incr changed
      }
    }
    if {!$changed} break
    set arrivals [branch_arrivals $round_branches]
  }
  dict for {name branch} $round_branches {
    dict set branches "$round $name" $branch
  }
}

# A leaf moved to a branch of its own can leave the buffers that fed it driving nothing.
set removed 0
set removed_names {}
for {set pass 1} {$pass <= 32} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend idle [list $inst ""]
      continue
    }
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      lappend idle [list $inst $net]
    }
  }
  if {![llength $idle]} break
  foreach entry $idle {
    lassign $entry inst net
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne ""} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "clock buffers without loads removed: $removed"
global_connect

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

utl::teeFileBegin $reports/cts_branches.rpt
foreach corner $corners {
  puts [format "corner %s slice_insertion_ps %.1f register_latency_ps %.1f" $corner \
    [dict get $insertion $corner] [mean_clock_arrival core_clk $corner]]
}
# a leaf whose registers all went to facing buffers has been removed with its branch
dict for {name branch} $branches {
  if {[regsub {_(A|CLK|clk|core_clk)$} [lindex $name 1] {} owner] && $owner in $removed_names} continue
  lassign $branch pin target buffers tap
  set sink [get_pins [iterm_name $pin]]
  puts [format "%s tap %s stages %d target_ps %.1f arrival_ps SS %.1f FF %.1f" $name $tap [llength $buffers] \
    $target [arrival_at $sink SS] [arrival_at $sink FF]]
}
foreach entry $slice_clocks {
  set pin [lindex $entry 0]
  foreach corner $corners {
    set inside [expr {[arrival_at [get_pins [iterm_name $pin]] $corner] + [dict get $insertion $corner]}]
    puts [format "%s corner %s port_registers_ps %.1f offset_ps %+.1f" [[$pin getInst] getName] $corner $inside \
      [expr {$inside - [mean_clock_arrival core_clk $corner]}]]
  }
}

# the top's registers facing each slice, against the slice's port registers
foreach entry $slice_clocks {
  set inst [[lindex $entry 0] getInst]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[regexp {/(core_clk|scan_\w+)(\[\d+\])?$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set cells [concat [get_fanin -to $inputs -flat -startpoints_only -only_cells -trace_arcs timing] \
    [get_fanout -from $outputs -flat -endpoints_only -only_cells -trace_arcs timing]]
  set clocks [lsort -unique [lmap cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    expr {[llength $pin] == 1 && [get_full_name $cell] ne [$inst getName] ? [get_full_name $pin] : [continue]}
  }]]
  foreach corner $corners {
    set times [lmap name $clocks {arrival_at [get_pins $name] $corner}]
    set inside [expr {[arrival_at [get_pins [$inst getName]/core_clk] $corner] + [dict get $insertion $corner]}]
    set all [concat $times [lrepeat [llength $times] $inside]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "%s corner %s facing_registers %d min_ps %.1f mean_ps %.1f max_ps %.1f farthest_from_boundary_mean_ps %.1f" \
      [$inst getName] $corner [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
      [tcl::mathfunc::max [expr {abs([tcl::mathfunc::min {*}$times] - $mean)}] [expr {abs([tcl::mathfunc::max {*}$times] - $mean)}]]]
  }
}
utl::teeFileEnd
report_tree $reports/cts_tree.rpt $corners
report_corners $reports/cts_before_repair.rpt $corners

# timing repair at both corners
# The hold repair may use the kit's delay cells, which the platform bars with every *xp* cell.
# HB4xp67 gives two and a half times the delay of a BUFx2 for 1.4 times its area.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# checks
hold_scan_controls
check_macros
check_supplies
check_slvt 35
estimate_parasitics -placement
check_constrained $reports/cts_constrained.rpt

# reports
report_corners $reports/cts_timing.rpt $corners
report_endpoints $reports/cts_paths.rpt SS max 20
report_endpoints $reports/cts_hold_paths.rpt FF min 20
utl::teeFileBegin $reports/cts_area.rpt
report_design_area
report_cell_usage
utl::teeFileEnd
report_utilization $reports/cts_utilization.rpt

write_db $build/cts.odb
