# ============================================================================
# synth.tcl
# Yosys synthesis to the ASAP7 cell list
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# BUILD_DIR, RTL_LIST and TOP may point synthesis elsewhere
if {[info exists ::env(RTL_LIST)]} {
    set rtl_list [file normalize $::env(RTL_LIST)]
}
if {[info exists ::env(TOP)]} {
    set design_name $::env(TOP)
}
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir $repo_dir/build/$design_name
}
set report_dir $build_dir/reports
file mkdir $report_dir

set vt_suffix    [dict get $vt_tag $vt_synth]
set synth_lib    [kit_liberty $vt_synth SS]
set macro_lib    [lmap name $macros {file join $lib_dir $name.lib}]
set dont_use     [concat {*}[lmap name $dont_use_cells {list -dont_use $name}]]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach path [concat $synth_lib $macro_lib] {
    yosys read_liberty -lib $path
}

# A kept module is read apart from the rest, which read_slang would flatten,
# and keeps its own module until ABC is done. The clock gate module stays a
# black box here and becomes the kit's ICG below.
foreach {module path} $synth_kept_modules {
    yosys read_verilog -sv $repo_dir/$path
}
set parameters [concat {*}[dict values [dict map {name value} $synth_parameters {list -G $name=$value}]]]
set black_boxes [concat {*}[lmap module [concat $clock_gate_module [dict keys $synth_kept_modules]] {list --blackboxed-module $module}]]
yosys read_slang --top $design_name {*}$parameters \
    --threads $num_threads -D SYNTHESIS --ignore-assertions \
    {*}$black_boxes \
    --dir-prefix $repo_dir/ --dir-prefix [file dirname $rtl_list]/ \
    -f $rtl_list
yosys hierarchy -check -top $design_name
foreach module [dict keys $synth_kept_modules] {
    yosys setattr -mod -set keep_hierarchy 1 *$module*
}
yosys setattr -set keep 1 {*}[lmap name $macros {string cat t:$name}]

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------
yosys synth -top $design_name -flatten -noabc -run :fine

# Registers are synchronous, and a latch may only sit in the clock gate,
# which is still a black box
yosys select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
yosys select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre

# Parallel prefix carries in place of the ripple adder and no FA/HA map
yosys synth -top $design_name -noabc -extra-map +/choices/kogge-stone.v -run fine:check

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
yosys splitnets
yosys rename -wire -move-to-cell t:*DFF*

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
set gate_map $build_dir/clock_gate_map.v
set channel [open $gate_map w]
lassign $clock_gate_ports clock_port enable_port test_port gated_port
puts $channel "module $clock_gate_module (input $clock_port, input $enable_port, input $test_port, output $gated_port);"
puts $channel "  $clock_gate _TECHMAP_REPLACE_ (.CLK($clock_port), .ENA($enable_port), .SE($test_port), .GCLK($gated_port));"
puts $channel "endmodule"
close $channel
yosys techmap -map $gate_map t:$clock_gate_module
yosys delete =$clock_gate_module

# Every gate keeps its test enable on the scan enable
set gates [lindex [yosys tee -q -s result.string select -count t:$clock_gate] 0]
yosys select -assert-count $gates w:$scan_enable %co1:+\[SE\] t:$clock_gate %i

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# DFFHQNx1 and x2 only. DFFHQx4 would be the default pick, and it has no
# scan twin.
yosys dfflibmap -liberty [lindex $synth_lib end] {*}$dont_use \
    -dont_use DFFHQNx3_* -dont_use DFFL* -dont_use SDF* -dont_use ICG*
yosys opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
yosys setundef -zero

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_suffix"
puts $channel "set_load 4"
close $channel

# ABC sees no uncertainty, derate or wire, so its target is the main clock's
# period less the uncertainty and the synthesis margin, over the late derate
set channel [open $sdc_func]
set constraints [read $channel]
close $channel
if {![regexp "create_clock\\s+-name\\s+$core_clock\\s+-period\\s+(\\d+)" $constraints -> period]
        || ![regexp {set_clock_uncertainty\s+-setup\s+(\d+)} $constraints -> uncertainty]} {
    error "no $core_clock period or setup uncertainty in $sdc_func"
}
set abc_target [expr {round(($period - $uncertainty - $setup_margin_synth) / 1.05)}]

# Delay mapping, then buffering and sizing against the target. Commas stand
# for blanks in an inline script.
set abc_script "+strash;dch;map,-B,0.9,{D};topo;buffer,-c;upsize,-c,{D};dnsize,-c,{D};stime,-c"
yosys abc -script $abc_script -constr $constraint_file -D $abc_target \
    {*}[concat {*}[lmap path $synth_lib {list -liberty $path}]] {*}$dont_use

# One flat netlist for the later stages
foreach module [dict keys $synth_kept_modules] {
    yosys setattr -mod -unset keep_hierarchy *$module*
}
yosys flatten

yosys splitnets
yosys opt_clean -purge
yosys hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
yosys insbuf -buf BUFx2_ASAP7_75t_$vt_suffix A Y

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
yosys check -assert -mapped
yosys select -assert-none {*}[lmap name $dont_use_cells {string cat t:$name}]
yosys select -assert-none t:DFFHQNx3_* t:SDF* t:DFFL*

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set liberty_args [concat {*}[lmap path [concat $synth_lib $macro_lib] {list -liberty $path}]]
yosys tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args

set standard_cells t:*
foreach name $macros {
    lappend standard_cells t:$name %d
}
set cells  [lindex [yosys tee -q -s result.string select -count {*}$standard_cells] 0]
set flops  [lindex [yosys tee -q -s result.string select -count t:DFFHQN*] 0]
set blocks [lindex [yosys tee -q -s result.string select -count {*}[lmap name $macros {string cat t:$name}]] 0]
set area   [yosys tee -q -s result.string stat {*}$liberty_args {*}$standard_cells]
if {![regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $area -> cell_area]} {
    error "no chip area in the statistics"
}

set channel [open $report_dir/synth_stat.txt a]
puts $channel ""
puts $channel [format "%-22s %10d" "standard cells" $cells]
puts $channel [format "%-22s %10d" "flops" $flops]
puts $channel [format "%-22s %10d" "clock gates" $gates]
puts $channel [format "%-22s %10d" "macros" $blocks]
puts $channel [format "%-22s %10.1f" "cell area (um2)" $cell_area]
puts $channel [format "%-22s %10d" "ABC target (ps)" $abc_target]
close $channel

yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
