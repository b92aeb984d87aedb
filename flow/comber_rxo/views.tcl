# ============================================================================
# views.tcl
# Comber-RXO hand-off views from the final database
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

# VIEW_STEP is "layout" for the GDS, netlist, abstract, parasitics,
# functional constraints and model constraints, "shift" for the shift-mode
# constraints, or one corner for its timing model. A timing model is written
# in a session with only its own corner loaded, because with several corners
# the fast model takes the slow clock-to-output delays. OpenSTA keeps no
# second set of constraints that can be dropped, so each mode gets a session.
set view_step    $::env(VIEW_STEP)
set view_dir     $build_dir/views
set view_corners {ss tt ff}
file mkdir $view_dir

foreach corner $view_corners {
    if {![info exists liberty($corner)] || ![llength $liberty($corner)]} {
        utl::error FLW 40 "no Liberty for corner $corner"
    }
}
if {$view_step in $view_corners} {
    set corners [list $view_step]
} elseif {$view_step in {layout shift}} {
    set corners $view_corners
} else {
    utl::error FLW 43 "VIEW_STEP is $view_step, not layout, shift or one of $view_corners"
}

proc check_written {paths} {
    foreach path $paths {
        if {![file exists $::view_dir/$path] || ![file size $::view_dir/$path]} {
            utl::error FLW 41 "$path was not written"
        }
    }
}

# ----------------------------------------------------------------------------
# GDS, netlist and abstract
# ----------------------------------------------------------------------------
if {$view_step eq "layout"} {
    load_stage 6_final
    file copy -force $build_dir/6_final.gds $view_dir/$design_name.gds
    write_verilog $view_dir/$design_name.v
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # The kit has one set of extraction rules (rcx_patterns.rules holds a
    # single model, no process corners), so the ss, tt and ff SPEF files are
    # the same extraction under the three corner names. Each file says so in
    # a comment line after its header.
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set extracted $view_dir/extracted.spef
    write_spef $extracted

    foreach corner $view_corners {
        set source [open $extracted]
        set target [open $view_dir/${design_name}_$corner.spef w]
        while {[gets $source line] >= 0} {
            puts $target $line
            if {[string match {\*L_UNIT *} $line]} {
                puts $target "// $corner: the kit's single set of extraction rules, the same extraction as the other corners"
                break
            }
        }
        fcopy $source $target
        close $source
        close $target
    }
    file delete $extracted
    read_spef $view_dir/${design_name}_ss.spef

    # ------------------------------------------------------------------------
    # Functional constraints
    # ------------------------------------------------------------------------
    # Read on the extracted parasitics with the clock tree propagated, so
    # that the port budgets are written against the same mean clock arrival
    # as the final timing
    set ::clock_tree_built 1
    read_constraints $sdc_func
    write_sdc -no_timestamp $view_dir/${design_name}_func.sdc

    # ------------------------------------------------------------------------
    # Model constraints
    # ------------------------------------------------------------------------
    # The models carry no driving cell: on a data port its delay would count
    # into every setup and hold arc (hold read too optimistically at the
    # top), and on a clock port into every clock arc, where the top adds its
    # own tree. Each port takes instead the transition that its driving cell
    # gives at that corner, so that the models see the edges of the block's
    # own sign-off.
    set channel [open $sdc_func]
    set lines [split [read $channel] \n]
    close $channel
    set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength [lsearch -all -regexp $lines {set_driving_cell|set_drive\s}]]} {
        utl::error FLW 44 "$sdc_func sets a drive that the model constraints cannot remove"
    }

    foreach corner $view_corners {
        set model_sdc $view_dir/model_$corner.sdc
        set channel [open $model_sdc w]
        puts $channel [join $lines \n]
        puts $channel "# Transitions of the removed driving cells at $corner"
        foreach port [all_inputs] {
            set name [get_full_name $port]
            utl::redirectStringBegin
            report_slews -scenes $corner -digits 3 $port
            set text [string trim [utl::redirectStringEnd]]
            if {![regexp {^\S+ \^ ([\d.]+):([\d.]+) v ([\d.]+):([\d.]+)$} $text -> rise_min rise_max fall_min fall_max]} {
                utl::error FLW 45 "no slews for $name at $corner: $text"
            }
            foreach {edge side value} [list rise min $rise_min rise max $rise_max fall min $fall_min fall max $fall_max] {
                puts $channel "set_input_transition -$edge -$side $value \[get_ports {$name}\]"
            }
        }
        close $channel
    }

    check_written [concat $design_name.gds $design_name.v $design_name.lef ${design_name}_func.sdc \
                       [join [lmap corner $view_corners {list ${design_name}_$corner.spef model_$corner.sdc}]]]
    puts "layout views written to $view_dir"
    exit
}

# ----------------------------------------------------------------------------
# Shift-mode constraints
# ----------------------------------------------------------------------------
if {$view_step eq "shift"} {
    load_stage 6_final
    read_spef $view_dir/${design_name}_ss.spef
    set ::clock_tree_built 1
    read_constraints $sdc_shift
    write_sdc -no_timestamp $view_dir/${design_name}_shift.sdc
    check_written ${design_name}_shift.sdc
    puts "shift constraints written to $view_dir"
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# The model is timed on the hand-off netlist and its corner's SPEF, so that
# its ports are exactly the netlist's. The database also holds the supply
# pins, which the model would list as signal inputs.
set corner $view_step
check_written [list $design_name.v ${design_name}_$corner.spef model_$corner.sdc]

load_netlist $view_dir/$design_name.v

# The constraints go in before the parasitics. Read the other way round,
# the nets reduced while the constraints were read keep their port loads,
# and the model counts each output load twice (35 ps on crd_valid at ss).
set ::clock_tree_built 1
read_constraints $view_dir/model_$corner.sdc
read_spef $view_dir/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner $view_dir/${design_name}_$corner.lib
check_written ${design_name}_$corner.lib
puts "timing model written to $view_dir/${design_name}_$corner.lib"
