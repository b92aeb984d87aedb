# ============================================================================
# layout_picture.tcl
# Picture of a routed database: macros and signal routing
# ============================================================================

# Run in the GUI offscreen: QT_QPA_PLATFORM=offscreen openroad -gui -no_init
set stage_odb $::env(PICTURE_ODB)
set picture   $::env(PICTURE_PNG)

read_db $stage_odb
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# Only M2 to M5 signal routing is drawn, so that the macros stand out from
# the logic band; M1 and the upper layers would cover both
gui::set_display_controls {Layers/*} visible false
foreach layer {M2 M3 M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls {Instances/*} visible true
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false
gui::set_display_controls {Nets/*} visible false
gui::set_display_controls {Nets/Signal} visible true
gui::set_display_controls {Shape Types/Pins} visible true
# A narrow picture keeps the committed file small
save_image -area $area -width 420 $picture
exit
