# Every DFFHQN becomes the SDFH of the same drive and threshold. Both hold the inverted data on QN,
# so D and QN keep their nets; SE joins the scan enable and SI waits for stitching. Synchronizer
# first stages (registers meta_q) stay as they are, since no chain may pass through them. The
# reset synchronizer stages have an asynchronous reset and are never DFFHQN. Instances that match
# a pattern in exclude are kept too.
proc scan_swap {enable_port report {exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findBTerm $enable_port]
  if {$enable eq "NULL"} {
    fail "no port $enable_port"
  }
  set enable_net [$enable getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable connect $enable_net
  }

  set swapped 0
  set kept {}
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      if {[string match ICG* $master]} {
        incr gates
      } elseif {[[$inst getMaster] isSequential]} {
        lappend kept "[$inst getName] $master"
      }
      continue
    }
    set name [$inst getName]
    set excluded [regexp {(^|\.)meta_q(\\?\[\d+\\?\])*_reg$} $name]
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend kept "$name $master"
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrient $orient
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  global_connect

  set file [open $report w]
  puts $file "swapped $swapped"
  puts $file "clock_gates $gates"
  puts $file "kept [llength $kept]"
  foreach line [lsort $kept] {
    puts $file "  $line"
  }
  close $file
  puts "scan: $swapped flops swapped, [llength $kept] sequential cells kept"
  return $swapped
}
