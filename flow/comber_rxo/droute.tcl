# ============================================================================
# droute.tcl
# Comber-RXO detailed route
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/route.tcl

load_stage 5_1_grt
set ::clock_tree_built 1
read_constraints $sdc_func
route_layers

if {![grt::have_routes]} {
    utl::error FLW 43 "5_1_grt holds no global routes"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The search and repair passes stop after 24 iterations, which bounds the run
# time on the congested strip; the violations left are counted below.
detailed_route -droute_end_iter 24 \
    -output_drc $report_dir/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
if {![design_is_routed -verbose]} {
    utl::error FLW 44 "nets left unrouted"
}
check_antennas -report_file $report_dir/5_2_route_antennas.rpt

# The router's patches are lost in extraction, so the database is written
# first
save_stage 5_2_route

set channel [open $report_dir/5_2_route_drc_count.rpt w]
puts $channel [format "%-28s %12d" "router violations" $violations]
close $channel
puts [exec cat $report_dir/5_2_route_drc_count.rpt]

extract_routed 5_2_route
report_timing_summary 5_2_route
