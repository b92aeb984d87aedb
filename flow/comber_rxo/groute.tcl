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
step_time "load"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow that the congestion iterations leave is counted in the overflow
# report and goes on to the detailed router, which clears it or reports it
# as violations. Run r09 kept 18 overflows in 2 gcells after 15 iterations,
# so the router gets 30.
# Long nets go to the low-resistance upper layers. Without that, run r12's
# clock tree database routed with setup at -232.9 ps and hold at -138.4 ps,
# its longest nets partly on M2 to M5, and with it -37.7 ps and -17.7 ps.
file delete -force $report_dir/5_1_grt_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 -resistance_aware \
    -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
set overflow_route [overflow_count $report_dir/5_1_grt_congestion.rpt]
step_time "global route"

estimate_parasitics -global_routing
report_timing_summary 5_1_grt_route

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance are repaired with case analysis lifted, as at
# placement and after the clock tree, since repair skips the scan enable
# and scan-safe reset nets while it holds them constant, and sign-off judges
# their slew. The margin of 10% is for the detailed route's parasitics: run
# r19's detailed route left 60 pins over the slew limit, which only the
# ECO's route of new buffers could repair, and that route failed (record
# r19, section 4); run r15's final layout had 50 scan enable pins over it.
unset_case_analysis [get_ports [list $scan_enable $test_mode_port]]
repair_design -slew_margin 10 -cap_margin 10
read_constraints $sdc_func
legalize_routed
step_time "repair_design, legalization"

# Setup is repaired without clock reconvergence pessimism removal, as after
# the clock tree, and hold with it. Hold buffers keep the detailed route's
# setup margin.
# The setup margin here is the loss from global to detailed route. It was
# 64.3 ps on run r15, 23.9 ps on run r17 and 48.7 ps on run r19 (records
# r15, section 6; r17, section 5; r19, section 2), all over the flow's
# general 20 ps, so this block repairs to 40 ps.
set setup_margin_grt_repair 40
estimate_parasitics -global_routing
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin_grt_repair
sta::set_crpr_enabled 1
step_time "setup repair"
repair_timing -hold -hold_margin $hold_margin_grt -setup_margin $setup_margin_route
step_time "hold repair"
legalize_routed $report_dir/5_1_grt_repair_congestion.rpt
set overflow_repair [overflow_count $report_dir/5_1_grt_repair_congestion.rpt]
step_time "legalization, incremental route"

set channel [open $report_dir/5_1_grt_overflow.rpt w]
puts $channel [format "%-28s %12d" "overflowing gcells" $overflow_repair]
puts $channel [format "%-28s %12d" "before repair" $overflow_route]
close $channel
puts [exec cat $report_dir/5_1_grt_overflow.rpt]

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
step_time "checks, save, reports"
