# ============================================================================
# floorplan.tcl
# Outline sizing, macro lookup and blockages
# ============================================================================

set site_name   asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_master  TAPCELL_ASAP7_75t_R
set tap_spacing 25.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Core width and height for a starting utilization of cells plus macros.
# The height is a whole number of row pairs, so that every row starts on VSS.
proc core_outline {utilization aspect} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set pair      [expr {2 * $::row_height}]
    set height    [expr {ceil(sqrt($core_area / $aspect) / $pair) * $pair}]
    set width     [expr {ceil($aspect * $height / $::site_width) * $::site_width}]

    puts [format "%-28s %12.1f" "cell area (um2)" $cell_area]
    puts [format "%-28s %12.1f" "macro area (um2)" $macro_area]
    puts [format "%-28s %12.1f" "target utilization (%)" [expr {100.0 * $utilization}]]
    puts [format "%-28s %12.1f" "core area (um2)" [expr {$width * $height}]]
    puts [format "%-28s %12.3f" "core width (um)" $width]
    puts [format "%-28s %12.3f" "core height (um)" $height]
    puts [format "%-28s %12.3f" "aspect" [expr {$width / $height}]]
    puts [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
    return [list $width $height]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Instance names of one macro master in dictionary order, which follows the
# index of a generate loop
proc macro_instances {master count} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        utl::error FLW 10 "expected $count instances of $master, found [llength $names]"
    }
    return [lsort -dictionary $names]
}

proc macro_size {master} {
    set master [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Blockages and row cuts
# ----------------------------------------------------------------------------
# A soft blockage keeps global placement out and leaves the rows to repair
# buffers
proc add_soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
    return $blockage
}

# Rows are removed where no cell may go. A hard blockage would leave the taps
# of those rows stranded, and check_placement then fails on them.
proc cut_rows_in {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set x0 [ord::microns_to_dbu $x0]
    set y0 [ord::microns_to_dbu $y0]
    set x1 [ord::microns_to_dbu $x1]
    set y1 [ord::microns_to_dbu $y1]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site    [$row getSite]
        set step    [$site getWidth]
        set name    [$row getName]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        set west    [$box xMin]
        set east    [$box xMax]
        set y       [$box yMin]
        odb::dbRow_destroy $row

        set west_sites [expr {($x0 - $west) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $west $y $orient HORIZONTAL $west_sites $spacing
        }
        set start [expr {$west + (($x1 - $west + $step - 1) / $step) * $step}]
        set east_sites [expr {($east - $start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $east_sites $spacing
        }
    }
}
