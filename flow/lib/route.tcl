# ============================================================================
# route.tcl
# Routing layers, incremental legalization and parasitics
# ============================================================================

# Every signal layer keeps the platform's quarter of its tracks in reserve,
# which the detailed router needs. With the link register files in a 2 x 2
# cluster this overflowed beside the cluster (record r08), and with no reserve
# above M3 the global route passed but the detailed route kept thousands of
# violations there (record r10). With the files in a row, a global route of
# the global placement with 0.25 everywhere left 1 overflowing gcell
# (record r11).
set route_adjustments {M2-M7 0.25}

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

# ----------------------------------------------------------------------------
# Changes on a routed design
# ----------------------------------------------------------------------------
# Each net's pins with their instance's location and master, to find the
# nets that an ECO touched. Pin swaps, clones and removed buffers move pins
# between nets of instances that stay where they are, so nets are compared,
# not instances.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

proc routing_snapshot {} {
    set snapshot {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set snapshot [$net getName] [net_signature $net]
        }
    }
    return $snapshot
}

# The wires of every new or changed net are removed, so that the detailed
# router routes those nets again from their new guides
proc destroy_changed_wires {snapshot} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [net_signature $net]} {
            continue
        }
        dict set nets $name $net
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets to route again: [dict size $nets]"
    return [dict size $nets]
}
