foreach file $::env(PICTURE_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins; the supply grid would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The view has no size offscreen, so the die is given as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set resolution [expr {([$die dx] / double($dbu)) / $::env(PICTURE_WIDTH)}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
