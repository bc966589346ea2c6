source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/checks.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set views $::env(SLICE_VIEWS)

read_physical {fakeram7_128x64 fakeram7_64x256}
read_lef $views/txs_slice.lef
read_verilog $build/synth.v
link_design txs_top

set db [ord::get_db]
set block [ord::get_db_block]
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# outline
# The slices stand in one row, with a west column for the register block, TAP, MBIST sequencer and
# control queue, a north strip for host ingress, and a south band for the pick, framer and egress.
# For a w x h slice the die is the west column + 3 slice pitches + w + the east margin wide, and the
# south band + h + the north strip + the north margin tall, rounded up to the site and the row.
# Slice corners sit on a 0.432 um grid in x (site, M3 and M5 pitch) and 2.16 um in y (row, M2 and M4
# pitch), so the west column is 44.928 um, the south band 49.68 um and each channel 9.936 um, and the
# frozen 111.888 x 195.75 um slice gives a die of 523.37 x 261.63 um (2:1). The core stops 1.08 um
# inside the die, so that the outer rails get their vias.
set slice_master [$db findMaster txs_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set west_column 45.0
set north_strip 15.0
set south_band 50.0
set channel 10.0
set margin 1.08
set slice_x [snap $west_column 0.432]
set slice_y [snap $south_band 2.16]
set slice_pitch [snap [expr {$slice_width + $channel}] 0.432]
set core_width [expr {ceil(($slice_x - $margin + 3 * $slice_pitch + $slice_width) / 0.054 - 1e-6) * 0.054}]
set core_height [expr {ceil(($slice_y - $margin + $slice_height + $north_strip) / 0.27 - 1e-6) * 0.27}]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M1-M7 -clock M1-M7
puts [format "outline %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $slice_width $slice_height [expr {$slice_pitch - $slice_width}]]

# slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txs_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  fail "expected slices u_slice0 to u_slice3, found $slices"
}
foreach name $slices index {0 1 2 3} {
  place_macro -macro_name $name -location [list [expr {$slice_x + $index * $slice_pitch}] $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# memories
# The control queue stands against the west edge, level with the slices' south edge, its pins facing
# east into the column. The descriptor memory sits in the south band under the pin-free east part of
# u_slice2, its pins facing east toward the framer and the egress pins.
proc macro_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one $master, found [llength $found]"
  }
  return [lindex $found 0]
}
set queue [macro_of fakeram7_64x256]
place_macro -macro_name [$queue getName] -location [list $margin $slice_y] -orientation MY -exact
$queue setPlacementStatus FIRM
set descriptor [macro_of fakeram7_128x64]
set descriptor_height [ord::dbu_to_microns [[$descriptor getMaster] getHeight]]
set descriptor_x [snap [expr {$slice_x + 2 * $slice_pitch + 64.8}] 0.432]
set descriptor_y [snap [expr {$slice_y - 2.16 - $descriptor_height}] 2.16]
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $descriptor_y] -orientation MY -exact
$descriptor setPlacementStatus FIRM
check_macros

# PLL keep-out
# The link PLL takes the south-east corner under u_slice3. It gets no cells and no routing below M8.
set keepout_size 40.0
set keepout [lmap value [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size] {ord::microns_to_dbu $value}]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# rows stop 2 um short of every macro and of the keep-out
# cut_rows sees only the macros, so the rows beside the keep-out are shortened here
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
set row_halo [ord::microns_to_dbu $halo]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keepout_x1 - $row_halo && [$box yMin] < $keepout_y2 + $row_halo} {
    set site [$row getSite]
    set sites [expr {($keepout_x1 - $row_halo - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites * $spacing >= [ord::microns_to_dbu 14.0]} {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient $direction $sites $spacing
    }
  }
}

# tap cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
source $::env(FLOW_DIR)/top/pins.tcl

check_macros
write_db $build/floorplan.odb
