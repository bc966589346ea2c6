proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# a constraint that matches nothing only warns in OpenSTA, so any warning while reading fails the stage
proc read_sdc_strict {file} {
  utl::teeStringBegin
  read_sdc $file
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $log]
  if {$warnings > 0} {
    fail "$warnings warnings while reading $file"
  }
}

# every endpoint constrained, every register clocked, no loop: check_setup prints nothing
proc check_constrained {report} {
  utl::teeFileBegin $report
  check_setup -verbose
  utl::teeFileEnd
  set file [open $report]
  set text [read $file]
  close $file
  # The reset ports have no input delay by design: the SDC bounds them with set_max_delay as the
  # asynchronous inputs they are. Those alone may be listed as missing one.
  set bounded {}
  if {[info exists ::reset_ports]} {
    set bounded [lmap port $::reset_ports {get_full_name $port}]
  }
  set lines [split $text "\n"]
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![string match "Warning: *" $line]} continue
    if {[regexp {input ports missing set_input_delay} $line]} {
      set missing {}
      while {[regexp {^  (\S+)$} [lindex $lines [expr {$index + 1}]] -> port]} {
        lappend missing $port
        incr index
      }
      set unbounded [lmap port $missing {expr {$port in $bounded ? [continue] : $port}}]
      if {![llength $unbounded]} {
        puts "check_setup: [join $missing {, }] bounded by set_max_delay as asynchronous inputs"
        continue
      }
      fail "check_setup: input ports without a delay or bound: [join $unbounded {, }] (see $report)"
    }
    fail "check_setup: $line (see $report)"
  }
  puts "check_setup: clean"
}

# signal pins of an instance whose centre misses the tracks of their layer across the wire direction
proc offtrack_pins {inst} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} continue
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$tracks getGridPatternY 0] origin lines step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$tracks getGridPatternX 0] origin lines step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($centre - $origin) % $step != 0} {
      incr count
    }
  }
  return $count
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$grid < 1} {
    set grid 1
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    set offtrack [offtrack_pins $inst]
    if {$offtrack > 0} {
      fail "macro $name has $offtrack signal pins off the routing tracks"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] legal"
  return [llength $macros]
}

proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are unconnected"
  }
  puts "supply pins: all connected"
}

# share of SLVT among the logic cells, taps and fill left out
proc check_slvt {limit} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $total}]
  puts [format "slvt: %d of %d cells, %.1f%%" $slvt $total $share]
  if {$share > $limit} {
    fail [format "SLVT share %.1f%% is over %s%%" $share $limit]
  }
}
