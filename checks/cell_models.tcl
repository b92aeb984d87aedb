# ============================================================================
# cell_models.tcl
# Verilog models of the kit cells from Liberty
# ============================================================================
# Run as: yosys -c checks/cell_models.tcl, with CHECK_GATES set

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib setup.tcl]

if {![info exists ::env(CHECK_GATES)]} {
    error "cell_models: CHECK_GATES is not set"
}
file mkdir $::env(CHECK_GATES)

# Functions only, from the typical corner of every flavour. Cells without a
# function (the clock gate, taps) get stubs from gate_netlist.tcl.
set count 0
foreach path $liberty(tt) {
    if {[string match asap7sc7p5t_* [file tail $path]]} {
        yosys read_liberty -ignore_miss_func $path
        incr count
    }
}
if {$count == 0} {
    error "cell_models: no kit Liberty in the tt list"
}
yosys write_verilog -noattr $::env(CHECK_GATES)/cells.v
