# ============================================================================
# views.tcl
# Comber-RXO hand-off views from the final database
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

# VIEW_CORNER is "layout" for the netlist, abstract, parasitics and
# constraints, or one corner for its timing model. A timing model is written
# in a session with only its own corner loaded, because with several corners
# the fast model takes the slow clock-to-output delays.
set view_corner $::env(VIEW_CORNER)
set view_dir    $build_dir/views
file mkdir $view_dir

if {$view_corner ne "layout"} {
    if {![info exists liberty($view_corner)] || ![llength $liberty($view_corner)]} {
        utl::error FLW 40 "no Liberty for corner $view_corner"
    }
    set corners [list $view_corner]
}
load_stage 6_final

# ----------------------------------------------------------------------------
# Netlist, abstract, parasitics, constraints
# ----------------------------------------------------------------------------
if {$view_corner eq "layout"} {
    read_constraints $sdc_func
    write_verilog $view_dir/$design_name.v
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    write_sdc -no_timestamp $view_dir/$design_name.sdc

    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $view_dir/$design_name.spef

    foreach path [list $design_name.v $design_name.lef $design_name.sdc $design_name.spef] {
        if {![file size $view_dir/$path]} {
            utl::error FLW 41 "$path was not written"
        }
    }
    puts "views written to $view_dir"
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# The driving cells are left out of the model's constraints, because the
# model would count the port driver into every arc and the top would read
# hold from the block too optimistically.
set channel [open $sdc_func]
set lines [split [read $channel] \n]
close $channel
set model_sdc $view_dir/model.sdc
set channel [open $model_sdc w]
puts $channel [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
close $channel

set ::clock_tree_built 1
read_constraints $model_sdc
if {![file exists $view_dir/$design_name.spef]} {
    utl::error FLW 42 "run the layout views first, $view_dir/$design_name.spef is missing"
}
read_spef $view_dir/$design_name.spef
write_timing_model -library_name ${design_name}_$view_corner $view_dir/${design_name}_$view_corner.lib
puts "timing model written to $view_dir/${design_name}_$view_corner.lib"
