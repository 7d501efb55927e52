read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# an offscreen window has no size of its own, so the area is given
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $unit} }]
# at least four pixels a micron, so that a long die still shows its cells
set width [expr {max(1600, round(4 * ([lindex $area 2] - [lindex $area 0])))}]
if {[info exists ::env(IMAGE_WIDTH)]} { set width $::env(IMAGE_WIDTH) }
save_image -area $area -width $width $::env(IMAGE)
