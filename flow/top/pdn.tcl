source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M5 and M6 carry the top's own logic and stop at the slices, which block M1 to M6. M7 crosses the
# slices and lands on their M6 pins. M8 and M9 alternate VDD and VSS every 5 um, centred 2.5 um
# either side of each bump, in 2.0 um straps, the widest that the DRC deck allows there, with a
# 0.5 um strap of each rail in the gaps. pdngen drops a second set 0.55 um or wider there without
# a message. The 50 um bump array is centred on the die, as flow/top/bumps.py lays
# it, so that every 16 um pad has two straps of each rail under it.
set core_box [[ord::get_db_block] getCoreArea]
set die_box [[ord::get_db_block] getDieArea]
proc bump_origin {length} {
  expr {8.0 + fmod($length - 16.0, 50.0) / 2.0}
}
proc strap_offset {origin core_edge} {
  expr {fmod($origin - 2.5 - $core_edge + 100.0, 10.0)}
}
set m9_offset [strap_offset [bump_origin [ord::dbu_to_microns [$die_box dx]]] [ord::dbu_to_microns [$core_box xMin]]]
set m8_offset [strap_offset [bump_origin [ord::dbu_to_microns [$die_box dy]]] [ord::dbu_to_microns [$core_box yMin]]]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset $m8_offset
add_pdn_stripe -grid core -layer M8 -width 0.5 -spacing 4.5 -pitch 10.0 -offset [expr {fmod($m8_offset + 7.5, 10.0)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset $m9_offset
add_pdn_stripe -grid core -layer M9 -width 0.5 -spacing 4.5 -pitch 10.0 -offset [expr {fmod($m9_offset + 7.5, 10.0)}]

# vias
# V6 and V8 arrays are spread to the pitch that the DRC deck wants, wider than the LEF's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slices -macro -cells txs_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# memories
# An SRAM draws its 4 to 5 mW through M4 pins. On the core's M5 straps, 0.12 um wide, every V5
# crossing is one cut, and at the descriptor SRAM those cuts alone took 10 mV. Over each SRAM the
# grid has M5 and M6 straps of its own, wide enough for cut arrays, joined to the core's M7.
# The core's M5 straps stop at the halo's edge, and an edge just below a rail left the strap's end
# too short for the rail's via stack, so the first rail above the control-queue SRAM reached the
# straps only at its east end. Each SRAM's halo therefore ends half a row short of the nearest
# rows above and below it that the floorplan kept.
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_128x64 fakeram7_64x256}} continue
  incr memories
  set box [$inst getBBox]
  set row_above [[[ord::get_db_block] getDieArea] yMax]
  set row_below 0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set half_row [expr {[$row_box dy] / 2}]
    if {[$row_box yMin] >= [$box yMax] && [$row_box yMin] < $row_above} {
      set row_above [$row_box yMin]
    }
    if {[$row_box yMax] <= [$box yMin] && [$row_box yMax] > $row_below} {
      set row_below [$row_box yMax]
    }
  }
  set top_halo [ord::dbu_to_microns [expr {$row_above - $half_row - [$box yMax]}]]
  set bottom_halo [ord::dbu_to_microns [expr {[$box yMin] - $row_below - $half_row}]]
  if {$top_halo < 1.0 || $bottom_halo < 1.0} {
    fail "rows within 1 um of [$inst getName]"
  }
  # a side that faces a slice, with no rows between, keeps 2 um
  set top_halo [expr {$top_halo > 3.0 ? 2.0 : $top_halo}]
  set bottom_halo [expr {$bottom_halo > 3.0 ? 2.0 : $bottom_halo}]
  set halo [list 2.0 $bottom_halo 2.0 $top_halo]
  puts "[$inst getName] halo $halo"
  set grid memory$memories
  define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.54
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.54
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}
if {$memories != 2} {
  fail "found $memories of the two top SRAMs"
}

# PLL bump
# The pad that lies over the keep-out feeds the PLL, so no core strap may run under it. M8 and M9
# are kept 1 um clear of its pad, and the M8 straps it would cut stop there, since east of the pad
# they would join nothing.
set keepout ""
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  fail "no PLL keep-out blockage"
}
set pad 16.0
set clearance 1.0
set pll_pads 0
set first_x [bump_origin [ord::dbu_to_microns [$die_box dx]]]
set first_y [bump_origin [ord::dbu_to_microns [$die_box dy]]]
for {set x $first_x} {$x + $pad / 2 <= [ord::dbu_to_microns [$die_box xMax]]} {set x [expr {$x + 50.0}]} {
  for {set y $first_y} {$y + $pad / 2 <= [ord::dbu_to_microns [$die_box yMax]]} {set y [expr {$y + 50.0}]} {
    set x1 [ord::microns_to_dbu [expr {$x - $pad / 2}]]
    set y1 [ord::microns_to_dbu [expr {$y - $pad / 2}]]
    set x2 [ord::microns_to_dbu [expr {$x + $pad / 2}]]
    set y2 [ord::microns_to_dbu [expr {$y + $pad / 2}]]
    if {$x2 < [$keepout xMin] || $x1 > [$keepout xMax] || $y2 < [$keepout yMin] || $y1 > [$keepout yMax]} continue
    incr pll_pads
    set margin [ord::microns_to_dbu $clearance]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M9] \
      [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M8] \
      [expr {$x1 - $margin}] [expr {$y1 - $margin}] [$die_box xMax] [expr {$y2 + $margin}]
  }
}
if {$pll_pads == 0} {
  fail "no bump pad lies over the PLL keep-out"
}

pdngen

# checks
# the supplies enter from bumps, which the sign-off configuration gives as sources, so the nets have no pins
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $build/reports/pdn_$net.rpt
}

# A rail that meets M5 only at one end passes check_power_grid but carries its row's current
# along its whole length. No M2 rail may run more than two M5 strap pitches without a via to M5.
set longest_allowed [ord::microns_to_dbu 10.8]
set starved 0
foreach net {VDD VSS} {
  set rails {}
  set via_x [dict create]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          dict lappend via_x [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M2"} {
        lappend rails [list [$wire xMin] [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail x1 y x2
    set edges [list $x1]
    if {[dict exists $via_x $y]} {
      foreach {via_x1 via_x2} [dict get $via_x $y] {
        if {$via_x1 >= $x1 && $via_x2 <= $x2} {
          lappend edges $via_x1
        }
      }
    }
    lappend edges $x2
    set edges [lsort -integer $edges]
    set gap 0
    for {set i 1} {$i < [llength $edges]} {incr i} {
      set gap [expr {max($gap, [lindex $edges $i] - [lindex $edges [expr {$i - 1}]])}]
    }
    if {$gap > $longest_allowed} {
      puts [format "%s rail at y %.3f from x %.2f to %.2f: %.2f um without a via to M5" $net \
        [ord::dbu_to_microns $y] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $gap]]
      incr starved
    }
  }
}
if {$starved > 0} {
  fail "$starved rails run more than 10.8 um without a via to M5"
}

write_db $build/pdn.odb
