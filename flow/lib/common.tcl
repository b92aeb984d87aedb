# ============================================================================
# common.tcl
# Session start, stage databases and design checks
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir $repo_dir/build/$design_name
}
set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Step times
# ----------------------------------------------------------------------------
# Writes the wall-clock seconds since the previous mark (the first time,
# since the session started), so that the stage's log shows where its time
# goes
set step_time_last [clock seconds]
proc step_time {label} {
    set now [clock seconds]
    puts [format "step time: %-40s %6d s" $label [expr {$now - $::step_time_last}]]
    set ::step_time_last $now
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# The synthesized netlist unless another is named
proc load_netlist {{netlist {}}} {
    if {$netlist eq {}} {
        set netlist $::build_dir/1_synth.v
    }
    read_lef $::tech_lef
    foreach path [concat $::cell_lefs $::macro_lefs] {
        read_lef $path
    }
    read_libraries
    read_verilog $netlist
    link_design $::design_name
    apply_kit_settings
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_libraries
    apply_kit_settings
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a pattern matches nothing or a command is dropped,
# so every warning while the SDC is read stops the stage.
proc read_constraints {path} {
    utl::teeStringBegin
    set failed [catch {read_sdc $path} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "reading $path failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "[llength $warnings] warnings while reading $path, first: [lindex $warnings 0]"
    }
}

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        utl::error FLW 3 "check_setup found problems, see $report:\n[join [lrange [split $text \n] 0 9] \n]"
    }
    puts "check_setup: clean"
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed]} {
            utl::error FLW 4 "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 5 "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            utl::error FLW 6 "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            utl::error FLW 7 "macro $name is rotated ([$inst getOrient])"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 8 "macro $name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    puts "macros: [llength $placed] fixed, inside the core, on grid, no overlap"
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 9 "$open supply pins are not on a supply net of their kind"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin connected, grid checked"
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer between it and the logic. The
# resizer's buffer_ports skips inputs that case analysis holds, so a buffer
# is placed at the pin of each port whose net reaches a cell other than a
# buffer or an inverter, and legalized afterwards. An input's buffer drives
# all of its loads, an output's only the port. The clock ports keep the
# tree's own buffers.
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $::clock_ports} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            if {![is_buffer [[$iterm getInst] getMaster]]} {
                set logic 1
            }
        }
        if {$logic} {
            lappend ports $bterm
        }
    }
    return $ports
}

# The port keeps its net, whose name is the port's. Its cells move to a new
# net, and the buffer joins the two at the port's pin, driven by the port for
# an input and driving it for an output.
proc buffer_ports {bterms buffer_cell report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set names {}
    foreach bterm $bterms {
        set index [llength $names]
        while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} {
            incr index
        }
        set net [$bterm getNet]
        set inner [odb::dbNet_create $block port_net_$index]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block $master port_buffer_$index]
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        lappend names [$bterm getName]
    }
    set channel [open $report w]
    puts $channel "[llength $names] ports buffered: $names"
    close $channel
    puts [exec cat $report]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_area {name} {
    set cell_area  0.0
    set macro_area 0.0
    set cells      0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set channel [open $::report_dir/${name}_area.rpt w]
    puts $channel [format "%-28s %12d" "standard cells" $cells]
    puts $channel [format "%-28s %12.1f" "cell area (um2)" $cell_area]
    puts $channel [format "%-28s %12.1f" "macro area (um2)" $macro_area]
    puts $channel [format "%-28s %12.1f" "core area (um2)" $core_area]
    puts $channel [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $channel
    report_cell_usage -verbose -file $::report_dir/${name}_cells.rpt
    puts [exec cat $::report_dir/${name}_area.rpt]
}

proc report_timing_summary {name} {
    set channel [open $::report_dir/${name}_timing.rpt w]
    foreach {scene check label} {ss max "setup at ss" ff min "hold at ff"} {
        set worst [sta::worst_slack_scene [sta::find_scene $scene] $check]
        set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $check]
        puts $channel [format "%-28s %12.1f" "WNS $label (ps)" [sta::time_sta_ui $worst]]
        puts $channel [format "%-28s %12.1f" "TNS $label (ps)" [sta::time_sta_ui $total]]
    }
    close $channel

    report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $::report_dir/${name}_setup.rpt
    report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $::report_dir/${name}_hold.rpt
    puts [exec cat $::report_dir/${name}_timing.rpt]
}
