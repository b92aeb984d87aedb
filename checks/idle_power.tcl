# ============================================================================
# idle_power.tcl
# Idle against workload standard-cell power
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set spef       [check_setting POWER_SPEF $check_signoff/parasitics/TT.spef]
set propagated [check_setting CHECK_PROPAGATED 1]
set activity   $check_work/power
set windows    {workload idle}
set limit_pct  15.0
set least_annotated_pct 95.0

check_inputs idle_power [lmap window $windows {expr {"$activity/$window.saif"}}]

# Typical corner, as the sign-off power figure
check_load idle_power $check_odb tt
set ::clock_tree_built $propagated
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
check_parasitics idle_power $spef $propagated

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------
# Total power of each group as report_power lists it
set groups {sequential combinational clock macro pad total}
foreach window $windows {
    read_saif -scope $design_name $activity/$window.saif

    utl::teeStringBegin
    report_activity_annotation
    set log [utl::teeStringEnd]
    set pins 0
    set annotated 0
    foreach {- origin count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $log] {
        incr pins $count
        if {$origin eq "saif"} {
            set annotated $count
        }
    }
    if {$pins == 0} {
        check_abort idle_power "report_activity_annotation gave no count:\n$log"
    }
    set annotated_pct [expr {100.0 * $annotated / $pins}]
    if {$annotated_pct < $least_annotated_pct} {
        check_abort idle_power [format "only %.1f%% of %d pins take activity from %s.saif" $annotated_pct $pins $window]
    }

    utl::teeStringBegin
    report_power -digits 6
    set report [utl::teeStringEnd]
    set channel [open $check_work/power_$window.rpt w]
    puts $channel $report
    close $channel
    foreach group $groups {
        if {![regexp -line -nocase "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value]
                || ![string is double -strict $value]} {
            check_abort idle_power "report_power has no $group line"
        }
        dict set power $window $group $value
    }
    dict set power $window cells [expr {[dict get $power $window total] - [dict get $power $window macro] \
        - [dict get $power $window pad]}]
    dict set power $window annotated $annotated_pct
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set workload [dict get $power workload cells]
set idle     [dict get $power idle cells]
if {$workload <= 0.0} {
    check_abort idle_power "the workload's standard-cell power is $workload W"
}
set share [expr {100.0 * $idle / $workload}]
check_result idle_power [format "%.2f%%" $share] [format "<= %.0f%%" $limit_pct] [expr {$share <= $limit_pct}] \
    [format "idle %.3f mW against workload %.3f mW at tt, %s, %.1f%%/%.1f%% of pins annotated" \
        [expr {1e3 * $idle}] [expr {1e3 * $workload}] \
        [expr {$spef eq "placement" ? "placement parasitics" : [file tail $spef]}] \
        [dict get $power workload annotated] [dict get $power idle annotated]]

check_finish
