# ============================================================================
# eco.tcl
# Netlist changes and incremental route on a routed block
# ============================================================================

# ----------------------------------------------------------------------------
# Changes on a routed design
# ----------------------------------------------------------------------------
# In the kit's cell LEFs the three threshold flavours of a cell have the same
# size, pins and obstructions and differ only in their implant layers (all
# 212 cells compared). A threshold swap therefore keeps every wire, and a
# cell's footprint is its master's name without the flavour.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
    return $name
}

# Each net's pins with their instance's location, orientation and footprint,
# to find the nets that an ECO touched. Pin swaps, clones and removed buffers
# move pins between nets of instances that stay where they are, so nets are
# compared, not instances.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
            [footprint [$inst getMaster]]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

proc routing_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set snapshot [$net getName] [net_signature $net]
        }
    }
    return $snapshot
}

proc footprint_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [footprint [$inst getMaster]] [[$inst getMaster] getName]]
    }
    return $snapshot
}

# Counts of the changes against a footprint snapshot, to a report
proc report_changes {snapshot name} {
    set counts {new 0 resized 0 threshold 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $snapshot $inst_name]} {
            dict incr counts new
            continue
        }
        lassign [dict get $snapshot $inst_name] old_footprint old_master
        if {[footprint [$inst getMaster]] ne $old_footprint} {
            dict incr counts resized
        } elseif {[[$inst getMaster] getName] ne $old_master} {
            dict incr counts threshold
        }
    }
    set channel [open $::report_dir/${name}_changes.rpt w]
    foreach {key label} {new "new cells" resized "resized cells" threshold "threshold swaps"} {
        puts $channel [format "%-28s %12d" $label [dict get $counts $key]]
    }
    close $channel
    puts [exec cat $::report_dir/${name}_changes.rpt]
    return $counts
}

# Cells that kept their footprint are locked while the new and resized cells
# are legalized, so that no unchanged cell moves and loses its wires; the
# locked cells are set back to placed afterwards.
proc legalize_changed {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        if {![dict exists $snapshot $inst_name]
            || [footprint [$inst getMaster]] ne [lindex [dict get $snapshot $inst_name] 0]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "cells locked during legalization: [llength $locked]"
}

# The wires of every new or changed net are removed, so that the detailed
# router routes those nets again from their new guides
proc destroy_changed_wires {snapshot} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_signature $net]} {
            continue
        }
        dict set nets $name $net
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets to route again: [dict size $nets]"
    return [dict size $nets]
}

# ----------------------------------------------------------------------------
# Clock drivers over the clock-path limit
# ----------------------------------------------------------------------------
# The tree is built on estimated wires, and a few routed branches give their
# pins more slew than the limit. The buffer driving such a pin is swapped for
# the next larger size in the tree's buffer list. A gate, or a buffer already
# at the largest size, is only reported.
proc upsize_clock_drivers {limit sizes report} {
    set drives {}
    foreach master $sizes {
        regexp {^BUFx([0-9]+)} $master -> drive
        lappend drives $drive
    }
    set lines {}
    set done {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= $limit} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            lappend lines [format "%-60s %7.1f ps  no cell drives it" [get_full_name $pin] $slew]
            continue
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $done $name]} {
            continue
        }
        dict set done $name 1
        set master [get_property $cell ref_name]
        set bigger {}
        if {[regexp {^BUFx([0-9]+)} $master -> drive]} {
            foreach size $drives candidate $sizes {
                if {$size > $drive} {
                    set bigger $candidate
                    break
                }
            }
        }
        if {$bigger eq {}} {
            lappend lines [format "%-60s %7.1f ps  %s %s kept" [get_full_name $pin] $slew $name $master]
            continue
        }
        replace_cell $cell $bigger
        lappend lines [format "%-60s %7.1f ps  %s %s to %s" [get_full_name $pin] $slew $name $master $bigger]
    }
    set channel [open $report w]
    puts $channel "clock pins over $limit ps and their drivers"
    puts $channel [join $lines \n]
    close $channel
    puts [exec cat $report]
    return [llength $lines]
}

# Nets that have pins on two or more objects but no wire
proc nets_without_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# ECO netlist changes
# ----------------------------------------------------------------------------
# The resizer removes the wires of nets whose cells it swaps, so its repair
# runs in a session whose database is thrown away, and the changes it made
# are written as a list: every new or changed instance with its master and
# place, every new or changed net with its final pins, and every removed
# net. A fresh session applies the list to the routed database by odb.
proc eco_write_changes {footprints snapshot path} {
    set block [ord::get_db_block]
    set channel [open $path w]
    puts $channel "# Netlist changes of an ECO repair, written by eco_write_changes (flow/lib/eco.tcl)"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $footprints $name] && [lindex [dict get $footprints $name] 1] eq $master} {
            continue
        }
        puts $channel [list inst $name $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set current {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        dict set current $name 1
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_signature $net]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        puts $channel [list net $name $pins $ports]
    }
    dict for {name -} $snapshot {
        if {![dict exists $current $name]} {
            puts $channel [list removed $name]
        }
    }
    dict for {name -} $footprints {
        if {[$block findInst $name] eq "NULL"} {
            puts $channel [list removed_inst $name]
        }
    }
    close $channel
}

# Threshold swaps alone, or everything else but them
proc eco_apply_changes {path which} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set channel [open $path]
    set lines [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    set applied 0
    foreach line $lines {
        lassign $line kind name
        if {$kind ne "inst"} {
            continue
        }
        lassign $line - - master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 66 "ECO change names no master: $line"
        }
        set inst [$block findInst $name]
        set swap [expr {$inst ne "NULL" && [footprint [$inst getMaster]] eq [footprint $master]}]
        if {($which eq "threshold") != $swap} {
            continue
        }
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block $master $name]
        } elseif {![$inst swapMaster $master]} {
            utl::error FLW 67 "ECO change was refused: $line"
        }
        if {!$swap} {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr applied
    }
    if {$which eq "threshold"} {
        return $applied
    }

    foreach line $lines {
        lassign $line kind name pins ports
        if {$kind ne "net"} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        set listed {}
        foreach pin $pins {
            dict set listed [join $pin /] 1
        }
        foreach iterm [$net getITerms] {
            if {![dict exists $listed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
                $iterm disconnect
            }
        }
        foreach pin $pins {
            lassign $pin inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
                utl::error FLW 69 "ECO change names a missing pin $inst_name/$pin_name"
            }
            set iterm [$inst findITerm $pin_name]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        foreach port $ports {
            set bterm [$block findBTerm $port]
            if {[$bterm getNet] ne $net} {
                $bterm disconnect
                $bterm connect $net
            }
        }
        incr applied
    }
    # Removed instances go first, so that a removed net has no pins left
    foreach wanted {removed_inst removed} {
        foreach line $lines {
            lassign $line kind name
            if {$kind ne $wanted} {
                continue
            }
            if {$kind eq "removed_inst"} {
                set inst [$block findInst $name]
                if {$inst ne "NULL"} {
                    odb::dbInst_destroy $inst
                }
            } elseif {[set net [$block findNet $name]] ne "NULL"} {
                if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                    utl::error FLW 70 "ECO removes net $name, which still has pins"
                }
                odb::dbNet_destroy $net
            }
            incr applied
        }
    }
    return $applied
}
