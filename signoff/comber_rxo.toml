# ============================================================================
# comber_rxo.toml
# Sign-off configuration of the comber_rxo block
# ============================================================================

include = ["signoff/comber_rxo.limits.toml", "signoff/comber_rxo.bumps.toml"]
design  = "design.json"

# The timing audit of the functional mode at SS had not ended within the
# 60 minutes that a patience of 3 gave it on the routed layout of run r12
# (146,617 cells, 28,542 endpoints), so every tool's time-out is multiplied
# by six
patience = 6

[files]
synth = "build/comber_rxo/1_synth.v"
odb   = "build/comber_rxo/6_final.odb"
gds   = "build/comber_rxo/6_final.gds"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the core flops of scan chain 15 and its APB-domain segment (Comber-RXO Specification, section 13)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register field uses these write-data bits, so synthesis removes their request flops (Comber-RXO Specification, section 10)"

# ----------------------------------------------------------------------------
# Scan inserted by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis; scan_out is tied low in the RTL and rewired by the stitch"

# ----------------------------------------------------------------------------
# Clock domain crossings (Comber-RXO Specification, sections 10, 11.1 and 12)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage"]
reason = "core reset port, synchronized in the core domain by u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_bridge.u_apb_reset.stage"]
reason = "APB reset port, synchronized in the APB domain by u_apb_reset"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]"]
to     = ["u_apb_bridge.u_core_reset_sync.stage"]
reason = "applied core reset into the APB side, through u_core_reset_sync; it selects the error response"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req", "u_apb_bridge.ack", "u_regs.irq"]
reason = "four-phase request and acknowledge of the APB bridge, and the interrupt level, each through a two-flop crx_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.acc_addr", "u_apb_bridge.acc_wdata", "u_apb_bridge.acc_write"]
reason = "held in APB-domain flops while the request is high, and taken into the core only on the synchronized request (acc_valid)"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.read_hold"]
to     = ["u_apb_bridge.apb_prdata"]
reason = "read data held in core flops while the acknowledge is high, and captured by the APB side on the synchronized acknowledge"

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
