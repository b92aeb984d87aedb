# ============================================================================
# eco_apply.tcl
# Comber-RXO ECO changes applied to the routed block
# ============================================================================
# Started by eco.tcl in a session of its own with ECO_SCOPE set to
# "threshold" or "all"

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/route.tcl
source $flow_dir/lib/eco.tcl

# Threshold swaps alone keep every wire of the routed database. Any other
# change is applied to the global-routed database, and the whole block is
# routed again in detail from its guides, as the detailed route stage does.
# On runs r17, r19 and r20 the incremental route of a few dozen changed
# nets on the routed database stopped with DRT-1231 on scan enable pins that
# the ECO had not touched, and after their wires were removed it kept
# violations that no later pass changed (573 on run r19, 624 on run r20,
# record r19, sections 4 and 5). The routed database and the global-routed
# one hold the same netlist and placement, since the detailed route stage
# changes neither.
set scope $::env(ECO_SCOPE)
if {$scope eq "all"} {
    load_stage 5_1_grt
} else {
    load_stage 5_2_route
}
set ::clock_tree_built 1
read_constraints $sdc_func
route_layers
set changes $build_dir/5_3_eco_changes.txt
set footprints [footprint_snapshot]

# ----------------------------------------------------------------------------
# Detailed route with pin access retry
# ----------------------------------------------------------------------------
# The retry dates from the incremental route on the routed database and is
# kept for the full route. On a routed database the router stops with
# DRT-1231 (a pin without an access point) in its first pass even with
# nothing changed: run r15's
# detailed route, loaded and routed again as it was, stopped on
# u_queues.g_queue[14].t_stamp[5]/SE after 7 minutes, with the access points
# computed again or with those stored by the first route (record r17,
# section 3). The pins named are scan enable pins that cross a boundary of
# the router's work regions, with their access point on the other side. The
# wires of each net named are removed and the route is run again, up to
# eight attempts. Attempts after the first keep the access points that the
# first one computed and stored. The router's output goes to a side log
# during each attempt and is copied into the stage log after it; a stop that
# is recovered is logged as a warning naming the pin, and any other stop
# fails the session.
proc route_with_access_retry {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set side $::build_dir/logs/5_3_eco_route_attempt$attempt.log
        set start [clock seconds]
        utl::redirectFileBegin $side
        set access [expr {$attempt > 1 ? "-no_pin_access" : ""}]
        set failed [catch {detailed_route {*}$access {*}$args} message]
        utl::redirectFileEnd
        puts "detailed route attempt $attempt: [expr {[clock seconds] - $start}] s"
        set channel [open $side]
        set text [read $channel]
        close $channel
        set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
        if {!$failed} {
            puts -nonewline $text
            return
        }
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 8} {
            puts -nonewline $text
            utl::error FLW 61 "detailed route of the ECO stopped on attempt $attempt: $message"
        }
        regsub -all {\[ERROR DRT-1231\]} $text {[router stop DRT-1231]} text
        puts -nonewline $text
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 62 "DRT-1231 names pin $pin, which has no net"
            }
            set net [$iterm getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            utl::warn FLW 63 "attempt $attempt stopped on pin $pin without access point: wires of net [$net getName] removed, routing again"
        }
    }
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Applied before the global router's incremental mode opens, so that no net
# of a swapped cell is marked for routing again
if {$scope eq "all"} {
    if {![grt::have_routes]} {
        utl::error FLW 73 "5_1_grt holds no global routes"
    }
    set swaps [eco_apply_changes $changes threshold]
    puts "threshold swaps applied: $swaps"
} else {
    set before [nets_without_wires]
    set swaps [eco_apply_changes $changes threshold]
    set after [nets_without_wires]
    puts "threshold swaps applied: $swaps; nets without wires before $before, after $after"
    if {$before || $after} {
        utl::error FLW 68 "$after nets have no wires after the threshold swaps ($before before)"
    }
}

# ----------------------------------------------------------------------------
# New and resized cells
# ----------------------------------------------------------------------------
# The new and resized cells are legalized with every other cell locked, so
# they take free sites next to where the repair put them. The nets whose pins
# changed get new guides, and every net is then routed in detail, with the
# detailed route stage's pass limit.
set snapshot [routing_snapshot]
set rerouted 0
if {$scope eq "all"} {
    global_route -start_incremental
    eco_apply_changes $changes all
    legalize_changed $footprints
    set changed_nets [destroy_changed_wires $snapshot]
    global_route -end_incremental -resistance_aware
    puts "nets with new guides: $changed_nets"
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            incr rerouted
        }
    }
    route_with_access_retry -droute_end_iter 24 \
        -output_drc $report_dir/5_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
}
set counts [report_changes $footprints 5_3_eco]
set violations [expr {$rerouted ? [drt::detailed_route_num_drvs] : 0}]
set channel [open $report_dir/5_3_eco_drc_count.rpt w]
puts $channel [format "%-28s %12s" "scope" $scope]
puts $channel [format "%-28s %12d" "nets routed again" $rerouted]
puts $channel [format "%-28s %12d" "router violations" $violations]
close $channel
puts [exec cat $report_dir/5_3_eco_drc_count.rpt]

# A route that leaves violations fails the session, so that the stage falls
# back to threshold swaps on the clean routed database.
if {$violations > 0} {
    utl::error FLW 64 "the ECO's route left $violations violations"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 60 "nets left unrouted after the ECO"
}
if {$rerouted} {
    check_antennas -report_file $report_dir/5_3_eco_antennas.rpt
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/5_3_eco_check_placement.rpt
global_connect
check_supplies

save_stage 5_3_eco
extract_routed 5_3_eco

# Budgets again from the register nearest the mean arrival on the extraction
read_constraints $sdc_func
report_timing_summary 5_3_eco
set channel [open $report_dir/5_3_eco_electrical.rpt w]
puts $channel [format "%-28s %12d" "max slew violations" [sta::max_slew_violation_count]]
puts $channel [format "%-28s %12d" "max capacitance violations" [sta::max_capacitance_violation_count]]
close $channel
puts [exec cat $report_dir/5_3_eco_electrical.rpt]

# Clock-path slew on the route's extraction, against the repair's 65 ps
# target and the constraints' 75 ps limit (eco.tcl)
report_clock_slew 5_3_eco 65 75
