# ============================================================================
# stage_wns.tcl
# Slack lost from each stage to the next
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Each stage with the margin that covers its step to the next. The last
# stage is compared with the sign-off run's extracted slack.
set stages [check_setting CHECK_STAGES {3_place:place 4_cts:cts 5_1_grt:grt 5_2_route:route 5_3_eco:route}]
set reports [check_setting CHECK_REPORTS $report_dir]
set signoff_report $check_signoff/report.json

# ----------------------------------------------------------------------------
# Slack of each stage (ps)
# ----------------------------------------------------------------------------
set names {}
foreach entry $stages {
    if {![regexp {^(\w+):(\w+)$} $entry -> stage margin_name]} {
        check_abort stage_wns "stage entry $entry is not STAGE:MARGIN"
    }
    foreach check {setup hold} {
        if {![info exists ::${check}_margin_$margin_name]} {
            check_abort stage_wns "the flow sets no ${check}_margin_$margin_name"
        }
        dict set margin $stage $check [set ::${check}_margin_$margin_name]
    }
    set path $reports/${stage}_timing.rpt
    check_inputs stage_wns [list $path]
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {check label} {setup "setup at ss" hold "hold at ff"} {
        if {![regexp -line "^WNS $label \\(ps\\)\\s+(-?\[0-9.\]+)\\s*$" $text -> value]} {
            check_abort stage_wns "$path has no line for WNS $label"
        }
        dict set slack $stage $check $value
    }
    lappend names $stage
}

# Sign-off figures are in ns, functional mode at the slow and fast corners
check_inputs stage_wns [list $signoff_report]
set channel [open $signoff_report]
set text [read $channel]
close $channel
foreach {check figure} {setup setup_slack_func_SS_ns hold hold_slack_func_FF_ns} {
    if {![regexp "\"$figure\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        check_abort stage_wns "$signoff_report has no figure $figure"
    }
    dict set slack signoff $check [expr {1000.0 * $value}]
}
lappend names signoff

# ----------------------------------------------------------------------------
# Loss against margin
# ----------------------------------------------------------------------------
set channel [open $check_work/stage_wns.txt w]
puts $channel [format "%-12s %-12s %-6s %10s %10s %10s %10s" from to check "from (ps)" "to (ps)" "lost (ps)" "margin"]
set misses {}
set worst_share -1e9
set worst ""
for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set from [lindex $names $index]
    set to   [lindex $names $index+1]
    foreach check {setup hold} {
        set lost [expr {[dict get $slack $from $check] - [dict get $slack $to $check]}]
        set allowed [dict get $margin $from $check]
        puts $channel [format "%-12s %-12s %-6s %10.1f %10.1f %10.1f %10.1f" $from $to $check \
            [dict get $slack $from $check] [dict get $slack $to $check] $lost $allowed]
        if {$lost > $allowed} {
            lappend misses "$from to $to $check [format %.1f $lost] ps"
        }
        if {$lost - $allowed > $worst_share} {
            set worst_share [expr {$lost - $allowed}]
            set worst [format "%s to %s %s lost %.1f of %.0f ps" $from $to $check $lost $allowed]
        }
    }
}
close $channel
puts [exec cat $check_work/stage_wns.txt]

set detail "worst $worst"
if {[llength $misses]} {
    set detail "over margin: [join $misses {, }]"
}
check_result stage_wns [format "%d over" [llength $misses]] "0 over" [expr {![llength $misses]}] $detail

check_finish
