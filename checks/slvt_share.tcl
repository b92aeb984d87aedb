# ============================================================================
# slvt_share.tcl
# SLVT share of the standard cells
# ============================================================================

source [file join [file dirname [file normalize [info script]]] common.tcl]

set limit_pct 32.0
check_read slvt $check_odb

set cells 0
set slvt  0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![check_is_logic $inst]} {
        continue
    }
    incr cells
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    } elseif {![regexp {_ASAP7_75t_[LR]$} $master]} {
        lappend unknown $master
    }
}

# A cell of no known flavour would be counted wrongly either way
if {[llength $unknown]} {
    check_abort slvt "no threshold voltage known for [lsort -unique $unknown]"
}
if {$cells == 0} {
    check_abort slvt "$check_odb holds no standard cell"
}

set share [expr {100.0 * $slvt / $cells}]
check_result slvt [format "%.2f%%" $share] [format "<= %.0f%%" $limit_pct] [expr {$share <= $limit_pct}] \
    "$slvt of $cells cells in [file tail $check_odb]"

check_finish
