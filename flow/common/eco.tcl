# pins over their slew limit at the loaded corners, from the report, since OpenSTA lists them only there
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The driver of each net with a slew violation takes the SLVT flavour of its cell. The flavours
# share one layout, so the routed wires stay as they are. Returns instance and master pairs.
proc eco_swap_slew_drivers {} {
  set block [ord::get_db_block]
  set swaps {}
  foreach name [slew_violators] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} continue
      $inst swapMaster [[ord::get_db] findMaster $faster]
      puts "eco: [$inst getName] $master -> $faster for $name"
      lappend swaps [$inst getName] $faster
    }
  }
  return $swaps
}

# Extraction drops the router's patch shapes from the wires in memory, so the swaps are made
# again on a fresh copy of the routed database, and that copy is written.
proc eco_write_swapped {routed swaps output} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $routed
  set block [[$db getChip] getBlock]
  foreach {name master} $swaps {
    [$block findInst $name] swapMaster [$db findMaster $master]
  }
  odb::write_db $db $output
  odb::dbDatabase_destroy $db
}
