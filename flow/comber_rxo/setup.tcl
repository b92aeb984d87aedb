# ============================================================================
# setup.tcl
# Comber-RXO block settings
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name comber_rxo
set num_slots   12
set rtl_list    $repo_dir/rtl/files.f

add_macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

# The kit ships no layout for the fakeram and fakeregfile macros, so their
# cells stay empty in the GDS
set gds_allow_empty fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The transfer select is read apart from the rest and keeps its own module
# until ABC is done, so that rel_ready meets only the select in front of the
# east registers
set synth_parameters   [list NUM_SLOTS $num_slots]
set synth_kept_modules {crx_output_select rtl/crx_output_select.sv}
set clock_gate_module  crx_clock_gate
set clock_gate_ports   {clk enable test_enable gated_clk}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on M7 and below, M8 and M9 carry the supply mesh
set signal_layers M2-M7
set clock_layers  M4-M7

# Every signal layer keeps the platform's quarter of its tracks in reserve,
# which the detailed router needs. With the link register files in a 2 x 2
# cluster this overflowed beside the cluster (record r08), and with no reserve
# above M3 the global route passed but the detailed route kept thousands of
# violations there (record r10). With the files in a row, a global route of
# the global placement with 0.25 everywhere left 1 overflowing gcell
# (record r11).
set route_adjustments {M2-M7 0.25}

# ----------------------------------------------------------------------------
# Clocks, resets and constraints
# ----------------------------------------------------------------------------
set core_clock   core_clk
set apb_clock    apb_clk
set clock_ports  [list $core_clock $apb_clock]
set async_inputs {core_rst_n apb_rst_n}

set sdc_func  $repo_dir/constraints/func.sdc
set sdc_shift $repo_dir/constraints/shift.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The APB-domain flops close chain 15, whose scan_out the constraints time
# against apb_clk.
set scan_enable    scan_en
set test_mode_port test_mode
set scan_in_port   scan_in
set scan_out_port  scan_out
set scan_chains    16
set scan_apb_chain 15
set scan_balance   0.05

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# The link chase runs from the register files across the four banks to the
# macro address pins, so its wires grow more than usual after placement.
set setup_margin_place 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Macro clock pins more than 20 um from their branch point get a second
# buffer beside the pin. Hanging the macros on shared leaf nets gave 188 ps
# of slew (run r07), and one buffer at the pin fed from the leaves' feed net
# stretched that net by up to 70 um and cost its leaf buffers 243.7 ps with
# global route parasitics (run r09).
set macro_clock_reach      20.0
set macro_clock_pin_names  {clk rclk wclk}
