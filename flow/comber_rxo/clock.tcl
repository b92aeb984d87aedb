# ============================================================================
# clock.tcl
# Comber-RXO clock tree and post-tree repair
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/cts.tcl
source $flow_dir/lib/scan.tcl

load_stage 3_place
step_time "load"
separate_net_names
read_constraints $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en reaches every flop and clock gate, but repair skips it while case
# analysis holds it at 0. The case is lifted for one repair_design, which
# then builds its buffer tree, and the constraints are read again after the
# clock tree.
set_max_fanout 32 [current_design]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
detailed_placement
step_time "scan enable tree"

# ----------------------------------------------------------------------------
# Output buffers at the pins
# ----------------------------------------------------------------------------
# Placement repair leaves many outputs driven by a buffer far from the pin
# (98 of 240 over 10 um on run r15, up to 65 um). The timing model puts the
# port's load on that driver, so the delay of the load through the block's
# wire was missing from it, up to 11 ps. Each such output gets a buffer at
# its pin. The scan outputs are left to the chain stitch below.
proc distant_output_ports {limit} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]
            || [string match "$::scan_out_port*" [$bterm getName]]} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getBBox]
            set distance [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $x)
                                + abs(([$cell yMin] + [$cell yMax]) / 2 - $y)}]
            if {$distance > [ord::microns_to_dbu $limit]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

buffer_ports [distant_output_ports 10.0] BUFx4_ASAP7_75t_R $report_dir/4_cts_output_buffers.rpt
detailed_placement
step_time "output buffers"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder clones a gate whose loads lie far apart, unless the gate
# is fixed. The root gates are fixed where placement put them, so each stays
# one gate at the root of its branch.
fix_root_gates $clock_gate 4

# Each root gate drives its branch's first buffer, which an ICGx1 did with
# 98.6 ps of slew at SS on run r14, over the 75 ps clock-path limit. An
# ICGx4 gave 14 to 32 ps in a trial on the same placement.
set root_gate_master ICGx4_ASAP7_75t_SL
size_root_gates $clock_gate 4 $root_gate_master

set macro_clock_pins [detach_macro_clocks $core_clock]
repair_clock_inverters

# The constraints hold clock-path slew to 75 ps at every corner. The tree
# is built to 65 ps at SS, which leaves room for the routed wires.
configure_cts_characterization -max_slew 65e-12
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

check_root_gates $root_gate_master 4
attach_macro_clocks $macro_clock_pins
step_time "clock tree"

# Taps to the centre of their leaf buffers. On run r14 a tap whose leaf
# buffers sat 60 um away clocked them 118 ps late at FF, and the hold repair
# behind them put buffers on setup-critical paths. In a trial on run r14's
# placement this took the latest register clock from 444.6 to 411.5 ps at SS
# (99th percentile 413.9 to 392.8 ps).
center_clock_buffers [list {^clkbuf_[0-9]+_[0-9]+__f_}] 15.0

# The constraints drive each clock port with a BUFx2. On run r13 the port
# net ran from the pin to the root gates and the first tree buffer, and the
# port saw 80.1 ps of slew at TT, so a root-size buffer at each clock pin
# now takes the whole net.
set clock_port_terms [lmap name $clock_ports {[ord::get_db_block] findBTerm $name}]
buffer_ports $clock_port_terms $clock_root_buffer $report_dir/4_cts_clock_port_buffers.rpt
foreach term $clock_port_terms {
    foreach iterm [[$term getNet] getITerms] {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# Flops behind a leaf that the tree builder reaches through a long-wire
# buffer. Run r17 had two such leaves, each feeding eight u_release.r1_entry
# flops in the west from an east branch 160 um away, and one of those flops
# ended chain 8: as the scan_out[8] port register it was clocked 125 ps after
# the mean of the port registers at SS, over the port skew limit. No chain
# ends on such a flop.
proc late_leaf_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set long 0
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]} {
                set long 1
            }
        }
        if {!$long} {
            continue
        }
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set flops [[$iterm getInst] getName] 1
            }
        }
    }
    puts "flops behind leaves fed by long-wire buffers: [dict size $flops]"
    return $flops
}

step_time "taps, clock ports, legalization"
scan_restitch $report_dir/scan_chains.txt [late_leaf_flops]
step_time "scan restitch"

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_timing_summary 4_cts_tree
report_macro_clock_slew 4_cts_tree

step_time "tree reports"
scan_hold_buffers $hold_margin_cts BUFx2_ASAP7_75t_R $report_dir/4_cts_scan_hold.rpt
detailed_placement
estimate_parasitics -placement
step_time "scan hold buffers"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired without clock reconvergence pessimism removal. With it
# the timer kept 110,056 tags on run r09's tree against 2,032 without, each
# update took four times as long, and the repair had not ended after two
# hours (run r10). Without the credit setup is only more pessimistic. Hold
# is repaired with it.
repair_design
step_time "repair_design"
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin_cts
sta::set_crpr_enabled 1
step_time "setup repair"

# A hold buffer goes only where the path keeps the global route's setup
# margin after it. Run r14, without one, put four buffers in a row on paths
# into rel_prefix. In a trial on run r14's tree with the margin, 7,871
# buffers met hold with setup unchanged at -84.3 ps until legalization.
repair_timing -hold -hold_margin $hold_margin_cts -setup_margin $setup_margin_grt
step_time "hold repair"
detailed_placement
step_time "legalization"

# Legalizing about 8,000 hold buffers shifts the cells around them. In a
# trial on run r14's tree setup went from -84.3 to -134.7 ps at SS in that
# step alone, so setup is repaired again without removing buffers, and hold
# once more for what the resizing moved.
estimate_parasitics -placement
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin $setup_margin_cts -skip_buffer_removal
sta::set_crpr_enabled 1
step_time "setup repair after legalization"
repair_timing -hold -hold_margin $hold_margin_cts -setup_margin $setup_margin_grt
step_time "hold repair after legalization"
detailed_placement
optimize_mirroring
global_connect
step_time "legalization, mirroring"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/4_cts_check_placement.rpt
check_root_gates $root_gate_master 4
check_supplies

estimate_parasitics -placement
save_stage 4_cts
report_area 4_cts
report_timing_summary 4_cts
report_macro_clock_slew 4_cts
step_time "checks, save, reports"
