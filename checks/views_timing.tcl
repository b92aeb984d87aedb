# ============================================================================
# views_timing.tcl
# Port timing of the hand-off netlist at one corner
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

set corner    $::env(VIEWS_CORNER)
set views_dir [file normalize $::env(VIEWS_DIR)]
set output    [file normalize $::env(VIEWS_TIMING)]
set spef      $views_dir/${design_name}_$corner.spef
if {[info exists ::env(VIEWS_SPEF)]} {
    set spef [file normalize $::env(VIEWS_SPEF)]
}

foreach path [list $views_dir/$design_name.v $spef] {
    if {![file exists $path] || ![file size $path]} {
        utl::error FLW 60 "$path is missing or empty"
    }
}

# ----------------------------------------------------------------------------
# Port nets
# ----------------------------------------------------------------------------
# The timing model times the wire of an input port's net, which OpenSTA
# folds into the driving cell's delay when the port has one, and it adds an
# output load through the driver's table, without the wire between. The
# check allows for both with the Elmore delay of each port's net: from an
# input port to its farthest load, or from an output's driver to the port.
# Coupling capacitance counts as grounded.
proc elmore {root targets resistors caps} {
    set neighbours [dict create]
    foreach {from to value} $resistors {
        dict lappend neighbours $from $to $value
        dict lappend neighbours $to $from $value
    }
    if {![dict exists $neighbours $root]} {
        return 0.0
    }
    set parent [dict create $root {}]
    set order [list $root]
    for {set index 0} {$index < [llength $order]} {incr index} {
        set node [lindex $order $index]
        foreach {other value} [dict get $neighbours $node] {
            if {![dict exists $parent $other]} {
                dict set parent $other [list $node $value]
                lappend order $other
            }
        }
    }

    # A mesh has no single path, so its whole resistance and capacitance bound it
    if {[llength $order] - 1 != [llength $resistors] / 3} {
        set total_resistance 0.0
        foreach {- - value} $resistors {
            set total_resistance [expr {$total_resistance + $value}]
        }
        return [expr {$total_resistance * [tcl::mathop::+ 0.0 {*}[dict values $caps]]}]
    }

    foreach node $order {
        dict set downstream $node [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
    }
    foreach node [lreverse [lrange $order 1 end]] {
        set above [lindex [dict get $parent $node] 0]
        dict set downstream $above [expr {[dict get $downstream $above] + [dict get $downstream $node]}]
    }
    set delay [dict create $root 0.0]
    foreach node [lrange $order 1 end] {
        lassign [dict get $parent $node] above value
        dict set delay $node [expr {[dict get $delay $above] + $value * [dict get $downstream $node]}]
    }
    set worst 0.0
    foreach target $targets {
        if {![dict exists $delay $target]} {
            utl::error FLW 61 "the net of $root does not reach $target in the SPEF"
        }
        set worst [expr {max($worst, [dict get $delay $target])}]
    }
    return $worst
}

proc port_wires {path} {
    set units [dict create]
    set wires [dict create]
    set section ""
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*R_UNIT *} -
            {\*C_UNIT *} {
                lassign $line key value unit
                dict set units $key [expr {$value * [dict get {OHM 1.0 KOHM 1000.0 PF 1.0 FF 0.001} [string toupper $unit]]}]
            }
            {\*D_NET *} {
                set section ""
                set ports {}
                set drivers {}
                set loads {}
                set caps [dict create]
                set resistors {}
            }
            {\*CONN*} { set section conn }
            {\*CAP*}  { set section [expr {[llength $ports] ? "cap" : ""}] }
            {\*RES*}  { set section [expr {[llength $ports] ? "res" : ""}] }
            {\*END*} {
                foreach {port direction} $ports {
                    if {$direction eq "I"} {
                        dict set wires $port [elmore $port $loads $resistors $caps]
                    } elseif {[llength $drivers] == 1} {
                        dict set wires $port [elmore [lindex $drivers 0] [list $port] $resistors $caps]
                    } else {
                        utl::error FLW 62 "output $port has [llength $drivers] drivers in the SPEF"
                    }
                }
                set section ""
            }
            default {
                set words [regexp -all -inline {\S+} $line]
                switch -- $section {
                    conn {
                        lassign $words kind name direction
                        if {$kind eq "*P"} {
                            lappend ports $name $direction
                        } elseif {$kind eq "*I" && $direction eq "O"} {
                            lappend drivers $name
                        } elseif {$kind eq "*I"} {
                            lappend loads $name
                        }
                    }
                    cap {
                        set node [lindex $words 1]
                        set value [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
                        dict set caps $node [expr {$value + [lindex $words end]}]
                    }
                    res {
                        lappend resistors {*}[lrange $words 1 3]
                    }
                }
            }
        }
    }
    close $channel
    if {[dict size $units] != 2} {
        utl::error FLW 63 "$path gives no resistance or capacitance unit"
    }
    set scale [expr {[dict get $units *R_UNIT] * [dict get $units *C_UNIT]}]
    return [dict map {port value} $wires {expr {$value * $scale}}]
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and functional constraints
# ----------------------------------------------------------------------------
set corners [list $corner]
load_netlist $views_dir/$design_name.v

read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Each report is headed by a line that names the port and its edge. A search
# from a port is limited to the endpoints in its fanout, because an open
# search from one port retimes the whole block (about 2 s here).
set channel [open $output w]
puts $channel "# $design_name port timing at $corner, [file tail $spef], [file tail $sdc_func]"
dict for {port value} [port_wires $spef] {
    puts $channel [format "### wire %s %.3f" $port $value]
}
close $channel

proc append_report {header {command ""}} {
    set channel [open $::output a]
    puts $channel "### $header"
    close $channel
    if {$command ne ""} {
        uplevel 1 "$command -format full_clock_expanded -fields {cap} -digits 3 >> $::output"
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set endpoints [sta::find_fanout_pins [list [sta::get_port_pin $port]] 1 1 0 0 0 0]
    foreach edge {rise fall} {
        if {![llength $endpoints]} {
            append_report "input $name $edge no endpoint"
            continue
        }
        append_report "input $name $edge" \
            "report_checks -${edge}_from \$port -to \$endpoints -path_delay min_max"

        # A bound set by set_max_delay shows no capture clock, so the early
        # clock of its register is reported from the register's clock pin
        # (CLK on every sequential cell of the kit). Ends without a clock
        # (pins held by case analysis) have no Liberty arc. The names are
        # taken first, because a report frees the path ends of a search.
        set captures {}
        foreach path_end [find_timing_paths -${edge}_from $port -to $endpoints -path_delay max \
                              -group_path_count 1000 -endpoint_path_count 1] {
            if {[$path_end is_path_delay] && [$path_end target_clk] ne "NULL"} {
                set endpoint [get_full_name [[$path_end path] pin]]
                lappend captures $endpoint [regsub {/[^/]+$} $endpoint /CLK]
            }
        }
        foreach {endpoint clock_pin} $captures {
            append_report "capture_clock $endpoint $clock_pin" \
                "report_checks -from \[get_pins {$clock_pin}\] -path_delay min"
        }
    }
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        append_report "output $name $edge" "report_checks -${edge}_to \$port -path_delay max"
    }
}
puts "port timing written to $output"
