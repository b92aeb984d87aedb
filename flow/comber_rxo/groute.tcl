# ============================================================================
# groute.tcl
# Comber-RXO global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/route.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_constraints $sdc_func
route_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A strip of logic beside the link macros stays congested on M2, M4 and M6
# whatever the layer adjustments (runs r08 and r09). The route goes on after
# 15 congestion iterations with what overflow is left, and the congested
# cells are counted in the overflow report, so that the detailed router
# clears them or reports them as violations.
file delete -force $report_dir/5_1_grt_congestion.rpt
global_route -allow_congestion -congestion_iterations 15 \
    -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose

set overflow_cells 0
if {[file exists $report_dir/5_1_grt_congestion.rpt]} {
    set channel [open $report_dir/5_1_grt_congestion.rpt]
    set overflow_cells [regexp -all {violation type:} [read $channel]]
    close $channel
}
set channel [open $report_dir/5_1_grt_overflow.rpt w]
puts $channel [format "%-28s %12d" "overflowing gcells" $overflow_cells]
close $channel
puts [exec cat $report_dir/5_1_grt_overflow.rpt]

estimate_parasitics -global_routing
report_timing_summary 5_1_grt_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set_max_fanout 32 [current_design]
repair_design
legalize_routed

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_grt
repair_timing -hold -hold_margin $hold_margin_grt
legalize_routed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so the check finds nothing today. A
# violation would need diodes, which the kit does not have.
if {[check_antennas -report_file $report_dir/5_1_grt_antennas.rpt]} {
    utl::error FLW 42 "antenna violations after global route, see $report_dir/5_1_grt_antennas.rpt"
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/5_1_grt_check_placement.rpt
global_connect
check_supplies

estimate_parasitics -global_routing
save_stage 5_1_grt
report_area 5_1_grt
report_timing_summary 5_1_grt
