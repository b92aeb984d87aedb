# ============================================================================
# eco.tcl
# Comber-RXO timing ECO on the routed block
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/route.tcl

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints $sdc_func
route_layers

# Extraction drops the router's patches, so the routed stage's own SPEF is
# read instead of extracting again
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
report_timing_summary 5_3_eco_entry

set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# A clean block passes through unchanged
set changed [expr {$setup_slack < 0 || $hold_slack < 0}]
if {$changed} {
    set snapshot [routing_snapshot]
    global_route -start_incremental

    # Setup is repaired without clock reconvergence pessimism removal, as
    # at the earlier stages, and hold with it
    sta::set_crpr_enabled 0
    repair_timing -setup -setup_margin 0
    sta::set_crpr_enabled 1
    repair_timing -hold -hold_margin 0
    detailed_placement

    destroy_changed_wires $snapshot
    global_route -end_incremental -resistance_aware
    # Bounded as in the detailed route stage, so that violations left on the
    # congested strip end the stage with a count rather than 64 iterations
    detailed_route -droute_end_iter 24 \
        -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
    set violations [drt::detailed_route_num_drvs]

    if {![design_is_routed -verbose]} {
        utl::error FLW 60 "nets left unrouted after the ECO"
    }
    set channel [open $report_dir/5_3_eco_drc_count.rpt w]
    puts $channel [format "%-28s %12d" "router violations" $violations]
    close $channel
    puts [exec cat $report_dir/5_3_eco_drc_count.rpt]
} else {
    puts "no setup or hold violation after routing, no ECO"
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/5_3_eco_check_placement.rpt
global_connect
check_supplies

save_stage 5_3_eco
if {$changed} {
    extract_routed 5_3_eco
    report_timing_summary 5_3_eco
}
