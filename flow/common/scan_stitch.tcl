# the port or clock gate input that a clock pin's net comes from, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Chains are cut from each clock domain's scan flops in vertical strips of equal count. A chain
# runs north along the west half of its strip and back south along the east half, so it starts
# and ends near the south edge where the scan ports are. domains maps a clock port to the chain
# numbers it owns.
proc scan_stitch {domains limit report} {
  set block [ord::get_db_block]
  set flops [dict create]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock]} {
      dict set roots $clock [clock_root $clock]
    }
    set root [dict get $roots $clock]
    if {![dict exists $domains $root]} {
      fail "scan flop [$inst getName] is clocked from '$root', which owns no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $x $y $inst]
  }

  set file [open $report w]
  dict for {root chains} $domains {
    if {![dict exists $flops $root]} {
      fail "no scan flops on $root"
    }
    set members [lsort -integer -index 0 [dict get $flops $root]]
    set total [llength $members]
    set size [expr {($total + [llength $chains] - 1) / [llength $chains]}]
    if {$size > $limit} {
      fail "$root needs chains of $size flops, more than $limit"
    }
    set first 0
    foreach chain $chains {
      set strip [lrange $members $first [expr {$first + $size - 1}]]
      incr first $size
      set half [expr {[llength $strip] / 2}]
      set order [concat \
        [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "no scan ports for chain $chain"
      }
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
      }
      foreach member $order {
        set inst [lindex $member 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
      }

      # the RTL ties scan_out low until the chain is stitched
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        set loads 0
        foreach iterm [$old getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
          foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
              odb::dbInst_destroy $tie
            }
          }
          odb::dbNet_destroy $old
        }
      }
      $scan_out connect $net

      puts $file "chain $chain clock $root flops [llength $order]"
      foreach member $order {
        puts $file "  [[lindex $member 2] getName]"
      }
      puts "scan chain $chain on $root: [llength $order] flops"
    }
  }
  close $file
}
