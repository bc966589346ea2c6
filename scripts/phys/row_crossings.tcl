read_db $::env(PHYS_TOP_DB)
set block [ord::get_db_block]
set report $::env(PHYS_CROSSINGS)

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return $term
    }
  }
  return ""
}

proc loads {net} {
  set terms [lmap term [$net getITerms] {expr {[$term getIoType] eq "INPUT" ? $term : [continue]}}]
  return [concat $terms [lmap term [$net getBTerms] {expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}}]]
}

proc is_port {term} {
  return [string match *dbBTerm $term]
}

proc pin_name {term} {
  if {[is_port $term]} {
    return [$term getName]
  }
  return [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]
}

proc side {term} {
  global row_west row_middle
  set box [$term getBBox]
  if {[$box xMax] < $row_west} {
    return west
  }
  return [expr {([$box yMin] + [$box yMax]) / 2 > $row_middle ? "north" : "south"}]
}

# signal net on one side of a cell, or NULL
proc cell_net {inst direction} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term getIoType] eq $direction && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      return $net
    }
  }
  return NULL
}

# Synthesis leaves only registers and named wires with their unit prefix, so a gate without one
# takes the unit of the nearest named cell or net in its fan-in (drivers) or fan-out (sinks).
# Top units win over slice pins and ports found at the same depth, because the gate is top logic.
proc unit {term direction} {
  if {[is_port $term]} {
    return "port [regsub {\[\d+\]$} [$term getName] {}]"
  }
  set inst [$term getInst]
  if {[regexp {^(u_[^./]+)} [$inst getName] -> name]} {
    return $name
  }
  set io [expr {$direction eq "fanin" ? "INPUT" : "OUTPUT"}]
  set front [list $inst]
  set seen [dict create $inst 1]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set found {}
    set next {}
    foreach cell $front {
      foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if {[$pin getIoType] ne $io || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[regexp {^(u_[^./]+)} [$net getName] -> name]} {
          dict set found $name 1
          continue
        }
        set ends [expr {$direction eq "fanin" ? [driver $net] : [loads $net]}]
        foreach end $ends {
          if {[is_port $end]} {
            dict set found "port [regsub {\[\d+\]$} [$end getName] {}]" 1
          } elseif {[regexp {^(u_[^./]+)} [[$end getInst] getName] -> name]} {
            dict set found $name 1
          } elseif {![dict exists $seen [$end getInst]]} {
            dict set seen [$end getInst] 1
            lappend next [$end getInst]
          }
        }
      }
    }
    if {[dict size $found]} {
      set units [dict keys $found]
      set own [lsearch -all -inline -not -regexp $units {^(u_slice|port )}]
      return [join [lsort [expr {[llength $own] ? $own : $units}]] +]
    }
    set front $next
  }
  return top
}

# Final sinks through buffers and inverters, with the repeaters passed on the way. A repeater
# that drives nothing is kept as a sink of its own, because clock edits leave such buffers behind.
proc sinks {net depth} {
  set found {}
  foreach term [loads $net] {
    if {![is_port $term] && [is_repeater [$term getInst]]} {
      set output [cell_net [$term getInst] OUTPUT]
      if {$output eq "NULL" || ![llength [loads $output]]} {
        lappend found [list $term $depth unloaded]
      } else {
        lappend found {*}[sinks $output [expr {$depth + 1}]]
      }
      continue
    }
    lappend found [list $term $depth loaded]
  }
  return $found
}

proc route_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {![$shape isVia]} {
          lappend boxes [list [[$segment cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    $paths -delete
    $path -delete
    $segment -delete
    return $boxes
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# slice row
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txs_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
if {![llength $slices]} {
  puts "ERROR no instance of txs_slice in $::env(PHYS_TOP_DB)"
  exit 1
}
set slices [lmap pair [lsort -integer -index 0 $slices] {lindex $pair 1}]
set row_west [[[lindex $slices 0] getBBox] xMin]
set row_east [[[lindex $slices end] getBBox] xMax]
set row_south [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
set row_north [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]
set row_middle [expr {($row_south + $row_north) / 2}]

# Slice pins sit inside the slice outline at its edge, so a pin within this margin of the row's
# north or south edge counts as lying on that side.
set margin [ord::microns_to_dbu 1.0]

# A route inside a slice's outline on a layer that the slice obstructs runs in the narrow free
# strip along the slice edge, not over the slice, and is named as such.
set obstructed [lsort -unique [lmap box [[[lindex $slices 0] getMaster] getObstructions] {[$box getTechLayer] getName}]]
set die [$block getDieArea]
set passages [list [list [$die xMin] $row_west "west column"]]
foreach slice $slices next [lrange $slices 1 end] {
  set box [$slice getBBox]
  lappend passages [list [$box xMin] [$box xMax] "over [$slice getName]"]
  if {$next ne ""} {
    lappend passages [list [$box xMax] [[$next getBBox] xMin] "channel [$slice getName]/[$next getName]"]
  }
}
lappend passages [list $row_east [$die xMax] "east edge"]

# route source
set wires 0
set guides 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires
  } elseif {[llength [$net getGuides]]} {
    incr guides
  }
}
if {!$wires && !$guides} {
  if {![info exists ::env(PHYS_GUIDES)]} {
    puts "ERROR $::env(PHYS_TOP_DB) holds neither wires nor route guides, and PHYS_GUIDES names no guide file"
    exit 1
  }
  read_guides $::env(PHYS_GUIDES)
  set source "route guides read from $::env(PHYS_GUIDES)"
} elseif {$wires} {
  set source "detailed wires ($wires nets), route guides for $guides nets without wires"
} else {
  set source "global route guides stored in the database ($guides nets)"
}

# crossing nets
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set sides {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $row_north - $margin} {
      dict set sides north 1
    } elseif {$y <= $row_south + $margin} {
      dict set sides south 1
    }
  }

  set boxes [route_boxes $net]
  set length 0
  set reach {}
  set middle {}
  set layers {}
  foreach box $boxes {
    lassign $box layer x_low y_low x_high y_high
    set width [expr {$x_high - $x_low}]
    set height [expr {$y_high - $y_low}]
    incr length [expr {abs($width - $height)}]
    if {$y_low <= $row_south + $margin} {
      dict set reach south 1
    }
    if {$y_high >= $row_north - $margin} {
      dict set reach north 1
    }
    if {$y_low <= $row_middle && $y_high >= $row_middle} {
      lappend middle [list [expr {($x_low + $x_high) / 2}] $layer]
    }
    if {$y_low < $row_north - $margin && $y_high > $row_south + $margin} {
      dict set layers $layer 1
    }
  }
  set over_row [llength [lmap point $middle {expr {[lindex $point 0] > $row_west && [lindex $point 0] < $row_east ? 1 : [continue]}}]]
  if {[dict size $sides] < 2 && !([dict size $reach] == 2 && $over_row)} continue

  set routes {}
  foreach point $middle {
    lassign $point x layer
    foreach passage $passages {
      lassign $passage low high label
      if {$x >= $low && $x <= $high} {
        if {[string match "over *" $label] && $layer in $obstructed} {
          set label [regsub {^over } $label {edge of }]
        }
        dict set routes $label 1
        break
      }
    }
  }

  # original driver, back through repeaters
  set origin [driver $net]
  set upstream 0
  while {$origin ne "" && ![is_port $origin] && [is_repeater [$origin getInst]]} {
    set input [cell_net [$origin getInst] INPUT]
    if {$input eq "NULL"} break
    set origin [driver $input]
    incr upstream
  }
  if {$origin eq ""} {
    set origin_name "(undriven)"
    set origin_unit "none"
  } else {
    set origin_name [pin_name $origin]
    set origin_unit [unit $origin fanin]
  }

  set downstream 0
  set sink_units {}
  set sink_pins {}
  set sink_sides {}
  set ends [sinks $net 0]
  foreach end $ends {
    lassign $end term depth load
    set downstream [expr {max($downstream, $depth)}]
    if {$load eq "unloaded"} {
      dict set sink_units unloaded 1
      continue
    }
    dict set sink_units [unit $term fanout] 1
    dict set sink_pins [expr {[is_port $term] ? "port" : [[$term getMTerm] getName]}] 1
    dict set sink_sides [side $term] 1
  }
  set sink_units [lsort [dict keys $sink_units]]

  # Clock nets are grouped by their root, because their sinks span most units.
  set class "$origin_unit -> [join $sink_units " "]"
  if {[$net getSigType] eq "CLOCK" && $sink_units ne "unloaded"} {
    set class "$origin_unit -> clock tree"
  }
  lappend crossings [dict create \
    class $class net [$net getName] type [string tolower [$net getSigType]] \
    length [ord::dbu_to_microns $length] layers [lsort -dictionary [dict keys $layers]] \
    upstream $upstream downstream $downstream routes [dict keys $routes] \
    driver $origin_name driver_side [expr {$origin eq "" ? "none" : [side $origin]}] \
    local [expr {$upstream ? [pin_name [driver $net]] : ""}] \
    sinks [llength $ends] sink_units $sink_units sink_pins [lsort [dict keys $sink_pins]] \
    sink_sides [lsort [dict keys $sink_sides]]]
}

# classes
set classes {}
set crossings [lsort -command {apply {{a b} {
  set order [string compare [dict get $a class] [dict get $b class]]
  if {!$order} {
    set order [expr {[dict get $b length] > [dict get $a length] ? 1 : [dict get $b length] < [dict get $a length] ? -1 : 0}]
  }
  return $order
}}} $crossings]
foreach crossing $crossings {
  set class [dict get $crossing class]
  set stages [expr {[dict get $crossing upstream] + [dict get $crossing downstream]}]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create nets {} longest 0 stages 0 layers {} routes {}]
  }
  set entry [dict get $classes $class]
  dict lappend entry nets $crossing
  dict set entry longest [expr {max([dict get $entry longest], [dict get $crossing length])}]
  dict set entry stages [expr {max([dict get $entry stages], $stages)}]
  dict set entry layers [lsort -unique -dictionary [concat [dict get $entry layers] [dict get $crossing layers]]]
  dict set entry routes [lsort -unique [concat [dict get $entry routes] [dict get $crossing routes]]]
  dict set classes $class $entry
}

# report
set file [open $report w]
puts $file "database $::env(PHYS_TOP_DB)"
puts $file "routes $source"
puts $file [format "slice row x %.3f to %.3f um, y %.3f to %.3f um, %d slices" \
  [ord::dbu_to_microns $row_west] [ord::dbu_to_microns $row_east] \
  [ord::dbu_to_microns $row_south] [ord::dbu_to_microns $row_north] [llength $slices]]
puts $file "nets that cross the slice row: [llength $crossings] in [dict size $classes] classes"
puts $file ""
puts $file "A net is listed when its pins lie north and south of the row, or when its route reaches both"
puts $file "sides and passes the row's middle between the outer edges of the slices. Length is the net's"
puts $file "own route, summed over guide or wire segments. Layers are those of its route inside the row's"
puts $file "height. Stages count the buffers and inverters from the original driver to this net, plus the"
puts $file "most that follow it on the way to any sink."
puts $file ""
set column [tcl::mathfunc::max 5 {*}[lmap class [dict keys $classes] {string length $class}]]
puts $file [format "%-*s %5s %8s %-8s %6s  %s" $column class nets longest layers stages passages]
dict for {class entry} $classes {
  puts $file [format "%-*s %5d %8.1f %-8s %6d  %s" $column $class [llength [dict get $entry nets]] \
    [dict get $entry longest] [join [dict get $entry layers] ,] [dict get $entry stages] [join [dict get $entry routes] ", "]]
}

dict for {class entry} $classes {
  puts $file ""
  puts $file "class $class"
  foreach crossing [dict get $entry nets] {
    dict with crossing {
      puts $file [format "  %-36s %-6s %6.1f um  %-6s stages %d+%d  %s" \
        $net $type $length [join $layers ,] $upstream $downstream [join $routes ", "]]
      puts $file "      driver $driver ($driver_side)[expr {$local eq "" ? "" : ", through $local"}]"
      if {$sink_units eq "unloaded"} {
        puts $file "      ends in repeaters that drive nothing: $sinks"
      } else {
        puts $file "      sinks $sinks ([join $sink_sides ,], pins [join $sink_pins ,]) in [join $sink_units ", "]"
      }
    }
  }
}
close $file
puts "[llength $crossings] crossing nets in [dict size $classes] classes written to $report"
