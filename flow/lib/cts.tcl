# ============================================================================
# cts.tcl
# Macro clock pins around the register tree
# ============================================================================

set clock_buffers {}
foreach size {4 8 12} {
    lappend clock_buffers BUFx${size}_ASAP7_75t_SL
}
set clock_root_buffer BUFx12_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------
proc check_root_gates {master count} {
    set found [llength [get_cells -hier -filter "ref_name == $master"]]
    if {$found != $count} {
        utl::error FLW 31 "expected $count root clock gates ($master), found $found"
    }
}

proc fix_root_gates {master count} {
    check_root_gates $master $count
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus FIRM
        }
    }
}

# The synthesized gate is the kit's smallest ICG. As the root of a branch it
# drives the branch's first buffer, so it is sized up once it is fixed.
proc size_root_gates {master count new_master} {
    check_root_gates $master $count
    set cell [[ord::get_db] findMaster $new_master]
    if {$cell eq "NULL"} {
        utl::error FLW 35 "no master $new_master"
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            $inst swapMaster $cell
        }
    }
    check_root_gates $new_master $count
}

# ----------------------------------------------------------------------------
# Tap buffers
# ----------------------------------------------------------------------------
# The tree builder puts the buffers of its last branching level at the
# centres of its sub-regions. Where the leaf buffers below sit at one edge of
# a sub-region, the tap's net spans it and clocks the far leaves late. Each
# buffer named by a pattern, in the order of the patterns, moves to the
# centroid of its loads when it lies farther away than the distance given
# (um), and is legalized afterwards.
proc center_clock_buffers {patterns distance} {
    set limit [ord::microns_to_dbu $distance]
    set moved 0
    foreach pattern $patterns {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp $pattern [$inst getName]]} {
                continue
            }
            set output {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            if {$output eq {} || [$output getNet] eq "NULL"
                    || [[$output getNet] getSigType] ne "CLOCK"} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set loads 0
            foreach iterm [[$output getNet] getITerms] {
                if {$iterm eq $output} {
                    continue
                }
                lassign [$iterm getAvgXY] - x y
                incr sum_x $x
                incr sum_y $y
                incr loads
            }
            if {!$loads} {
                continue
            }
            set center_x [expr {$sum_x / $loads}]
            set center_y [expr {$sum_y / $loads}]
            lassign [$output getAvgXY] - x y
            if {abs($center_x - $x) + abs($center_y - $y) > $limit} {
                $inst setLocation $center_x $center_y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts "clock buffers moved to their loads: $moved"
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flops. Their clock pins are taken off the net before the
# tree is built and hung on its leaves afterwards.
proc detach_macro_clocks {clock_net} {
    set detached {}
    foreach iterm [[[ord::get_db_block] findNet $clock_net] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock_net]
    }
    foreach entry $detached {
        lassign $entry inst_name pin_name
        [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] disconnect
    }
    puts "macro clock pins detached: [llength $detached]"
    return $detached
}

# Leaf nets of the tree that starts at a net: nets behind clock buffers that
# reach flop clock pins. Clock gates end the walk, so every leaf carries the
# ungated clock.
proc clock_leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUFx* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set is_leaf 1
            }
        }
        if {$is_leaf && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Each macro clock pin is fed from the tree one level above the leaf
# buffers' own feed, through a buffer beside the tree buffer that it branches
# from, and through a second buffer beside the pin when the pin is far from
# that point. The branch point keeps the tree's nets short, the buffer at the
# pin keeps its slew sharp, and the level above makes up for the two buffers,
# so that the macro is clocked about when the flops are that take its data.
# Macros hung on shared leaf nets see a slow edge, and one buffer at the pin
# fed from the leaves' feed net stretches that net and slows its leaf
# buffers. The block sets macro_clock_reach, the distance in um beyond which
# the second buffer is placed.
set macro_clock_buffer BUFx12_ASAP7_75t_SL

# The buffer that drives a net, and the net at its input
proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUFx* [[$inst getMaster] getName]]} {
                return [list $inst [[$inst findITerm A] getNet]]
            }
        }
    }
    return {}
}

proc macro_clock_buffer {name input location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_clock_buffer] $name]
    set net [odb::dbNet_create $block [string map {clkbuf clk} $name]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $net
}

proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    if {[[ord::get_db] findMaster $::macro_clock_buffer] eq "NULL"} {
        utl::error FLW 32 "no master $::macro_clock_buffer"
    }
    set leaves {}
    set count 0
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        if {![dict exists $leaves $net_name]} {
            set locations {}
            foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
                lappend locations [list $leaf [net_driver_location $leaf]]
            }
            if {![llength $locations]} {
                utl::error FLW 30 "clock net $net_name has no leaf net after the tree"
            }
            dict set leaves $net_name $locations
        }
        lassign [[$inst findITerm $pin_name] getAvgXY] - x y
        set best     NULL
        set distance inf
        foreach candidate [dict get $leaves $net_name] {
            lassign $candidate leaf location
            lassign $location leaf_x leaf_y
            set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$d < $distance} {
                set best     $leaf
                set distance $d
            }
        }

        # Two levels up from the leaf net: the leaf buffer's feed, and the
        # net above the buffer that drives it
        set step [clock_net_driver $best]
        if {![llength $step]} {
            utl::error FLW 33 "leaf net [$best getName] has no buffer driver"
        }
        set step [clock_net_driver [lindex $step 1]]
        if {![llength $step]} {
            utl::error FLW 33 "the feed of leaf net [$best getName] has no buffer driver"
        }
        lassign $step branch feed
        set branch_location [$branch getLocation]
        set net [macro_clock_buffer macro_clkbuf_$count $feed $branch_location]
        lassign $branch_location branch_x branch_y
        set reach [ord::dbu_to_microns [expr {abs($branch_x - $x) + abs($branch_y - $y)}]]
        puts [format "%-44s %-5s -> macro_clkbuf_%-3d from %-32s pin at %6.1f um" \
            $inst_name $pin_name $count [$feed getName] $reach]
        incr count

        if {$reach > $::macro_clock_reach} {
            set net [macro_clock_buffer macro_clkbuf_$count $net [list $x $y]]
            puts [format "%-44s %-5s -> macro_clkbuf_%-3d beside the pin" $inst_name $pin_name $count]
            incr count
        }
        [$inst findITerm $pin_name] connect $net
    }
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net named as an instance is one name for two objects in a SPEF name map
# and in Verilator, which rejects the netlist. Such nets (the scan lockup
# latches' outputs) get the suffix _q.
proc separate_net_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            if {[$block findNet ${name}_q] ne "NULL"} {
                utl::error FLW 34 "cannot rename net $name: ${name}_q exists"
            }
            $net rename ${name}_q
            incr renamed
        }
    }
    puts "nets renamed apart from instances: $renamed"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Slew and latency at every macro clock pin, worst over the corners
proc report_macro_clock_slew {name} {
    set channel [open $::report_dir/${name}_macro_clock.rpt w]
    puts $channel [format "%-56s %10s %12s" pin "slew (ps)" "latency (ps)"]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin_name $::macro_clock_pin_names {
            if {[$inst findITerm $pin_name] eq "NULL"} {
                continue
            }
            set pin [get_pins "[$inst getName]/$pin_name"]
            puts $channel [format "%-56s %10.1f %12.1f" [get_full_name $pin] \
                [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
        }
    }
    close $channel
    report_clock_skew -setup -scenes ss -digits 1 > $::report_dir/${name}_skew.rpt
    report_clock_skew -hold -scenes ff -digits 1 >> $::report_dir/${name}_skew.rpt
    puts [exec cat $::report_dir/${name}_macro_clock.rpt]
    puts [exec cat $::report_dir/${name}_skew.rpt]
}
