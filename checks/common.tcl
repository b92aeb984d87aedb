# ============================================================================
# common.tcl
# Inputs, loading and result lines of the own checks
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
proc check_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set check_odb     [check_setting CHECK_ODB     $build_dir/6_final.odb]
set check_signoff [check_setting CHECK_SIGNOFF $repo_dir/build/signoff/$design_name]
set check_results [check_setting CHECK_RESULTS $report_dir/checks]
set check_work    [check_setting CHECK_WORK    $build_dir/checks]
file mkdir $check_results $check_work

# ----------------------------------------------------------------------------
# Result lines
# ----------------------------------------------------------------------------
# Every check writes one line to <results>/<name>.txt. A check that cannot
# run writes a MISS line with the reason and stops with a non-zero status, so
# a stale pass never stays behind.
proc check_result {name figure limit pass {detail ""}} {
    set line [format "%-16s %-14s %-16s %s" $name $figure $limit [expr {$pass ? "pass" : "MISS"}]]
    if {$detail ne ""} {
        append line "  $detail"
    }
    set channel [open $::check_results/$name.txt w]
    puts $channel $line
    close $channel
    puts $line
    if {!$pass} {
        incr ::check_misses
    }
    return $pass
}
set check_misses 0

# Non-zero status when any result of the script was a MISS
proc check_finish {} {
    exit [expr {$::check_misses > 0}]
}

proc check_abort {name reason} {
    check_result $name - - 0 "cannot run: $reason"
    puts stderr "$name: cannot run: $reason"
    exit 1
}

proc check_inputs {name paths} {
    foreach path $paths {
        if {![file readable $path] || [file size $path] == 0} {
            check_abort $name "$path is missing or empty"
        }
    }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
proc check_read {name path} {
    check_inputs $name [list $path]
    if {[catch {read_db $path} message]} {
        check_abort $name "reading $path failed: $message"
    }
    if {![llength [[ord::get_db_block] getInsts]]} {
        check_abort $name "$path holds no instance"
    }
}

# As load_stage, for a database at any path. A corner list may replace the
# flow's ss and ff pair, for example tt alone for power.
proc check_load {name path {corners {}}} {
    check_read $name $path
    if {[llength $corners]} {
        set ::corners $corners
    }
    read_libraries
    apply_kit_settings
}

# Standard cells: no macro, tap, filler or decap
proc check_is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

proc check_area {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Reads a SPEF, or estimates from placement when the path is "placement".
# Every loaded net must then carry parasitics, except ideal clock nets.
proc check_parasitics {name spef propagated} {
    if {$spef eq "placement"} {
        estimate_parasitics -placement
        return
    }
    check_inputs $name [list $spef]
    utl::teeStringBegin
    set failed [catch {read_spef $spef} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        check_abort $name "reading $spef failed: $message"
    }
    if {[regexp -line {^\[WARNING STA-\d+\].*(not found|mismatch).*$} $log line]} {
        check_abort $name "$spef does not fit the layout: $line"
    }

    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set log [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $log -> count listed]} {
        check_abort $name "report_parasitic_annotation gave no count"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set missing {}
    foreach driver [split [string trim $listed] \n] {
        set driver [string trim $driver]
        set object [get_pins -quiet $driver]
        if {[llength $object]} {
            set net [get_nets -quiet -of_objects $object]
            set clocked [llength [get_property $object clocks]]
        } else {
            set object [get_ports -quiet $driver]
            set net [get_nets -quiet $driver]
            set clocked [expr {$driver in $clock_ports}]
        }
        if {![llength $object]} {
            check_abort $name "unannotated driver $driver is neither pin nor port"
        }
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        if {$loads == 0 || (!$propagated && $clocked)} {
            continue
        }
        lappend missing $driver
    }
    if {[llength $missing]} {
        check_abort $name "[llength $missing] loaded nets have no parasitics in $spef, first [lindex $missing 0]"
    }
}
