# ============================================================================
# gplace.tcl
# Comber-RXO global placement and scan stitching
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/place.tcl
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan

# ----------------------------------------------------------------------------
# Constraints and entry checks
# ----------------------------------------------------------------------------
read_constraints $sdc_func
check_constraints $report_dir/3_place_check_setup.rpt
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A first pass without the pins puts the cells near their nets, so that the
# pins can then follow the cells along their own edges
set_routing_layers -signal $signal_layers -clock $clock_layers
set density [place_density 0.10]
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# The pick and landing selects fan out across the matrices and queue state,
# which a wirelength-only placement spreads over the whole logic band, so the
# second pass weights the critical nets
global_placement -timing_driven -routability_driven -density $density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch $report_dir/scan_chains_place.txt

global_connect
save_stage 3_1_gplace
