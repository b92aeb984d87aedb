# ============================================================================
# eco.tcl
# Comber-RXO timing ECO on the routed block
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source $flow_dir/lib/route.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/cts.tcl

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints $sdc_func
route_layers

# Extraction drops the router's patches, so the routed stage's own SPEF is
# read instead of extracting again
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_2_route.spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read. Read before the
# parasitics, they chose another register, and run r20's final layout read
# hold at FF on scan_in[7] as +7.5 ps, where sign-off and this order read
# -3.6 ps.
read_constraints $sdc_func
report_timing_summary 5_3_eco_entry

set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set hold_slack  [expr {min($hold_slack, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]])}]

# Slew and capacitance against the Liberty limits, which sign-off judges too.
# The global route's repair_design saw only estimated wires.
proc report_electrical {name} {
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set channel [open $::report_dir/${name}_electrical.rpt w]
    puts $channel [format "%-28s %12d" "max slew violations" $slew]
    puts $channel [format "%-28s %12d" "max capacitance violations" $capacitance]
    close $channel
    puts [exec cat $::report_dir/${name}_electrical.rpt]
    return [expr {$slew + $capacitance}]
}
set electrical [report_electrical 5_3_eco_entry]

# Clock-path slew: the constraints' limit, the repair's target and the wire
# length beyond which a pin gets a buffer halfway (see the repair below)
set clock_slew_limit   75
set clock_slew_target  65
set clock_split_length 40
lassign [report_clock_slew 5_3_eco_entry $clock_slew_target $clock_slew_limit] clock_entry_over -
set ports_to_buffer [unbuffered_ports]

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The resizer removes the wires of the nets whose cells it swaps (8,680 nets
# in run r13), so this session's database is thrown away. Its changes are
# written to a list, and a fresh session (eco_apply.tcl) applies them to the
# routed database by odb: threshold swaps keep every wire, and only nets
# whose pins changed are routed again, around new cells that are legalized
# with every other cell locked. Without the global router's incremental mode
# the first swap stopped the session with a segmentation fault in
# GlobalRouter::addDirtyNet.
#
# Ports without a buffer, slew and capacitance are repaired first, since the
# resizer cannot rebuild a net's parasitics from the global routes once a
# timing repair has run and the net then changes (RSZ-0074). Setup follows,
# by threshold swaps and then by any move, without clock reconvergence
# pessimism removal as at the earlier stages, and hold last, at SS and FF. An incremental route of 1,481 changed nets did
# not end in run r13 (record r13, section 1). The moves are now routed with
# the whole block, from its global routes, but the repair judged them on the
# routed parasitics, so that part is still meant for a few dozen cells. When
# it changes more than eco_max_nets nets, only the threshold swaps are
# applied, with a warning, and the rest stays open.
set eco_max_nets 300

set changed [expr {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || $clock_entry_over > 0
                   || [llength $ports_to_buffer]}]
if {!$changed} {
    puts "no violation after routing, no ECO"
    set channel [open $build_dir/5_3_eco_changes.txt w]
    puts $channel "# Netlist changes of an ECO repair: none"
    close $channel
    set ::env(ECO_SCOPE) threshold
    exec openroad -exit -no_init -threads [ord::thread_count] $flow_dir/$design_name/eco_apply.tcl >@ stdout 2>@ stderr
    exit
}

set snapshot [routing_snapshot]
set footprints [footprint_snapshot]
global_route -start_incremental

buffer_ports $ports_to_buffer BUFx4_ASAP7_75t_R $report_dir/5_3_eco_port_buffers.rpt
unset_case_analysis [get_ports [list $test_mode_port $scan_enable]]
repair_design
read_constraints $sdc_func

# The constraints hold clock-path slew to 75 ps, and the tree was built to
# 65 ps. Routed clock pins over 65 ps on this extraction are repaired, since
# the slew at the far end of a long clock wire depends on how its RC tree is
# reduced, and readings of one long wire differ by more than those of a
# short one. Pins beyond clock_split_length of wire from a buffer get a new
# buffer fed from the net above it, pins of a far clock gate a buffer in
# series only when over the 75 ps limit (otherwise they are reported), and
# nearer pins a larger driver (repair_clock_slew).
set clock_pins_over [repair_clock_slew $clock_slew_target $clock_slew_limit $clock_buffers $clock_split_length \
                         $report_dir/5_3_eco_clock_slew_repair.rpt]

# Threshold swaps keep every wire, so they repair to a wider margin than the
# moves that need a route. On run r17 the route of the ECO's 36 changed nets
# rerouted others across the die, and the worst path lost 17.6 ps after the
# repair had reached +5.3 ps. The other moves repair to 10 ps and hold to
# 5 ps, since the block is routed again in detail after them: a full route
# from the same guides moved slack by up to 7 ps on an ASAP7 block (signoff
# help closing, "asap7, at 20,000 cells and more"), and
# on run r20 hold at sign-off read 10.3 ps from the ECO's own figure.
sta::set_crpr_enabled 0
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_last_gasp
report_changes $footprints 5_3_eco_swaps
repair_timing -setup -setup_margin 10 -skip_buffer_removal
sta::set_crpr_enabled 1
repair_timing -hold -hold_margin 5 -skip_buffer_removal
report_changes $footprints 5_3_eco
legalize_changed $footprints

set nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && (![dict exists $snapshot [$net getName]]
                              || [dict get $snapshot [$net getName]] ne [net_signature $net])} {
        incr nets
    }
}
puts "nets changed by the repair: $nets"
set ::env(ECO_SCOPE) all
if {$nets > $eco_max_nets} {
    utl::warn FLW 71 "the ECO's repair changed $nets nets, more than $eco_max_nets: threshold swaps only"
    set ::env(ECO_SCOPE) threshold
}
eco_write_changes $footprints $snapshot $build_dir/5_3_eco_changes.txt

# Threshold swaps alone when the route of new and resized cells fails. The
# failed session's log is kept beside the stage log, and its error lines are
# copied into the stage log as a warning, so that the stage fails only if
# the swaps fail too.
set apply [list openroad -exit -no_init -threads [ord::thread_count] $flow_dir/$design_name/eco_apply.tcl]
if {$::env(ECO_SCOPE) eq "all"} {
    set side $build_dir/logs/5_3_eco_all.log
    set failed [catch {exec {*}$apply > $side 2>@1} message]
    set channel [open $side]
    set text [read $channel]
    close $channel
    if {!$failed} {
        puts -nonewline $text
        exit
    }
    regsub -all -line {^\[ERROR } $text {[failed ECO route, error } text
    regsub -all -line {^(ERROR:|Error:)} $text {failed ECO route, \1} text
    puts -nonewline $text
    utl::warn FLW 72 "the ECO's route of new and resized cells failed (log $side): threshold swaps only"
    set ::env(ECO_SCOPE) threshold
}
exec {*}$apply >@ stdout 2>@ stderr
exit
