# ============================================================================
# clock_tree.tcl
# Utilization, clock skew, insertion delay and clock slew
# ============================================================================
# One corner a session (CLOCK_CORNER ss or ff), so that every arrival and
# slew read from the timer belongs to that corner alone.

source [file join [file dirname [file normalize [info script]]] common.tcl]

set corner     [check_setting CLOCK_CORNER ss]
set spef       [check_setting CLOCK_SPEF $check_signoff/parasitics/[string toupper $corner].spef]
set propagated [check_setting CHECK_PROPAGATED 1]
set name       clock_tree_$corner

if {$corner ni {ss ff}} {
    check_abort $name "CLOCK_CORNER must be ss or ff, not $corner"
}
check_load $name $check_odb $corner
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells and macros over the core, as the flow's area report. Taps
# and fill are left out. No limit applies after placement.
if {$corner eq "ss"} {
    set used 0.0
    foreach inst [$block getInsts] {
        if {[check_is_logic $inst] || [[$inst getMaster] isBlock]} {
            set used [expr {$used + [check_area $inst]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    check_result utilization [format "%.1f%%" [expr {100.0 * $used / $core_area}]] record 1 \
        [format "%.1f of %.1f um2 in %s" $used $core_area [file tail $check_odb]]
}

# ----------------------------------------------------------------------------
# Skew and insertion delay, functional mode
# ----------------------------------------------------------------------------
set ::clock_tree_built $propagated
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
check_parasitics $name $spef $propagated

# Late arrival of the rising clock edge at every register and macro clock
# pin, by clock. The skew is the spread of these arrivals over the whole
# tree, which bounds the skew of any launch and capture pair.
set sinks [get_pins -quiet [all_registers -clock_pins]]
if {![llength $sinks]} {
    check_abort $name "no register clock pin found"
}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set clock [get_property [lindex $clocks 0] name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        check_abort $name "no arrival at [get_full_name $pin]"
    }
    dict lappend arrivals $clock $arrival
}

set lines {}
foreach clock [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $clock]]
    set low  [lindex $values 0]
    set high [lindex $values end]
    lappend lines [format "%s %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
        $clock [llength $values] $low $high [expr {$high - $low}]]
    if {$clock eq $core_clock} {
        set skew [expr {$high - $low}]
        set insertion $high
    }
}
if {![info exists skew]} {
    check_abort $name "no sink of $core_clock found"
}
set channel [open $check_work/$name.txt w]
puts $channel [join $lines \n]
close $channel
check_result $name [format "%.1f/%.1f ps" $skew $insertion] record 1 \
    "$core_clock skew/insertion at $corner from the clock network delay; [join $lines {; }]"

# ----------------------------------------------------------------------------
# Clock slew, where the constraints limit it
# ----------------------------------------------------------------------------
# Every clock network pin in each mode is held to the SDC's
# set_max_transition -clock_path. Without such a line nothing is judged.
# The modes are read in turn into one session, each over the last.
set results {}
foreach sdc [check_setting CLOCK_SDCS [list $sdc_func $sdc_shift]] {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s.*$} $text line]} {
        lappend results "[file tail $sdc]: no clock-path slew limit"
        continue
    }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> limit]} {
        check_abort $name "no value read from: $line"
    }
    read_constraints $sdc
    set worst 0.0
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
        if {$slew > $limit} {
            incr over
        }
    }
    lappend results [format "%s: worst %.1f ps, limit %s, %d pins over" [file tail $sdc] $worst $limit $over]
    if {$over} {
        set slew_miss 1
    }
}
check_result clock_slew_$corner [expr {[info exists slew_miss] ? "over" : "within"}] "SDC limit" \
    [expr {![info exists slew_miss]}] [join $results {; }]

check_finish
