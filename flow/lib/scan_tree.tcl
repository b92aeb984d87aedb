# ============================================================================
# scan_tree.tcl
# Scan chains stitched again along the clock tree
# ============================================================================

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
        set point [lrange [lindex $flops 0] 2 3]
        while {[llength $flops]} {
            lassign $point x y
            set best 0
            set best_distance -1
            set index 0
            foreach entry $flops {
                set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lappend order [lindex $flops $best]
            set point [lrange [lindex $flops $best] 2 3]
            set flops [lreplace $flops $best $best]
        }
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
# by name) if any is fit
proc scan_end_near {members domains chain point {preferred {}}} {
    lassign $point x y
    set best -1
    set best_key {}
    set index 0
    foreach inst $members {
        if {![scan_unfit_end $inst $domains]} {
            lassign [scan_inst_point $inst] inst_x inst_y
            set rank [expr {[dict size $preferred] && ![dict exists $preferred [$inst getName]]}]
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
# the first stitch. Buffers and nets left without loads by the old order are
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
            set members [scan_end_near $members $domains $chain $out_point $ungated]
        } else {
            set members [scan_end_near $members $domains $chain $out_point]
        }
        dict set order $chain $members
        set start [expr {$end + 1}]
    }
    set segment [lmap entry $apb_walk {lindex $entry 0}]
    if {[llength $segment]} {
        set segment [scan_end_near $segment $domains $apb [scan_pin_point $block "$::scan_out_port\[$apb\]"]]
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
# hold repair takes about a second for each buffer that it inserts (run r12
# spent over three hours on 12,520), so one buffer is put in front of every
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
