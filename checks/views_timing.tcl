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
# Netlist, parasitics and functional constraints
# ----------------------------------------------------------------------------
set corners [list $corner]
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
    read_lef $path
}
read_libraries
read_verilog $views_dir/$design_name.v
link_design $design_name
apply_kit_settings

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
