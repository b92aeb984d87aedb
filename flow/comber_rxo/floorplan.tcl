# ============================================================================
# floorplan.tcl
# Comber-RXO outline, macro row, link cluster and pins
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/pdn.tcl
source $flow_dir/lib/scan.tcl

load_netlist

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_margin 1.08
lassign [core_outline 0.53 1.3] core_width core_height

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $die_margin}]
set die_y1  [expr {$core_y1 + $die_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# The outline counts the synthesized netlist as it is. Its fanout buffers are
# then taken out, and repair rebuilds buffering from placed wires.
remove_buffers

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Each bank is a pin channel with the header macro on its west side and the
# meta and prefix macros stacked on its east side. The pocket behind the
# narrow prefix macro keeps no rows. Every macro is flipped
# north to south so that its address, control and clock pins, which the kit
# puts at the north end of the pin edge, face the logic band. The header
# macro is also mirrored so that its pin edge faces the channel.
set halo      2.16
set bank_gap  [expr {2 * $halo}]
set stack_gap 1.08
set edge_gap  0.54

lassign [macro_size fakeram_256x128]   header_width header_height
lassign [macro_size fakeram_256x64]    meta_width   meta_height
lassign [macro_size fakeram7_256x32]   prefix_width prefix_height
lassign [macro_size fakeregfile_64x64] link_width   link_height

set header_macros [macro_instances fakeram_256x128 4]
set meta_macros   [macro_instances fakeram_256x64 4]
set prefix_macros [macro_instances fakeram7_256x32 4]
set link_macros   [macro_instances fakeregfile_64x64 4]

# The banks span the core width, and the channels take what the macros and
# the gaps between banks leave. place_macro moves each macro onto the track
# grid, so the row keeps a small gap to the core edges.
set channel [expr {($core_width - 2 * $edge_gap - 4 * ($header_width + $meta_width) - 3 * $bank_gap) / 4}]
set bank_pitch [expr {$header_width + $channel + $meta_width + $bank_gap}]
if {$channel < 12.0} {
    utl::error FLW 11 [format "bank channel of %.1f um is below 12 um" $channel]
}
set row_top    [expr {$core_y1 - $edge_gap}]
set row_bottom [expr {$row_top - max($header_height, $meta_height + $stack_gap + $prefix_height)}]
puts [format "%-28s %12.3f" "bank channel (um)" $channel]
puts [format "%-28s %12.3f" "macro row bottom (um)" $row_bottom]

for {set bank 0} {$bank < 4} {incr bank} {
    set west [expr {$core_x0 + $edge_gap + $bank * $bank_pitch}]
    set east [expr {$west + $header_width + $channel}]

    place_macro -macro_name [lindex $header_macros $bank] -orientation R180 \
        -location [list $west [expr {$row_top - $header_height}]]
    place_macro -macro_name [lindex $meta_macros $bank] -orientation MX \
        -location [list $east $row_bottom]
    place_macro -macro_name [lindex $prefix_macros $bank] -orientation MX \
        -location [list $east [expr {$row_top - $prefix_height}]]

    add_soft_blockage [expr {$west + $header_width}] $row_bottom $east $core_y1
    cut_rows_in [expr {$east + $prefix_width}] [expr {$row_bottom + $meta_height}] \
        [expr {min($east + $meta_width + $bank_gap, $core_x1)}] $core_y1
}

# ----------------------------------------------------------------------------
# Link register files
# ----------------------------------------------------------------------------
# A row of four at the top of the logic band, centred under the gap between
# banks 1 and 2. The outer two face their pins outwards; the inner two face
# them across a pin gap of one channel width at the back of the outer ones.
# The earlier 2 x 2 cluster stood 60 um deep in the 105 um band, and the
# west-east wires crowding under it kept 92% of the detailed router's
# violations (records r10 and r11). link_drop lowers the row below the band
# top, leaving a corridor under the macro row; trial r11 needed none.
set link_pin_gap 12.0
set link_drop    0.0
set middle     [expr {$core_x0 + $edge_gap + 2 * $bank_pitch - $bank_gap / 2}]
set link_y     [expr {$row_bottom - 2 * $halo - $link_drop - $link_height}]
set link_x0    [expr {$middle - 2 * $link_width - $link_pin_gap - $halo}]
set link_x1    [expr {$link_x0 + $link_width + $link_pin_gap}]
set link_x2    [expr {$middle + $halo}]
set link_x3    [expr {$link_x2 + $link_width + $link_pin_gap}]

foreach {bank x orientation} [list \
        0 $link_x0 MX \
        1 $link_x1 MX \
        2 $link_x2 R180 \
        3 $link_x3 R180] {
    place_macro -macro_name [lindex $link_macros $bank] -orientation $orientation -location [list $x $link_y]
}

set halo_dbu [ord::microns_to_dbu $halo]
foreach name [concat $header_macros $meta_macros $prefix_macros $link_macros] {
    set inst [[ord::get_db_block] findInst $name]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_spacing -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West and east pins stay in the logic band below the macro row. core_clk
# sits at the middle of the south edge, under the clock tree root.
set band_top [expr {$row_bottom - $halo}]

place_pin -pin_name core_clk -layer M5 -pin_size {0.024 0.192} \
    -location [list [expr {$die_x1 / 2}] 0.096]
set_io_pin_constraint -pin_names {ing_* crd_*} -region left:$core_y0-$band_top
set_io_pin_constraint -pin_names {rel_*} -region right:$core_y0-$band_top
set_io_pin_constraint -pin_names {apb_* scan_* test_mode core_rst_n} -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
scan_swap

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $design_dir/pdn.tcl

check_macros
check_supplies
save_stage 2_floorplan
report_area 2_floorplan
