# ============================================================================
# idle_power.tcl
# Idle against workload standard-cell power
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set spef       [check_setting POWER_SPEF $check_signoff/parasitics/TT.spef]
set propagated [check_setting CHECK_PROPAGATED 1]
set activity   $check_work/power
set windows    {workload idle run}
set limit_pct  15.0
set least_annotated_pct 95.0
set signoff_report $check_signoff/report.json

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
proc saif_duration {path} {
    set channel [open $path]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\(DURATION\s+(\d+)\)} $head -> duration]} {
        check_abort idle_power "$path gives no DURATION"
    }
    return [expr {$duration / 1000.0}]
}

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
    dict set power $window duration [saif_duration $activity/$window.saif]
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
set parasitics [expr {$spef eq "placement" ? "placement parasitics" : [file tail $spef]}]
check_result idle_power [format "%.2f%%" $share] [format "<= %.0f%%" $limit_pct] [expr {$share <= $limit_pct}] \
    [format "idle %.3f mW (%.1f ns) against workload %.3f mW (%.1f ns) at tt, %s, %.1f%%/%.1f%% of pins annotated" \
        [expr {1e3 * $idle}] [dict get $power idle duration] [expr {1e3 * $workload}] \
        [dict get $power workload duration] $parasitics \
        [dict get $power workload annotated] [dict get $power idle annotated]]

# ----------------------------------------------------------------------------
# Whole run, as sign-off's power figure
# ----------------------------------------------------------------------------
# Sign-off averages the power over the whole workload run, reset and idle
# tail included. The same window is recorded here beside its figure less
# the macros, which sign-off raises by the IR analysis macro power.
set run [dict get $power run cells]
set compared "no sign-off power figure in $signoff_report"
if {[file readable $signoff_report]} {
    set channel [open $signoff_report]
    set text [read $channel]
    close $channel
    set figures {}
    foreach figure {power_mw macro_power_mw pad_power_mw workload_ns} {
        if {[regexp "\"$figure\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
            dict set figures $figure $value
        }
    }
    set odb_sum [lindex [exec sha256sum $check_odb] 0]
    if {[dict size $figures] < 4} {
        set compared "sign-off gives no power figures in $signoff_report"
    } elseif {![string match "*$odb_sum*" $text]} {
        set compared "sign-off's power is of another database than [file tail $check_odb]"
    } else {
        set signoff_cells [expr {[dict get $figures power_mw] - [dict get $figures macro_power_mw] \
            - [dict get $figures pad_power_mw]}]
        set compared [format "sign-off %.3f mW over %.1f ns, %+.1f%%" $signoff_cells \
            [dict get $figures workload_ns] [expr {100.0 * (1e3 * $run - $signoff_cells) / $signoff_cells}]]
    }
}
check_result idle_power_run [format "%.3f mW" [expr {1e3 * $run}]] record 1 \
    [format "standard cells over the whole run (%.1f ns) at tt, %s; %s" \
        [dict get $power run duration] $parasitics $compared]

check_finish
