# ============================================================================
# clock_tree.tcl
# Utilization, clock skew, insertion delay and clock slew
# ============================================================================
# One corner and one mode a session (CLOCK_CORNER ss, tt or ff, CLOCK_MODE
# func or shift), so that every arrival, slew and limit read from the timer
# belongs to that corner and mode alone.

source [file join [file dirname [file normalize [info script]]] common.tcl]

set corner     [check_setting CLOCK_CORNER ss]
set mode       [check_setting CLOCK_MODE func]
set modes      [check_setting CLOCK_MODES {func shift}]
set spef       [check_setting CLOCK_SPEF $check_signoff/parasitics/[string toupper $corner].spef]
set propagated [check_setting CHECK_PROPAGATED 1]
set pin_limit  60.0
set name       [expr {$mode eq "func" ? "clock_tree_$corner" : "clock_slew_$corner"}]

if {$corner ni {ss tt ff}} {
    check_abort $name "CLOCK_CORNER must be ss, tt or ff, not $corner"
}
if {$mode ni {func shift} || $mode ni $modes} {
    check_abort $name "CLOCK_MODE must be func or shift and one of CLOCK_MODES ($modes), not $mode"
}
set sdc [check_setting CLOCK_SDC [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]]
set record $check_work/clock_slew_${corner}_$mode.txt
file delete $record
check_inputs $name [list $sdc]

check_load $name $check_odb $corner
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells and macros over the core, as the flow's area report. Taps
# and fill are left out. No limit applies after placement.
if {$corner eq "ss" && $mode eq "func"} {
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
# Constraints and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built $propagated
read_constraints $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
check_parasitics $name $spef $propagated

# ----------------------------------------------------------------------------
# Skew and insertion delay, functional mode
# ----------------------------------------------------------------------------
# Late arrival of the rising clock edge at every register and macro clock
# pin, by clock. The skew is the spread of these arrivals over the whole
# tree, which bounds the skew of any launch and capture pair.
if {$mode eq "func"} {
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
    set channel [open $check_work/clock_tree_$corner.txt w]
    puts $channel [join $lines \n]
    close $channel
    check_result $name [format "%.1f/%.1f ps" $skew $insertion] record 1 \
        "$core_clock skew/insertion at $corner from the clock network delay; [join $lines {; }]"

    # Skew budget (Comber-RXO Specification, section 11.3): the spread of the
    # register clock arrivals of the core clock from the 1st to the 99th
    # percentile. Macro clock pins and the clock pins of cells that pass the
    # clock on (the root gates) are left out. A corner without a budget is
    # recorded only.
    set budgets [check_setting CLOCK_SKEW_BUDGET {ss 60 ff 45}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [string map {\\ {}} [$inst getName]] 1
        }
    }
    set registers {}
    foreach pin $sinks {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne $core_clock} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[dict exists $macros [string map {\\ {}} [get_full_name $cell]]]} {
            continue
        }
        set gate 0
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $out clocks]]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $registers] < 100} {
        check_abort clock_skew_$corner "[llength $registers] register clock pins of $core_clock found, too few for percentiles"
    }
    set registers [lsort -real $registers]
    set last [expr {[llength $registers] - 1}]
    set p1  [lindex $registers [expr {int(round(0.01 * $last))}]]
    set p99 [lindex $registers [expr {int(round(0.99 * $last))}]]
    set spread [expr {$p99 - $p1}]
    set detail [format "%s register clock arrivals at %s, %d pins: 1st pct. %.1f ps, 99th pct. %.1f ps, first %.1f, last %.1f" \
        $core_clock $corner [llength $registers] $p1 $p99 [lindex $registers 0] [lindex $registers end]]
    if {[dict exists $budgets $corner]} {
        set budget [dict get $budgets $corner]
        if {![string is double -strict $budget]} {
            check_abort clock_skew_$corner "budget at $corner is not a number: $budget"
        }
        check_result clock_skew_$corner [format "%.1f ps" $spread] "$budget ps" [expr {$spread <= $budget}] $detail
    } else {
        check_result clock_skew_$corner [format "%.1f ps" $spread] record 1 $detail
    }
}

# ----------------------------------------------------------------------------
# Clock-path slew limits of the mode
# ----------------------------------------------------------------------------
# The timer applies set_max_transition -clock_path to ideal clocks only, so
# report_check_types holds a propagated tree to the Liberty limit instead.
# The limits are read back per clock from write_sdc, as the timer holds them.
set written $check_work/clock_slew_${corner}_$mode.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
set limits {}
foreach line [split $text \n] {
    if {![regexp {^set_max_transition\s+(.*?)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]\s*$} $line -> options clocks]} {
        continue
    }
    if {"-clock_path" ni $options} {
        continue
    }
    set value [lindex $options end]
    if {![string is double -strict $value]} {
        check_abort $name "no value read from: $line"
    }
    foreach clock $clocks {
        if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
            dict set limits $clock $value
        }
    }
}

# ----------------------------------------------------------------------------
# Clock network pins
# ----------------------------------------------------------------------------
# Every pin that a clock reaches, from its source port through buffers,
# inverters and gates to the register, latch and macro clock pins. A cell
# that passes no clock on is a register or a macro.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}

set network {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend network [list $source port]
    }
}
set passing {}
set pins {}
foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
        lappend pins $pin
        if {[get_property $pin direction] eq "output"} {
            dict set passing [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set inst [get_full_name $cell]
    if {[dict exists $passing $inst]} {
        set kind [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ? "buffer" : "gate"}]
    } elseif {[dict exists $macro_names $inst]} {
        set kind macro
    } else {
        set kind register
    }
    lappend network [list $pin $kind]
}
if {![llength $pins]} {
    check_abort $name "no pin of a clock network found with $sdc"
}

set counts [dict create port 0 buffer 0 gate 0 register 0 macro 0]
set rows {}
set unlimited {}
foreach item $network {
    lassign $item pin kind
    set full [get_full_name $pin]
    dict incr counts $kind

    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        check_abort $name "no slew at $full"
    }
    set limit {}
    foreach clock [get_property $pin clocks] {
        set clock_name [get_property $clock name]
        if {![dict exists $limits $clock_name]} {
            dict set unlimited $clock_name 1
            continue
        }
        set value [dict get $limits $clock_name]
        if {$limit eq "" || $value < $limit} {
            set limit $value
        }
    }
    lappend rows [list $slew [expr {$limit eq "" ? "-" : $limit}] $kind $full]
}

# ----------------------------------------------------------------------------
# Record of the mode
# ----------------------------------------------------------------------------
set rows [lsort -real -decreasing -index 0 $rows]
set channel [open $check_work/clock_slew_${corner}_$mode.pins w]
foreach row $rows {
    puts $channel [format "%8.1f %6s %-8s %s" {*}$row]
}
close $channel

set over 0
set sink_over 0
foreach row $rows {
    lassign $row slew limit kind
    if {$limit ne "-" && $slew > $limit} {
        incr over
    }
    if {$kind in {register macro}} {
        if {![info exists worst_sink]} {
            set worst_sink $row
        }
        if {$slew > $pin_limit} {
            incr sink_over
        }
    }
}
if {![info exists worst_sink]} {
    check_abort $name "no register or macro clock pin found with $sdc"
}

set summary [dict create mode $mode sdc $sdc odb [file normalize $check_odb] spef $spef \
    limits $limits unlimited [dict keys $unlimited] pins [llength $rows] counts $counts \
    worst [lindex $rows 0] over $over worst_sink $worst_sink sink_over $sink_over]
set channel [open $record w]
puts $channel $summary
close $channel
puts "clock slew at $corner in $mode: $summary"

# ----------------------------------------------------------------------------
# Result over every mode
# ----------------------------------------------------------------------------
# The last mode's session judges all of them. Each mode's record must come
# from the same database and parasitics.
if {$mode ne [lindex $modes end]} {
    check_finish
}

set parts {}
set pass 1
set worst_slew 0.0
foreach each $modes {
    set path $check_work/clock_slew_${corner}_$each.txt
    if {![file readable $path]} {
        check_abort clock_slew_$corner "no record of mode $each at $corner ($path)"
    }
    set channel [open $path]
    set found [string trim [read $channel]]
    close $channel
    if {[dict get $found odb] ne [dict get $summary odb] || [dict get $found spef] ne $spef} {
        check_abort clock_slew_$corner "the $each record comes from another database or SPEF"
    }

    lassign [dict get $found worst] slew limit kind pin
    if {$slew > $worst_slew} {
        set worst_slew $slew
    }
    set counted [join [lmap {group count} [dict get $found counts] {expr {"$count $group"}}] ", "]
    if {![dict size [dict get $found limits]]} {
        set pass 0
        lappend parts [format "%s: no clock-path slew limit in %s, worst %.1f ps at %s" \
            $each [file tail [dict get $found sdc]] $slew $pin]
        continue
    }
    set limit_text [join [lmap {clock value} [dict get $found limits] {format "%s %g" $clock $value}] ", "]
    if {[llength [dict get $found unlimited]]} {
        set pass 0
        lappend parts "$each: no clock-path slew limit for [join [dict get $found unlimited] {, }]"
    }
    if {[dict get $found over]} {
        set pass 0
    }
    lappend parts [format "%s: worst %.1f ps at %s (%s), %d of %d pins over (limit %s ps; %s)" \
        $each $slew $pin $kind [dict get $found over] [dict get $found pins] $limit_text $counted]
}

check_result clock_slew_$corner [format "%.1f ps" $worst_slew] "SDC clock path" $pass \
    "at $corner, [file tail $spef]; [join $parts {; }]"

# The specification's bar at typical is judged by sign-off and recorded here
if {$corner eq "tt"} {
    set worst_pin {0.0}
    set pin_over {}
    foreach each $modes {
        set path $check_work/clock_slew_${corner}_$each.txt
        set channel [open $path]
        set found [string trim [read $channel]]
        close $channel
        if {[lindex [dict get $found worst_sink] 0] > [lindex $worst_pin 0]} {
            set worst_pin [dict get $found worst_sink]
        }
        lappend pin_over "[dict get $found sink_over] in $each"
    }
    check_result clock_pin_slew_tt [format "%.1f ps" [lindex $worst_pin 0]] record 1 \
        [format "worst register or macro clock pin %s against %.0f ps at tt; pins over: %s" \
            [lindex $worst_pin 3] $pin_limit [join $pin_over {, }]]
}

check_finish
