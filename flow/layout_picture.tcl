# ============================================================================
# layout_picture.tcl
# Picture of a routed database: cells and signal routing, supply mesh hidden
# ============================================================================

# Run in the GUI offscreen: QT_QPA_PLATFORM=offscreen openroad -gui -no_init
set stage_odb $::env(PICTURE_ODB)
set picture   $::env(PICTURE_PNG)

read_db $stage_odb
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# M8 and M9 carry only the supply mesh and would cover the signal layers
gui::set_display_controls {Layers/*} visible true
foreach layer {M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls {Instances/*} visible true
gui::set_display_controls {Instances/Physical/*} visible false
gui::set_display_controls {Misc/Instances/Names} visible false
gui::set_display_controls {Misc/Instances/Pins} visible false
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
# A narrow picture keeps the committed file small
save_image -area $area -width 420 $picture
exit
