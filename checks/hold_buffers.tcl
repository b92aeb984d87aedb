# ============================================================================
# hold_buffers.tcl
# Area of hold repair buffers against cell area
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

# repair_timing -hold names its buffers hold<N>
set pattern   [check_setting HOLD_PATTERN hold*]
set limit_pct 10.0
check_read hold_buffers $check_odb

set cell_area 0.0
set hold_area 0.0
set holds     0
set strangers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![check_is_logic $inst]} {
        continue
    }
    set area [check_area $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [$inst getName]]} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            lappend strangers "[string map {\\ {}} [$inst getName]] ($master)"
            continue
        }
        set hold_area [expr {$hold_area + $area}]
        incr holds
    }
}

# The pattern must find buffers and nothing else
if {[llength $strangers]} {
    check_abort hold_buffers "the pattern $pattern also matches cells that are no buffer: [join [lrange $strangers 0 4] {, }]"
}

# Hold repair always inserts some buffers in this block, so none found means
# a wrong pattern or a database from before the repair
if {$holds == 0} {
    check_abort hold_buffers "no buffer in [file tail $check_odb] matches $pattern"
}
if {$cell_area == 0.0} {
    check_abort hold_buffers "$check_odb holds no standard cell"
}

set share [expr {100.0 * $hold_area / $cell_area}]
check_result hold_buffers [format "%.2f%%" $share] [format "< %.0f%%" $limit_pct] [expr {$share < $limit_pct}] \
    [format "%d buffers named %s, %.1f of %.1f um2 in %s" $holds $pattern $hold_area $cell_area [file tail $check_odb]]

check_finish
