# ============================================================================
# comber_rxo.toml
# Sign-off configuration of the comber_rxo block
# ============================================================================

include = ["signoff/comber_rxo.limits.toml", "signoff/comber_rxo.bumps.toml"]
design  = "design.json"

[files]
synth = "build/comber_rxo/1_synth.v"
odb   = "build/comber_rxo/6_final.odb"
gds   = "build/comber_rxo/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros (kit views, project simulation models with fault injection)
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
