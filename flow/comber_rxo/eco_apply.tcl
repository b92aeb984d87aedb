# ============================================================================
# eco_apply.tcl
# Comber-RXO threshold swaps of the ECO applied to the routed block
# ============================================================================
# Sourced by eco.tcl in a session of its own: reads the list of threshold
# swaps that the ECO's repair chose, applies them to the routed database by
# odb, checks that every net keeps its wires, then saves, extracts and
# reports the stage.

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/route.tcl

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints $sdc_func
route_layers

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

# The global router's incremental mode is opened only so that its database
# callback has routes to mark; it is never closed, so no wire is removed
global_route -start_incremental

set before [nets_without_wires]
set block [ord::get_db_block]
set channel [open $build_dir/5_3_eco_swaps.txt]
set swaps 0
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 66 "threshold swap $line names no instance or master"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 67 "threshold swap $line was refused"
    }
    incr swaps
}
close $channel
set after [nets_without_wires]
puts "threshold swaps applied: $swaps; nets without wires before $before, after $after"
if {$before || $after} {
    utl::error FLW 68 "$after nets have no wires after the threshold swaps ($before before)"
}
if {![design_is_routed -verbose]} {
    utl::error FLW 60 "nets left unrouted after the ECO"
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/5_3_eco_check_placement.rpt
global_connect
check_supplies

save_stage 5_3_eco
extract_routed 5_3_eco
report_timing_summary 5_3_eco
set channel [open $report_dir/5_3_eco_electrical.rpt w]
puts $channel [format "%-28s %12d" "max slew violations" [sta::max_slew_violation_count]]
puts $channel [format "%-28s %12d" "max capacitance violations" [sta::max_capacitance_violation_count]]
close $channel
puts [exec cat $report_dir/5_3_eco_electrical.rpt]
