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
# Clock pins over the clock-path slew target
# ----------------------------------------------------------------------------
# The tree is built on estimated wires, and a routed branch can give a pin
# more slew than the tree was built for. Each clock input pin over the target
# is mended at its own net:
# - a pin farther than split_length (Manhattan, um) from the net's driver,
#   where that driver is a buffer, gets a new buffer of the largest tree size
#   that takes its input from the net above the driver and drives the pin
#   alone. It sits halfway between the upper net's driver and the pin, so
#   the pin's long wire becomes two wires of about half the length, and the
#   pin's path keeps its number of buffers: a buffer added in series would
#   add about 25 ps at SS to every register below the pin;
# - a far pin driven by anything else (a clock gate) gets a buffer halfway
#   along its own wire only when it is over the limit, since that buffer
#   delays every register below the gate; over the target only, it is
#   reported;
# - a nearer pin's driver, if it is a tree buffer below the largest size, is
#   swapped for the next size;
# - anything else (a buffer at the largest size) is only reported.
# The new buffers and nets are named eco_clkbuf_N and eco_clknet_N, and each
# new net is a clock net. The new buffers are legalized with the other ECO
# cells. Returns the number of pins over the target.
proc repair_clock_slew {target limit sizes split_length report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set drives {}
    foreach master $sizes {
        regexp {^BUFx([0-9]+)} $master -> drive
        lappend drives $drive
    }
    set largest [$db findMaster [lindex $sizes end]]
    set over {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 74 "no slew at clock pin [get_full_name $pin]"
        }
        if {$slew > $target} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    set lines {}
    set done {}
    set index 0
    foreach item [lsort -real -decreasing -index 0 $over] {
        lassign $item slew pin_name
        # The timer gives a bus bit's brackets bare, where the database
        # name escapes them
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            utl::error FLW 75 "clock pin $pin_name is not in the database"
        }
        set driver [single_driver $net]
        if {$driver eq "NULL"} {
            lappend lines [format "%-52s %7.1f ps  no single cell drives it" $pin_name $slew]
            continue
        }
        set driver_inst [$driver getInst]
        set driver_name [$driver_inst getName]
        set master [[$driver_inst getMaster] getName]
        lassign [$driver getAvgXY] - dx dy
        lassign [$iterm getAvgXY] - px py
        set distance [ord::dbu_to_microns [expr {abs($dx - $px) + abs($dy - $py)}]]
        if {$distance > $split_length} {
            # The net above a buffer driver, and that net's own driver
            set upper NULL
            set upper_driver NULL
            if {[regexp {^BUF} $master] && [set input [$driver_inst findITerm A]] ne "NULL"} {
                set upper [$input getNet]
                if {$upper ne "NULL"} {
                    set upper_driver [single_driver $upper]
                }
            }
            if {$upper_driver ne "NULL"} {
                set source $upper
                lassign [$upper_driver getAvgXY] - sx sy
                set how "from [$upper getName] of [[$upper_driver getInst] getName], beside $driver_name"
            } elseif {$slew > $limit} {
                set source $net
                set sx $dx
                set sy $dy
                set how "in series after $driver_name"
            } else {
                lappend lines [format "%-52s %7.1f ps  %5.1f um from %s (%s): kept, under the %s ps limit" \
                    $pin_name $slew $distance $driver_name $master $limit]
                continue
            }
            while {[$block findInst eco_clkbuf_$index] ne "NULL" || [$block findNet eco_clknet_$index] ne "NULL"} {
                incr index
            }
            set buffer [odb::dbInst_create $block $largest eco_clkbuf_$index]
            set output [odb::dbNet_create $block eco_clknet_$index]
            $output setSigType CLOCK
            $iterm disconnect
            $iterm connect $output
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $output
            set half_width [expr {[$largest getWidth] / 2}]
            set half_height [expr {[$largest getHeight] / 2}]
            $buffer setLocation [expr {($sx + $px) / 2 - $half_width}] [expr {($sy + $py) / 2 - $half_height}]
            $buffer setPlacementStatus PLACED
            set span [ord::dbu_to_microns [expr {abs($sx - $px) + abs($sy - $py)}]]
            lappend lines [format "%-52s %7.1f ps  %5.1f um from %s: eco_clkbuf_%d (%s) %s, halfway along %.1f um" \
                $pin_name $slew $distance $driver_name $index [$largest getName] $how $span]
            incr index
            continue
        }
        if {[dict exists $done $driver_name]} {
            lappend lines [format "%-52s %7.1f ps  %5.1f um from %s, resized above" $pin_name $slew $distance $driver_name]
            continue
        }
        dict set done $driver_name 1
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
            lappend lines [format "%-52s %7.1f ps  %5.1f um from %s (%s): kept" $pin_name $slew $distance $driver_name $master]
            continue
        }
        replace_cell [get_cells $driver_name] $bigger
        lappend lines [format "%-52s %7.1f ps  %5.1f um from %s: %s to %s" $pin_name $slew $distance $driver_name $master $bigger]
    }
    set channel [open $report w]
    puts $channel "clock pins over $target ps (limit $limit ps), split beyond $split_length um"
    puts $channel [join $lines \n]
    close $channel
    puts [exec cat $report]
    return [llength $over]
}

# The one cell output pin on a net, or NULL
proc single_driver {net} {
    set drivers {}
    foreach each [$net getITerms] {
        if {[$each isOutputSignal]} {
            lappend drivers $each
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return NULL
    }
    return [lindex $drivers 0]
}

# Clock input pins over a target and over the limit, counted and reported
# with the ten worst
proc report_clock_slew {name target limit} {
    set rows {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 76 "no slew at clock pin [get_full_name $pin]"
        }
        lappend rows [list $slew [get_full_name $pin]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set over_target 0
    set over_limit 0
    foreach row $rows {
        if {[lindex $row 0] > $target} {
            incr over_target
        }
        if {[lindex $row 0] > $limit} {
            incr over_limit
        }
    }
    set channel [open $::report_dir/${name}_clock_slew.rpt w]
    puts $channel [format "%-28s %12d" "clock pins over $target ps" $over_target]
    puts $channel [format "%-28s %12d" "clock pins over $limit ps" $over_limit]
    foreach row [lrange $rows 0 9] {
        puts $channel [format "%8.1f  %s" {*}$row]
    }
    close $channel
    puts [exec cat $::report_dir/${name}_clock_slew.rpt]
    return [list $over_target $over_limit]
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
# place, every new or changed net with its final pins and signal type, and every removed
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
        puts $channel [list net $name $pins $ports [$net getSigType]]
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
        lassign $line kind name pins ports type
        if {$kind ne "net"} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        # The signal type, so that a new clock net gets the clock layers
        if {$type ne "" && $type ne [$net getSigType]} {
            $net setSigType $type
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
