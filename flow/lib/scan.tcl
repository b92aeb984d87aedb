# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by placement
# ============================================================================

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# Instance name without the database's escapes, as in the netlist
proc scan_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Clock domain of every register: the clock port reached backwards through
# buffers, inverters and clock gates
proc scan_clock_domains {block ports} {
    set domains {}
    foreach port $ports {
        set pending [list [[$block findBTerm $port] getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[$inst isBlock]} continue
                if {[regexp {^(SDFH|DFF|DLL|DHL)} $master]} {
                    if {$pin eq "CLK"} {
                        dict set domains [$inst getName] $port
                    }
                } elseif {[string match ICG* $master]} {
                    if {$pin eq "CLK"} {
                        lappend pending [[$inst findITerm GCLK] getNet]
                    }
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
    }
    return $domains
}

# A register is unfit to end a chain when its output already drives a port,
# or when it is the first stage of a synchronizer: its D cone, a few cells
# deep, reaches a register of another clock or an asynchronous input.
proc scan_unfit_end {inst domains} {
    set own [dict get $domains [$inst getName]]
    if {[llength [[scan_output_net $inst QN] getBTerms]]} {
        return 1
    }
    set pending [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $::async_inputs} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[dict exists $domains [$driver getName]]} {
                    if {[dict get $domains [$driver getName]] ne $own} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set pending $next
    }
    return 0
}

# Moves the last fit register of a segment to its end. With preferred
# registers given (a dict by name), a fit one of those is taken first.
proc scan_fit_end {members domains chain {preferred {}}} {
    set fit -1
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {[scan_unfit_end $inst $domains]} continue
        if {$fit < 0} {
            set fit $index
        }
        if {![dict size $preferred] || [dict exists $preferred [$inst getName]]} {
            set fit $index
            break
        }
    }
    if {$fit < 0} {
        error "scan: chain $chain has no register fit to end it"
    }
    set tail [lindex $members $fit]
    return [concat [lreplace $members $fit $fit] [list $tail]]
}

# Registers of one chain segment: up the western half of the group and back
# down the eastern half, so that both ends lie near the south edge
proc scan_serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# OpenROAD's scan_replace fails on ASAP7, so the swap edits the database.
# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its
# name, nets and place. SE goes to the scan enable. SI takes the flop's own
# QN until the chains are stitched, which avoids one tie net with thousands
# of loads during global placement.
proc scan_swap {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [scan_port_net $block $::scan_enable]

    set gates 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {[[$inst findITerm SE] getNet] ne $enable} {
                error "scan: clock gate [$inst getName] has its test enable off $::scan_enable"
            }
            incr gates
        }
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            if {[regexp {^(DFF|DLL|DHL|SDFL)} $master]} {
                error "scan: [$inst getName] ($master) has no scan twin"
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "scan: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
        }

        set name   [$inst getName]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [scan_output_net $scan QN]
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
        incr swapped
    }

    if {$swapped == 0} {
        error "scan: no DFFHQN to swap"
    }
    puts "scan: $swapped flops swapped to SDFH, $gates clock gates on $::scan_enable"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The flops of the main clock ($::core_clock) are cut into vertical stripes,
# one a chain, taken in the order of the chains' scan_in pins from west to
# east. The flops of the second clock ($::apb_clock) close chain
# $::scan_apb_chain behind a lockup latch. The latch is a DLLx1 on the
# ungated main clock, open while that clock is low, so the first flop of the
# second domain sees the data half a period after its own edge.
# SDFH has only QN, so every stage inverts, and a bit leaves a chain of L
# flops inverted when L is odd.
proc scan_stitch {report} {
    set block  [ord::get_db_block]
    set chains $::scan_chains
    set apb    $::scan_apb_chain

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set domains [scan_clock_domains $block [list $::core_clock $::apb_clock]]

    set core_flops {}
    set apb_flops  {}
    foreach inst $flops {
        if {![dict exists $domains [$inst getName]]} {
            error "scan: [$inst getName] is clocked by neither $::core_clock nor $::apb_clock"
        }
        set box [$inst getBBox]
        set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[dict get $domains [$inst getName]] eq $::apb_clock} {
            lappend apb_flops $entry
        } else {
            lappend core_flops $entry
        }
    }

    # Lengths within one flop of each other
    set total  [llength $flops]
    set base   [expr {$total / $chains}]
    set extra  [expr {$total % $chains}]
    set length {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        dict set length $chain [expr {$base + ($chain < $extra)}]
    }
    set core_count [dict replace $length $apb [expr {[dict get $length $apb] - [llength $apb_flops]}]]
    if {[dict get $core_count $apb] < 1} {
        error "scan: [llength $apb_flops] second-domain flops do not fit in one chain of [dict get $length $apb]"
    }

    # Chains from west to east by their scan_in pins
    set pin_order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        scan_port_net $block "$::scan_in_port\[$chain\]"
        set pins [[$block findBTerm "$::scan_in_port\[$chain\]"] getBPins]
        set x $chain
        if {[llength $pins]} {
            set x [[[lindex $pins 0] getBBox] xMin]
        }
        lappend pin_order [list $chain $x]
    }
    set pin_order [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]

    # Stripes
    set core_flops [lsort -integer -index 1 $core_flops]
    set order {}
    set start 0
    foreach chain $pin_order {
        set end [expr {$start + [dict get $core_count $chain] - 1}]
        dict set order $chain [scan_serpentine [lrange $core_flops $start $end]]
        set start [expr {$end + 1}]
    }

    # No segment ends on a synchronizer's first stage or on a port register.
    # The main segment of the mixed chain ends on an ungated flop if it can,
    # because OpenSTA stops the clock at a gate whose SE is held at 1 and
    # would leave the path into the lockup latch untimed in shift mode.
    set root [[$block findBTerm $::core_clock] getNet]
    set ungated {}
    foreach iterm [$root getITerms] {
        dict set ungated [[$iterm getInst] getName] 1
    }
    dict for {chain members} $order {
        if {$chain == $apb} {
            dict set order $chain [scan_fit_end $members $domains $chain $ungated]
        } else {
            dict set order $chain [scan_fit_end $members $domains $chain]
        }
    }

    # Second-domain segment, nearest neighbour from the last main-domain flop
    set last [lindex [dict get $order $apb] end]
    set box [$last getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set segment {}
    set remaining $apb_flops
    while {[llength $remaining]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $remaining {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $remaining $best] inst x y
        lappend segment $inst
        set remaining [lreplace $remaining $best $best]
    }
    if {[llength $segment]} {
        set segment [scan_fit_end $segment $domains $apb]
    }

    scan_connect $order $segment $report
}


# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The net that a chain's first SI takes: the scan_in port's own net, or the
# output of the buffer that placement put behind the port
proc scan_head_net {block chain} {
    set net [scan_port_net $block "$::scan_in_port\[$chain\]"]
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "NULL" || [llength [$net getITerms]] > 2} {
            return $net
        }
        set net $next
    }
}

# The pin that takes a chain's last QN: the scan_out port, or the input of
# the buffer chain in front of it
proc scan_tail_sink {block chain} {
    set port [$block findBTerm "$::scan_out_port\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan: no port $::scan_out_port\[$chain\]"
    }
    set sink $port
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set sink [$driver findITerm A]
        set net [$sink getNet]
    }
    return $sink
}

proc scan_connect {order segment report} {
    set block  [ord::get_db_block]
    set chains $::scan_chains
    set apb    $::scan_apb_chain
    set root   [[$block findBTerm $::core_clock] getNet]
    set total  [llength $segment]
    dict for {chain members} $order {
        incr total [llength $members]
    }

    set channel [open $report w]
    puts $channel [format "%-6s %-7s %-10s %-17s %-40s %s" chain length inverting domains "first flop" "last flop"]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set previous [scan_head_net $block $chain]
        set sink [scan_tail_sink $block $chain]
        set members [dict get $order $chain]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [scan_output_net $inst QN]
        }
        set clocks $::core_clock

        if {$chain == $apb && [llength $segment]} {
            set latch [$block findInst scan_lockup_$chain]
            if {$latch eq "NULL"} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] scan_lockup_$chain]
                [$latch findITerm CLK] connect $root
                [$latch findITerm Q] connect [odb::dbNet_create $block scan_lockup_$chain]
                $latch setLocation {*}[[lindex $members end] getLocation]
                $latch setPlacementStatus PLACED
            }
            [$latch findITerm D] disconnect
            [$latch findITerm D] connect $previous
            set previous [[$latch findITerm Q] getNet]
            foreach inst $segment {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [scan_output_net $inst QN]
            }
            set members [concat $members $segment]
            set clocks "$::core_clock,$::apb_clock"
        }

        # scan_out is tied low until the first stitch
        if {[$sink getObjectType] eq "dbBTerm"} {
            set old [$sink getNet]
            $sink disconnect
            if {$old ne "NULL" && ![llength [$old getBTerms]]} {
                set loads 0
                foreach iterm [$old getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    foreach iterm [$old getITerms] {
                        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                            odb::dbInst_destroy [$iterm getInst]
                        }
                    }
                    odb::dbNet_destroy $old
                }
            }
        } else {
            $sink disconnect
        }
        $sink connect $previous

        set count [llength $members]
        lappend lengths $count
        puts $channel [format "%-6d %-7d %-10s %-17s %-40s %s" $chain $count \
            [expr {$count % 2 ? "yes" : "no"}] $clocks \
            [scan_name [lindex $members 0]] [scan_name [lindex $members end]]]
        dict set order $chain $members
    }

    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts $channel ""
    puts $channel [format "%-22s %d" "scan flops" $total]
    puts $channel [format "%-22s %d" "second-domain flops" [llength $segment]]
    puts $channel [format "%-22s %d to %d" "chain length" $shortest $longest]
    puts $channel [format "%-22s chain %d, scan_lockup_%d" "lockup latch" $apb $apb]

    # Order from scan_in to scan_out
    foreach chain [lsort -integer [dict keys $order]] {
        puts $channel ""
        puts $channel "chain $chain"
        foreach inst [dict get $order $chain] {
            puts $channel "  [scan_name $inst]"
        }
    }
    close $channel

    if {$longest - $shortest > $::scan_balance * $longest} {
        error "scan: chains of $shortest to $longest flops differ by more than [expr {100 * $::scan_balance}]%"
    }
    puts "scan: $total flops in $chains chains of $shortest to $longest, report in $report"
}

# ----------------------------------------------------------------------------
# Restitch by clock leaf
# ----------------------------------------------------------------------------
# After the clock tree, the flops are taken in the order of a walk down the
# tree, so that neighbours in a chain share a leaf buffer, or else sit on
# leaves of one branch. A scan hop between leaves carries their skew as a
# hold miss, which placement's stripes left on most hops.
proc scan_inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops under a clock net in walk order, each as {inst gated}. At each net
# the flops come first, nearest neighbour from the current point, then each
# branch, the nearest first.
proc scan_tree_walk {net point gated visitedVar} {
    upvar 1 $visitedVar visited
    if {[dict exists $visited [$net getName]]} {
        return [list {} $point]
    }
    dict set visited [$net getName] 1
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock]} continue
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [list $inst {*}[scan_inst_point $inst]]
            }
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend branches [list [[$inst findITerm GCLK] getNet] 1 {*}[scan_inst_point $inst]]
            }
        } elseif {![regexp {^(DFF|DLL|DHL|SDF)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [list [$output getNet] $gated {*}[scan_inst_point $inst]]
                }
            }
        }
    }

    set order {}
    while {[llength $flops]} {
        lassign $point x y
        set best 0
        set best_distance -1
        set index 0
        foreach entry $flops {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $flops $best] inst flop_x flop_y
        lappend order [list $inst $gated]
        set point [list $flop_x $flop_y]
        set flops [lreplace $flops $best $best]
    }

    while {[llength $branches]} {
        lassign $point x y
        set best 0
        set best_distance -1
        set index 0
        foreach entry $branches {
            set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $branches $best] branch branch_gated
        set branches [lreplace $branches $best $best]
        lassign [scan_tree_walk $branch $point $branch_gated visited] below point
        lappend order {*}$below
    }
    return [list $order $point]
}

# Chain lengths stay as the first stitch made them, and the chains take
# consecutive pieces of the core walk in the west-to-east order of their
# scan_in pins. Buffers and nets left without loads by the old order are
# removed.
proc scan_restitch {report} {
    set block  [ord::get_db_block]
    set chains $::scan_chains
    set apb    $::scan_apb_chain
    set domains [scan_clock_domains $block [list $::core_clock $::apb_clock]]

    # Current lengths, traced from each scan_out port
    set length {}
    set apb_count 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set count 0
        set sink [scan_tail_sink $block $chain]
        set net [$sink getNet]
        set head [scan_head_net $block $chain]
        while {$net ne $head} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                error "scan: chain $chain has no driver on [$net getName]"
            }
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                incr count
                if {[dict get $domains [$driver getName]] eq $::apb_clock} {
                    incr apb_count
                }
                set net [[$driver findITerm SI] getNet]
            } elseif {[regexp {^(BUF|DLL)} $master]} {
                set net [[$driver findITerm [expr {[string match BUF* $master] ? "A" : "D"}]] getNet]
            } else {
                error "scan: chain $chain passes [$driver getName] ($master)"
            }
            if {$count > 100000} {
                error "scan: chain $chain does not end"
            }
        }
        dict set length $chain $count
    }
    set core_count [dict replace $length $apb [expr {[dict get $length $apb] - $apb_count}]]

    # Walks from the west edge
    set die [$block getDieArea]
    set start [list [$die xMin] [expr {([$die yMin] + [$die yMax]) / 2}]]
    set visited {}
    set core_walk [lindex [scan_tree_walk [[$block findBTerm $::core_clock] getNet] $start 0 visited] 0]
    set visited {}
    set apb_walk [lindex [scan_tree_walk [[$block findBTerm $::apb_clock] getNet] $start 0 visited] 0]
    set core_total 0
    dict for {chain count} $core_count {
        incr core_total $count
    }
    if {[llength $core_walk] != $core_total || [llength $apb_walk] != $apb_count} {
        error "scan: the clock walk reaches [llength $core_walk] main-domain and [llength $apb_walk] second-domain flops, the chains hold $core_total and $apb_count"
    }

    set pin_order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set pins [[$block findBTerm "$::scan_in_port\[$chain\]"] getBPins]
        set x $chain
        if {[llength $pins]} {
            set x [[[lindex $pins 0] getBBox] xMin]
        }
        lappend pin_order [list $chain $x]
    }
    set pin_order [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]

    set order {}
    set ungated {}
    foreach entry $core_walk {
        lassign $entry inst gated
        if {!$gated} {
            dict set ungated [$inst getName] 1
        }
    }
    set start 0
    foreach chain $pin_order {
        set end [expr {$start + [dict get $core_count $chain] - 1}]
        set members [lmap entry [lrange $core_walk $start $end] {lindex $entry 0}]
        if {$chain == $apb} {
            dict set order $chain [scan_fit_end $members $domains $chain $ungated]
        } else {
            dict set order $chain [scan_fit_end $members $domains $chain]
        }
        set start [expr {$end + 1}]
    }
    set segment [lmap entry $apb_walk {lindex $entry 0}]
    if {[llength $segment]} {
        set segment [scan_fit_end $segment $domains $apb]
    }

    # Hops that leave their leaf net, before and after
    set before [scan_leaf_changes $block]
    scan_connect $order $segment $report
    scan_remove_dead $block
    set after [scan_leaf_changes $block]
    puts "scan: hops between clock leaves $before before the restitch, $after after"
}

# Scan hops whose two flops hang on different clock nets
proc scan_leaf_changes {block} {
    set changes 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SI] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                if {[[[$iterm getInst] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                    incr changes
                }
            }
        }
    }
    return $changes
}

# Buffers whose output drives nothing, and flop outputs left without loads
proc scan_remove_dead {block} {
    set removed_buffers 0
    set removed_nets 0
    set pending 1
    while {$pending} {
        set pending 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [llength [$net getBTerms]]} continue
            set loads 0
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$loads} continue
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
                incr removed_buffers
                set pending 1
            } elseif {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"
                      && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
                odb::dbNet_destroy $net
                incr removed_nets
            }
        }
    }
    puts "scan: removed $removed_buffers buffers and $removed_nets nets left without loads"
}
