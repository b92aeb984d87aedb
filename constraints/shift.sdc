# ============================================================================
# shift.sdc
# Scan shift mode constraints of comber_rxo
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports in phase while shifting, so the two
# domains are timed as one. The lockup latch closing chain 15 covers their
# tree skew.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-path slew is held to 60 ps at TT. Cell-driven slew is 1.4 times
# larger at SS than at TT in the kit's buffer tables, and the wire part does
# not scale, so 75 ps at every corner keeps TT under 57 ps.
set_max_transition -clock_path 75 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronizers are bypassed, so the tester holds the
# resets directly
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro views are typical only, so their arcs carry 10%
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set east_outputs  [get_ports {rel_valid rel_hdr* rel_prefix* rel_ptr* rel_func* rel_slot* rel_class* rel_err}]
set other_outputs [get_ports {ing_ready crd_* apb_prdata* apb_pready apb_pslverr apb_irq scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 $east_outputs
set_load 6  $other_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# Scan. Chain 15 ends in the APB domain.
set scan_inputs [get_ports scan_in*]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_outputs [get_ports {scan_out[15]}]
set_input_delay  {*}$core_outside -max 4000 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_output_delay {*}$apb_outside  -max 4000 $apb_scan_outputs
set_output_delay {*}$apb_outside  -min 0    $apb_scan_outputs

# Every other port is held or observed by the tester at the shift rate
set core_inputs  [get_ports {ing_valid ing_hdr* ing_prefix* ing_ptr* ing_func* rel_ready* scan_en test_mode core_rst_n}]
set core_outputs [get_ports {ing_ready crd_* rel_valid rel_hdr* rel_prefix* rel_ptr* rel_func* rel_slot* rel_class* rel_err}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_rst_n}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$apb_outside  -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside  -min 0    $apb_inputs
set_output_delay {*}$apb_outside  -max 4000 $apb_outputs
set_output_delay {*}$apb_outside  -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# With test_mode held at 1 the reset synchronizers are bypassed, so
# core_rst_n reaches every reset multiplexer of the core domain and
# apb_rst_n every one of the APB domain. A reset while shifting would clear
# the chains, so the tester holds both resets deasserted from the first
# shift of a pattern to the last, and applies a reset only outside shift
# mode. Run r13's shift hold miss of 45.5 ps at the first synchronizer
# stages came from timing them as clocked inputs here.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# APB to core: while shifting every flop takes SI, so the functional paths
# from APB-domain flops into the core domain capture nothing. No scan hop
# runs that way: chain 15 passes from core_clk to apb_clk at its lockup latch
# and ends in the APB domain, and the other chains stay in the core domain.
# The core-to-APB direction, which holds the lockup hop, keeps its hold
# check. The paths keep the functional bound of one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# APB to core: no scan hop runs from apb_clk to core_clk, and the functional
# paths capture nothing while shifting, so they have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
