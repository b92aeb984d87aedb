# ============================================================================
# func.sdc
# Functional mode constraints of comber_rxo
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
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
# Functional mode: scan flops take D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronizers are in the reset path
set_case_analysis 0 [get_ports test_mode]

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

# West: transaction layer
set west_inputs  [get_ports {ing_valid ing_hdr* ing_prefix* ing_ptr* ing_func*}]
set west_outputs [get_ports {ing_ready crd_valid crd_class*}]
set_input_delay  {*}$core_outside -max 470 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 470 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# East: router across the channel
set east_inputs [get_ports rel_ready*]
set_input_delay  {*}$core_outside -max 590 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 590 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# South: APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# South: scan and test, idle in this mode. Chain 15 ends in the APB domain.
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_scan_outputs [get_ports {scan_out[15]}]
set_input_delay  {*}$core_outside -max 470 $test_inputs
set_input_delay  {*}$core_outside -min 0   $test_inputs
set_output_delay {*}$core_outside -max 470 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_output_delay {*}$apb_outside  -max 470 $apb_scan_outputs
set_output_delay {*}$apb_outside  -min 0   $apb_scan_outputs

# South: resets. The zero delay only names their clock, and the bounds below
# time them.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside  0 [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n has no phase relation to core_clk and reaches only the first
# flop of its synchronizer. Its wire is bounded to one core_clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]

# core_rst_n: a synchronized input has no hold relation
set_false_path -hold -from [get_ports core_rst_n]

# apb_rst_n has no phase relation to apb_clk and reaches only the first flop
# of its synchronizer. It gets the same bound as core_rst_n.
set_max_delay 1176 -ignore_clock_latency -from [get_ports apb_rst_n]

# apb_rst_n: a synchronized input has no hold relation
set_false_path -hold -from [get_ports apb_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# APB to core: the request bit goes through a synchronizer and the held
# address and data are qualified by it. One core_clk period bounds the skew
# between them.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]

# APB to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB: the acknowledge, interrupt and applied reset go through
# synchronizers and the read data is held while the acknowledge is high
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Core to APB: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
