# openroad -gui -exit scripts/layout_picture.tcl, with LEF_FILES, PICTURE_DEF and PICTURE_PNG set
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# offscreen there is no view to fit, so the die is named
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set resolution 2.5
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written"
}
