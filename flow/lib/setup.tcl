# ============================================================================
# setup.tcl
# ASAP7 kit setup shared by every flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and threads
# ----------------------------------------------------------------------------
set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set repo_dir     [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# Pinned so that placement and repair give the same result on every machine
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# Synthesis maps every cell, flops and clock gates included, to LVT. Repair
# may move cells to RVT or SLVT.
set vt_synth LVT
set vt_flow  {LVT RVT SLVT}
set vt_tag   {LVT L RVT R SLVT SL}

# ----------------------------------------------------------------------------
# Corners and Liberty
# ----------------------------------------------------------------------------
proc kit_liberty {vt corner} {
    set files {}
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $::lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $files
}

# Setup is repaired at ss and hold at ff. The tt list serves power and views.
set corners {ss ff}
foreach {corner kit_corner} {ss SS ff FF tt TT} {
    set liberty($corner) {}
    foreach vt $vt_flow {
        lappend liberty($corner) {*}[kit_liberty $vt $kit_corner]
    }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flow {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
set macro_lefs {}
set macros     {}

# Macro views are typical only, so the same Liberty serves every corner
proc add_macros {names} {
    foreach name $names {
        lappend ::macros $name
        lappend ::macro_lefs $::lef_dir/$name.lef
        foreach corner [array names ::liberty] {
            lappend ::liberty($corner) $::lib_dir/$name.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------
set kit_cells {}
foreach path $liberty(ss) {
    set channel [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    foreach {- name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]] {
        lappend kit_cells $name
    }
    close $channel
}

set layout_cells {}
foreach path $cell_lefs {
    set channel [open $path]
    foreach {- name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $channel]] {
        dict set layout_cells $name 1
    }
    close $channel
}

# Fractional drives (*xp*, *x1p*) are removed for pin access, as the
# platform does. The flops without a scan twin (DFFHQx4, DFFLQx4) and the one
# with an asynchronous set and reset go too, so that every flop can be
# swapped for an SDFH. SDFH* and ICG* stay: scan and clock gating use them.
set dont_use_cells {}
foreach name $kit_cells {
    if {[string match *xp* $name] || [string match *x1p* $name]
            || ![dict exists $layout_cells $name]
            || [regexp {^(DFFHQx4|DFFLQx4|DFFASRHQNx1)_} $name]} {
        lappend dont_use_cells $name
    }
}

set tie_high_cell "TIEHIx1_ASAP7_75t_[dict get $vt_tag $vt_synth] H"
set tie_low_cell  "TIELOx1_ASAP7_75t_[dict get $vt_tag $vt_synth] L"
set clock_gate    ICGx1_ASAP7_75t_[dict get $vt_tag $vt_synth]
set lockup_latch  DLLx1_ASAP7_75t_[dict get $vt_tag $vt_synth]

# ----------------------------------------------------------------------------
# Stage margins (ps)
# ----------------------------------------------------------------------------
# Each stage repairs to its margin, which is also the most slack it may lose
# to the next stage.
set setup_margin_synth 150   ;# wires and placement still to come
set setup_margin_place  80   ;# clock tree skew and latency
set setup_margin_cts    40   ;# global route parasitics
set setup_margin_grt    20   ;# detailed route parasitics
set setup_margin_route  20   ;# extraction at sign-off

set hold_margin_synth    0   ;# ideal clocks, not judged
set hold_margin_place   20   ;# clock tree skew
set hold_margin_cts     20   ;# global route parasitics
set hold_margin_grt     15   ;# detailed route parasitics
set hold_margin_route   10   ;# extraction and flat timing at the top

# ----------------------------------------------------------------------------
# OpenROAD session
# ----------------------------------------------------------------------------
proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach path $::liberty($corner) {
            read_liberty -corner $corner $path
        }
    }
}

# Needs a linked design. The block's layer_rc.tcl, written by layer_rc.py
# from an extracted layout, gives the layer and wire RC, and stops the flow
# when the tech LEF or the extraction rules have changed since its fit.
# The kit's setRC.tcl is read first, for M1, and serves alone without a fit,
# with the clock tree on M5. M8 and
# M9 resistance always comes from the kit's extraction rules, because the
# power grid analysis stops without it (PSM-0021). LAYER_RC names another
# fit for a trial.
proc apply_kit_settings {} {
    set_dont_use $::dont_use_cells

    set channel [open $::platform_dir/rcx_patterns.rules]
    set rules [read $channel]
    close $channel
    foreach {layer number} {M8 8 M9 9} {
        if {![regexp "Metal $number RESOVER 0\\s+DIST\[^\\n\]*\\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
            error "no resistance for $layer in the kit's extraction rules"
        }
        set_layer_rc -layer $layer -resistance $resistance
    }

    set fit $::design_dir/layer_rc.tcl
    if {[info exists ::env(LAYER_RC)]} {
        set fit [file normalize $::env(LAYER_RC)]
    }
    source $::platform_dir/setRC.tcl
    if {![file exists $fit]} {
        set_wire_rc -clock -layer M5
        return
    }
    uplevel #0 [list source $fit]
    foreach {name path} [list tech $::tech_lef rules $::platform_dir/rcx_patterns.rules] {
        set sum [lindex [exec sha256sum $path] 0]
        if {$sum ne [set ::layer_rc_${name}_sha256]} {
            error "$fit was fitted for another $name file than $path: run flow/lib/layer_rc.py again"
        }
    }
}

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
# DESIGN names the block folder under flow/. Without it, the only block
# folder present is taken.
if {[info exists ::env(DESIGN)]} {
    set design_dir $flow_dir/$::env(DESIGN)
} else {
    set design_dir [glob -types d -directory $flow_dir *]
    set design_dir [lsearch -all -inline -not $design_dir $flow_dir/lib]
    if {[llength $design_dir] != 1} {
        error "set DESIGN to one of: [lmap path $design_dir {file tail $path}]"
    }
    set design_dir [lindex $design_dir 0]
}
source $design_dir/setup.tcl
