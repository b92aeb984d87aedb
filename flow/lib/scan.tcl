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

# Entries in nearest-neighbour order from a point, each entry holding its x
# and y at index and index + 1
proc scan_nearest_order {entries index point} {
    set order {}
    while {[llength $entries]} {
        lassign $point x y
        set best 0
        set best_distance -1
        set position 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry $index] - $x) + abs([lindex $entry $index+1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set entry [lindex $entries $best]
        lappend order $entry
        set point [lrange $entry $index $index+1]
        set entries [lreplace $entries $best $best]
    }
    return $order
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
    set segment [lmap entry [scan_nearest_order $apb_flops 1 [scan_inst_point $last]] {lindex $entry 0}]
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
# the buffer chain in front of it. The walk stops at a net with any other
# load. Repair can put a buffer between a flop's QN and both its logic and
# the scan_out buffers, and moving that buffer's input to the next chain's
# last flop would change the function of the logic behind it.
proc scan_tail_sink {block chain} {
    set port [$block findBTerm "$::scan_out_port\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan: no port $::scan_out_port\[$chain\]"
    }
    set sink $port
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver NULL
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || $loads != 1} {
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

        # scan_out is tied low until the first stitch. getObjectType gives
        # the type's number, not its name.
        if {[$sink getObjectType] == $odb::dbBTermObj} {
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
# Restitch along the clock tree
# ----------------------------------------------------------------------------
# After the clock tree, the flops are taken in the order of a walk down the
# tree, so that neighbours in a chain share a leaf buffer, or else sit on
# leaves of one branch. A scan hop between leaves carries their skew as a
# hold margin, which placement's stripes left on most hops.
proc scan_inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_point {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
        error "scan: port $name has no placed pin"
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops under a clock net in walk order, each as {inst gated x y}. A leaf's
# flops come in nearest-neighbour order from its westmost one, and the
# branches of a net in the order of their flops' mean x, so the walk sweeps
# the block from west to east like the stripes of the first stitch.
proc scan_tree_walk {net gated visitedVar} {
    upvar 1 $visitedVar visited
    if {[dict exists $visited [$net getName]]} {
        return {}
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
                lappend flops [list $inst $gated {*}[scan_inst_point $inst]]
            }
        } elseif {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend branches [list [[$inst findITerm GCLK] getNet] 1]
            }
        } elseif {![regexp {^(DFF|DLL|DHL|SDF)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [list [$output getNet] $gated]
                }
            }
        }
    }

    set order {}
    if {[llength $flops]} {
        set flops [lsort -integer -index 2 $flops]
        set order [scan_nearest_order $flops 2 [lrange [lindex $flops 0] 2 3]]
    }

    set walks {}
    foreach branch $branches {
        lassign $branch branch_net branch_gated
        set below [scan_tree_walk $branch_net $branch_gated visited]
        if {![llength $below]} continue
        set sum 0.0
        foreach entry $below {
            set sum [expr {$sum + [lindex $entry 2]}]
        }
        lappend walks [list [expr {$sum / [llength $below]}] $below]
    }
    foreach walk [lsort -real -index 0 $walks] {
        lappend order {*}[lindex $walk 1]
    }
    return $order
}

# Moves the member nearest a point to the front
proc scan_start_near {members point} {
    lassign $point x y
    set best 0
    set best_distance -1
    set index 0
    foreach inst $members {
        lassign [scan_inst_point $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [concat [list [lindex $members $best]] [lreplace $members $best $best]]
}

# Moves the fit member nearest a point to the end, a preferred one (a dict
# by name) if any is fit, and one named in avoid only if no other is fit
proc scan_end_near {members domains chain point {preferred {}} {avoid {}}} {
    lassign $point x y
    set best -1
    set best_key {}
    set index 0
    foreach inst $members {
        if {![scan_unfit_end $inst $domains]} {
            lassign [scan_inst_point $inst] inst_x inst_y
            set rank [expr {2 * [dict exists $avoid [$inst getName]]
                            + ([dict size $preferred] && ![dict exists $preferred [$inst getName]])}]
            set key [list $rank [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
            if {$best < 0 || [lindex $key 0] < [lindex $best_key 0]
                    || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $index
                set best_key $key
            }
        }
        incr index
    }
    if {$best < 0} {
        error "scan: chain $chain has no register fit to end it"
    }
    return [concat [lreplace $members $best $best] [list [lindex $members $best]]]
}

# Chain lengths stay as the first stitch made them, and the chains take
# consecutive pieces of the walk in the west-to-east order of their scan_in
# pins. Each chain starts at the flop nearest its scan_in pin and ends at the
# fit flop nearest its scan_out pin, so that the port wires stay short; the
# main segment of the mixed chain ends on an ungated flop if it can, as in
# the first stitch. The last flop is timed against its scan_out port, so a
# block can name flops in avoid (a dict by name) whose clock arrives far
# from the tree's mean, and no chain ends on one of them if it can end
# elsewhere. Buffers and nets left without loads by the old order are
# removed.
proc scan_restitch {report {avoid {}}} {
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

    set visited {}
    set core_walk [scan_tree_walk [[$block findBTerm $::core_clock] getNet] 0 visited]
    set visited {}
    set apb_walk [scan_tree_walk [[$block findBTerm $::apb_clock] getNet] 0 visited]
    set core_total 0
    dict for {chain count} $core_count {
        incr core_total $count
    }
    if {[llength $core_walk] != $core_total || [llength $apb_walk] != $apb_count} {
        error "scan: the clock walk reaches [llength $core_walk] main-domain and [llength $apb_walk] second-domain flops, the chains hold $core_total and $apb_count"
    }

    set pin_order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend pin_order [list $chain [lindex [scan_pin_point $block "$::scan_in_port\[$chain\]"] 0]]
    }
    set pin_order [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]

    set ungated {}
    foreach entry $core_walk {
        if {![lindex $entry 1]} {
            dict set ungated [[lindex $entry 0] getName] 1
        }
    }
    set order {}
    set start 0
    foreach chain $pin_order {
        set end [expr {$start + [dict get $core_count $chain] - 1}]
        set members [lmap entry [lrange $core_walk $start $end] {lindex $entry 0}]
        set members [scan_start_near $members [scan_pin_point $block "$::scan_in_port\[$chain\]"]]
        set out_point [scan_pin_point $block "$::scan_out_port\[$chain\]"]
        if {$chain == $apb} {
            set members [scan_end_near $members $domains $chain $out_point $ungated $avoid]
        } else {
            set members [scan_end_near $members $domains $chain $out_point {} $avoid]
        }
        dict set order $chain $members
        set start [expr {$end + 1}]
    }
    set segment [lmap entry $apb_walk {lindex $entry 0}]
    if {[llength $segment]} {
        set segment [scan_end_near $segment $domains $apb [scan_pin_point $block "$::scan_out_port\[$apb\]"] {} $avoid]
    }

    set before [scan_leaf_changes $block]
    scan_connect $order $segment $report
    scan_remove_dead $block
    set after [scan_leaf_changes $block]
    puts "scan: hops between clock leaves $before before the restitch, $after after"
}

# Scan hops join neighbouring flops on one leaf, so their hold slack is the
# flop's clock-to-output less the SI hold time, about 10 to 20 ps at FF,
# below the hold margin of the clock tree stage on most hops. The resizer's
# hold repair takes about a second for each buffer that it inserts, which
# comes to hours at ten thousand hops, so one buffer is put in front of every
# SI pin whose hold slack at any corner is under the margin, all at once,
# and the repair then mends what remains.
proc scan_hold_buffers {margin master_name report} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan: no master $master_name"
    }
    set pins {}
    foreach scene $::corners {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path_end endpoint]
            set name [get_full_name $pin]
            if {[string match */SI $name]} {
                dict set pins $name $pin
            }
        }
    }
    set count 0
    dict for {name pin} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        set net   [$iterm getNet]
        while {[$block findInst hold_scan_$count] ne "NULL" || [$block findNet hold_scan_net_$count] ne "NULL"} {
            incr count
        }
        set buffer [odb::dbInst_create $block $master hold_scan_$count]
        set inner  [odb::dbNet_create $block hold_scan_net_$count]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $iterm connect $inner
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr count
    }
    set channel [open $report w]
    puts $channel "[dict size $pins] SI pins under $margin ps of hold slack got a $master_name"
    close $channel
    puts [exec cat $report]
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
