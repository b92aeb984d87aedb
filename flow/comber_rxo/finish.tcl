# ============================================================================
# finish.tcl
# Comber-RXO fill, final checks and GDS
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/route.tcl
source $flow_dir/lib/finish.tcl

load_stage 5_3_eco
set ::clock_tree_built 1
read_constraints $sdc_func

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers carry only the M1 rails, so they go in after routing without
# touching a wire
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/6_final_check_placement.rpt
check_macros
check_supplies
if {![design_is_routed -verbose]} {
    utl::error FLW 52 "nets left unrouted"
}
if {[check_antennas -report_file $report_dir/6_final_antennas.rpt]} {
    utl::error FLW 53 "antenna violations, see $report_dir/6_final_antennas.rpt"
}

# ----------------------------------------------------------------------------
# Database, GDS and reports
# ----------------------------------------------------------------------------
save_stage 6_final
stream_gds 6_final

extract_routed 6_final

# Budgets again from the register nearest the mean arrival on the extraction
read_constraints $sdc_func
report_area 6_final
report_timing_summary 6_final
