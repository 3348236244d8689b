# Top picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_LANE_VIEWS)/cpr_lane.lef
read_def $::env(TOP_DEF)

# Leave the supply nets out, so that the cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Draw the whole die at a width that keeps the file small
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(TOP_PICTURE)
puts "Wrote $::env(TOP_PICTURE)"
exit
