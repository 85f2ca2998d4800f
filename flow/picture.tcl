foreach file $::env(PICTURE_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins; the supply grid would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The view has no size offscreen, so the die, or the window of PICTURE_AREA (x0 y0 x1 y1 in um), is
# given as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
} else {
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
}
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_WIDTH)}]

# Instances named by PICTURE_HIGHLIGHT (a pattern) are highlighted, and the picture fails if none match.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  set count [select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0]
  if {$count == 0} {
    error "no instance matches $::env(PICTURE_HIGHLIGHT)"
  }
  puts "picture: $count instances highlighted"
}
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
