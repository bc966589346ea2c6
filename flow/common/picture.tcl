read_db $::env(PICTURE_DB)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# save_image finds no extent by itself in a session without a window, so the area is given
# cells show only where they span a few pixels, so a large top needs a wider picture
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -area $area -width $width $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "FLOW ERROR: no picture written"
  exit 1
}
exit
