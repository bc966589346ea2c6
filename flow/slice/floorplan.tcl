source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_physical fakeram_256x128
read_verilog $build/synth.v
link_design txs_slice

# outline
# The four payload macros stand in one row along the north edge, with a 21.4 um channel inside each
# bank pair, so the macro row sets the core width (4 x 16.72 + 2 x 21.4 = 109.68 um, 109.728 on the
# site grid). The channels are wider than the multiplexers need, so that the top with four slices
# comes to 2:1. The height gives 54% utilization with the routed slice's 5,849 um2 of cells and taps
# and 4 x 1,404.5 um2 of macros: 11,467 / 0.54 / 109.728 = 193.5 um, 193.59 on the rows.
set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set channel 21.4
set cell_area 5849.0
set utilization 0.54
set site_width 0.054
set row_height 0.27
set margin 1.08

set core_width [expr {ceil((4 * $macro_width + 2 * $channel) / $site_width) * $site_width}]
set core_height [expr {ceil((($cell_area + 4 * $macro_width * $macro_height) / $utilization / $core_width) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M1-M6 -clock M1-M6
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# payload macros
# Banks 2p and 2p+1 form pair p. The west bank of a pair is mirrored (MY) so that its pins, all on
# the left edge in M4, face the east bank's across the channel that holds the pair's multiplexers.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp -nocase {bank\D*(\d+)} [$inst getName] -> number]} {
      fail "no bank number in macro name [$inst getName]"
    }
    lappend banks [list $number $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4 || [lsort -integer [lmap bank $banks {lindex $bank 0}]] ne {0 1 2 3}} {
  fail "expected payload banks 0 to 3, found [llength $banks]"
}

# macros sit flush with the core's north edge, on the M4 track grid in y; the two pairs abut back to back
set macro_y [expr {floor(($margin + $core_height - $macro_height) / 0.048) * 0.048}]
set core_east [expr {$margin + $core_width}]
set macro_x {}
foreach offset [list 0 [expr {$macro_width + $channel}] [expr {2 * $macro_width + $channel}] [expr {3 * $macro_width + 2 * $channel}]] {
  lappend macro_x [expr {round(($margin + $offset) * 1000) / 1000.0}]
}
foreach bank $banks x $macro_x orient {MY R0 MY R0} {
  set inst [lindex $bank 1]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "bank %d %s at %.3f %.3f %s" [lindex $bank 0] [$inst getName] $x $macro_y $orient]
}
check_macros

# short rows
# A row piece beside a macro that is narrower than 14 um gets no tap cell, so every gap in the
# macro row under that width (after the halo) is blocked for placement.
set halo 1.5
set edges [list $margin]
foreach x $macro_x {
  lappend edges $x [expr {$x + $macro_width}]
}
lappend edges $core_east
foreach {west east} $edges {
  set gap [expr {$east - $west}]
  if {$gap > 0.001 && $gap - 2 * $halo < 14.0} {
    odb::dbBlockage_create [ord::get_db_block] \
      [ord::microns_to_dbu $west] [ord::microns_to_dbu $macro_y] \
      [ord::microns_to_dbu $east] [ord::microns_to_dbu [expr {$margin + $core_height}]]
    puts [format "placement blockage %.3f to %.3f um" $west $east]
  }
}

# tap cells
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width 14

# pins
source $::env(FLOW_DIR)/slice/pins.tcl

check_macros
write_db $build/floorplan.odb
