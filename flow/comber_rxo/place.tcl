# ============================================================================
# place.tcl
# Comber-RXO legalization and timing repair
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/place.tcl

load_stage 3_1_gplace
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
detailed_placement
buffer_ports [unbuffered_ports] BUFx4_ASAP7_75t_R $report_dir/3_place_port_buffers.rpt
detailed_placement
estimate_parasitics -placement

# scan_en and the synchronized resets reach thousands of flops, and the
# kit's Liberty sets no fanout limit, so one is set here for buffer trees.
# Case analysis holds scan_en and test_mode, and with them the scan-safe
# reset (a NAND of test_mode and core_rst_n), constant in functional mode,
# so repair would skip those nets. The case is lifted for repair_design and
# the constraints are read again afterwards.
set_max_fanout 32 [current_design]
unset_case_analysis [get_ports [list $scan_enable $test_mode_port]]
repair_design
read_constraints $sdc_func
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin_place
detailed_placement
optimize_mirroring
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/3_place_check_placement.rpt
check_macros
check_supplies

estimate_parasitics -placement
save_stage 3_place
report_area 3_place
report_timing_summary 3_place
save_layout_image 3_place
