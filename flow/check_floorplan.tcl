# ============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [file normalize [info script]]] lib common.tcl]

set place_odb     [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/3_place.odb"}]
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]

set misses 0
proc item {name pass text} {
    puts [format "%-6s %-22s %s" [expr {$pass ? "pass" : "MISS"}] $name $text]
    if {!$pass} {
        incr ::misses
    }
}

foreach path [list $place_odb $floorplan_odb] {
    if {![file readable $path]} {
        puts "MISS   input                  $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The outline is sized for 53% with the synthesized cells. The scan swap at
# the floorplan adds about two points, hence the band's upper edge.
set utilization_band {0.525 0.57}
set aspect_target    1.3
set aspect_tolerance 0.01
set halo_minimum     2.0
set channel_minimum  12.0
set chain_balance    0.05
set signal_top       M7
set supply_layers    {M8 M9}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
item utilization [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
    [format "%.1f%% at the floorplan, band %.1f%% to %.1f%%" [expr {100 * $utilization}] \
        [expr {100 * [lindex $utilization_band 0]}] [expr {100 * [lindex $utilization_band 1]}]]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
read_db $place_odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} {
    return [ord::dbu_to_microns $value]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
item aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]

# ----------------------------------------------------------------------------
# Macros, halos and blockages
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
item macros [expr {[llength $macros] == 16}] "[llength $macros] macros"

set bare {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < $halo_minimum || [um [$halo yMin]] < $halo_minimum
            || [um [$halo xMax]] < $halo_minimum || [um [$halo yMax]] < $halo_minimum} {
        lappend bare [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set keep [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [lindex $keep 2] && [lindex $keep 0] < [$row_box xMax]
                && [$row_box yMin] < [lindex $keep 3] && [lindex $keep 1] < [$row_box yMax]} {
            lappend bare [$inst getName]
            break
        }
    }
}
item halos [expr {![llength $bare]}] \
    [expr {[llength $bare] ? "no halo or rows inside it: [lrange $bare 0 3]" : "every macro has a halo of ${halo_minimum} um or more, free of rows"}]

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
item blockages [expr {$soft >= 4}] "$soft soft blockages over the bank channels"

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# The kit puts every signal pin on the macro's west edge, with the clock
# and control pins at its north end. Placed, the clock pin must lie in the
# southern half, facing the logic band, and the pin edge must face a gap of
# at least one channel width that no other macro fills.
set wrong {}
foreach inst $macros {
    set clock [$inst findITerm clk]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm rclk]
    }
    set box [$inst getBBox]
    set pin_box [$clock getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set facing_south [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]

    set west_edge [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])}]
    if {$west_edge} {
        set gap_x0 [expr {[$box xMin] - [ord::microns_to_dbu $channel_minimum]}]
        set gap_x1 [$box xMin]
    } else {
        set gap_x0 [$box xMax]
        set gap_x1 [expr {[$box xMax] + [ord::microns_to_dbu $channel_minimum]}]
    }
    set open 1
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $gap_x1 && $gap_x0 < [$other_box xMax]
                && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set open 0
        }
    }
    if {!$facing_south || !$open} {
        lappend wrong "[$inst getName] ([$inst getOrient])"
    }
}
item orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "pins not facing the band or a channel: [lrange $wrong 0 3]" : "clock and control pins face south, pin edges face open channels"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $signal_top] getRoutingLevel]
set astray {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    switch -glob -- $name {
        ing_*   { set edge west }
        crd_*   { set edge west }
        rel_*   { set edge east }
        default { set edge south }
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend astray "$name (unplaced)"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set on [dict create \
                west  [expr {[$box xMin] == [$die xMin]}] \
                east  [expr {[$box xMax] == [$die xMax]}] \
                south [expr {[$box yMin] == [$die yMin]}]]
            if {![dict get $on $edge] || [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend astray $name
            }
        }
    }
}
item pins [expr {![llength $astray]}] \
    [expr {[llength $astray] ? "[llength $astray] off their edge or above $signal_top: [lrange $astray 0 3]" : "ing_ crd_ west, rel_ east, the rest south, all on $signal_top or below"}]

set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set middle  [expr {([$die xMin] + [$die xMax]) / 2}]
item core_clk [expr {[$clock_box yMin] == [$die yMin] && abs($clock_x - $middle) <= 0.05 * [$die dx]}] \
    [format "at x = %.2f um on the south edge, middle %.2f um" [um $clock_x] [um $middle]]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is followed from scan_in[k] through each flop's SI and QN, across
# buffers, inverters and the lockup latch, to scan_out[k]
proc next_stages {net} {
    set found {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        # A register that drives a functional output port is often followed
        # by the port's inverter, so only scan outputs end a chain
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match "${::scan_out_port}\\\[*" [$term getName]]} {
                lappend found [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend frontier [[$inst findITerm Q] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend frontier [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set lengths {}
set broken  {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "${scan_in_port}\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        lappend broken "$chain (no scan_in)"
        continue
    }
    set net [$term getNet]
    set length 0
    while 1 {
        set stages [next_stages $net]
        if {[llength $stages] != 1} {
            lappend broken "$chain ([llength $stages] successors after $length flops)"
            break
        }
        lassign [lindex $stages 0] kind target
        if {$kind eq "port"} {
            if {$target ne "${scan_out_port}\[$chain\]"} {
                lappend broken "$chain (ends on $target)"
            }
            break
        }
        incr length
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "$chain (open QN after $length flops)"
            break
        }
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $broken]} {
    item chains 0 "broken: [lrange $broken 0 3]"
} else {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set total    [tcl::mathop::+ {*}$lengths]
    set mean     [expr {double($total) / [llength $lengths]}]
    item chains [expr {[llength $lengths] == 16 && $total == $scan_flops && ($longest - $shortest) <= $chain_balance * $mean}] \
        "[llength $lengths] chains of $shortest to $longest flops, $total of $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Routing layers and cells
# ----------------------------------------------------------------------------
set signal_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set clock_level  [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
item signal_layers [expr {$signal_level <= $top_level && $clock_level <= $top_level}] \
    "signals $signal_layers, clocks $clock_layers"

set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
                dict set strap_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set strap_layers [lsort [dict keys $strap_layers]]
set supply_top [[$tech findLayer [lindex $supply_layers end]] getRoutingLevel]
set above_top {}
foreach layer $strap_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $supply_top} {
        lappend above_top $layer
    }
}
set mesh 1
foreach layer $supply_layers {
    if {$layer ni $strap_layers} {
        set mesh 0
    }
}
item supply_layers [expr {$mesh && ![llength $above_top]}] \
    "straps on [join $strap_layers {, }] (M5 lands the rails on the M8 and M9 mesh)"

set removed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $dont_use_cells} {
        dict incr removed $master
    }
}
item cells [expr {![dict size $removed]}] \
    [expr {[dict size $removed] ? "removed masters in use: [dict keys $removed]" : "no instance of a removed master ([llength $dont_use_cells] removed)"}]

puts ""
if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all items pass"
