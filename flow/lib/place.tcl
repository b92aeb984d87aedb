# ============================================================================
# place.tcl
# Placement density and layout picture
# ============================================================================

# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------
# Global placement density for a share of headroom over the cell area in the
# free rows, which leave out macros, halos and soft blockages
proc place_density {headroom} {
    set block [ord::get_db_block]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set width  [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
        set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
        set row_area [expr {$row_area - $width * $height}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set density [expr {min(0.9, $cell_area / $row_area + $headroom)}]
    puts [format "%-28s %12.1f" "free row area (um2)" $row_area]
    puts [format "%-28s %12.1f" "cell area (um2)" $cell_area]
    puts [format "%-28s %12.3f" "placement density" $density]
    return $density
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# save_image needs the GUI, so a second session draws the saved database
# offscreen. The cells are drawn as a placement density map.
proc save_layout_image {name} {
    set script $::build_dir/logs/${name}_image.tcl
    set die [[ord::get_db_block] getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    set channel [open $script w]
    puts $channel "read_db $::build_dir/$name.odb"
    puts $channel "gui::set_display_controls {Layers/*} visible false"
    puts $channel "gui::set_display_controls {Heat Maps/Placement Density} visible true"
    puts $channel "save_image -area {$area} -width 900 $::report_dir/$name.png"
    puts $channel "exit"
    close $channel
    file delete -force $::report_dir/$name.png
    exec env QT_QPA_PLATFORM=offscreen openroad -gui -no_init $script >& $::build_dir/logs/${name}_image.log
    if {![file exists $::report_dir/$name.png]} {
        utl::error FLW 12 "no picture written, see $::build_dir/logs/${name}_image.log"
    }
}
