# placement picture of a saved stage: every layer and instance, no nets
# IMAGE_DB, IMAGE_FILE, IMAGE_WIDTH (pixels); run openroad with -gui (offscreen is enough)
read_db $::env(IMAGE_DB)
if {![gui::enabled]} {
    error "place_image.tcl: run openroad with -gui"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
