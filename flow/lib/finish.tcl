# ============================================================================
# finish.tcl
# Fill and GDS streaming with KLayout
# ============================================================================

# The placer fills each gap with fillers of its neighbours' threshold
# voltage, so every flavour that the flow uses needs its own; with the LVT
# fillers alone it stops on the first RVT gap (DPL-0050)
set fill_cells {}
foreach vt $vt_flow {
    foreach name {FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_[dict get $vt_tag $vt]
    }
}

set gds_files {}
foreach vt $vt_flow {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tag $vt]_220121a.gds
}

# ----------------------------------------------------------------------------
# KLayout technology
# ----------------------------------------------------------------------------
# The platform's .lyt names its LEF relative to the DEF folder, and a DEF
# read elsewhere then loses its vias with only a warning. The copy written
# here names every LEF by its full path.
proc write_klayout_tech {path} {
    set channel [open $::platform_dir/KLayout/asap7.lyt]
    set template [read $channel]
    close $channel
    set lefs ""
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
        append lefs "<lef-files>$lef</lef-files>"
    }
    if {![regsub {<lef-files>.*?</lef-files>} $template $lefs technology]} {
        utl::error FLW 50 "no LEF entry in the platform's KLayout technology"
    }
    set channel [open $path w]
    puts -nonewline $channel $technology
    close $channel
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# ORFS's def2stream.py merges the DEF with the cell GDS and reports any cell
# left without a layout
proc stream_gds {name} {
    set def  $::build_dir/$name.def
    set gds  $::build_dir/$name.gds
    set tech $::build_dir/$name.lyt
    set log  $::build_dir/logs/${name}_gds.log

    file mkdir [file dirname $log]
    write_def $def
    write_klayout_tech $tech
    file delete -force $gds

    set failed [catch {
        exec env GDS_ALLOW_EMPTY=$::gds_allow_empty klayout -zz \
            -rd design_name=$::design_name \
            -rd in_def=$def \
            -rd in_files=[join $::gds_files " "] \
            -rd seal_file= \
            -rd out_file=$gds \
            -rd tech_file=$tech \
            -rd layer_map= \
            -r $::env(FLOW_HOME)/util/def2stream.py >& $log
    } message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    # The DEF is in 1 nm and the kit's GDS in 0.25 nm. KLayout warns about the
    # finer grid, which loses nothing.
    set problems {}
    foreach line [split $text \n] {
        if {[regexp {\[ERROR\]|ERROR:|Warning} $line]
                && ![string match "*DEF UNITS does not match reader DBU*" $line]} {
            lappend problems $line
        }
    }
    if {$failed || [llength $problems] || ![file exists $gds] || [file size $gds] == 0} {
        utl::error FLW 51 "GDS streaming failed, see $log:\n[join [lrange $problems 0 9] \n]\n$message"
    }
    puts "GDS written: $gds ([file size $gds] bytes)"
}
