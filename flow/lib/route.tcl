# ============================================================================
# route.tcl
# Routing layers, incremental legalization and parasitics
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
proc route_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layers adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# ----------------------------------------------------------------------------
# Legalization on a routed design
# ----------------------------------------------------------------------------
# Cells moved or added by repair get their global routes again, with the
# layer choice of the first route
proc legalize_routed {{congestion_report {}}} {
    global_route -start_incremental
    detailed_placement
    if {$congestion_report eq {}} {
        global_route -end_incremental -resistance_aware
    } else {
        file delete -force $congestion_report
        global_route -end_incremental -resistance_aware -congestion_report_file $congestion_report
    }
}

# Gcells that a congestion report lists as overflowing; no report means none
proc overflow_count {congestion_report} {
    if {![file exists $congestion_report]} {
        return 0
    }
    set channel [open $congestion_report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. The SPEF is read for each corner,
# since one read serves only the first corner's delays.
proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}
