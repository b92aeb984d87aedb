# Comber-RXO sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells; this is the ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176

# Clocks, functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# West: transaction layer, ingress and credit return
[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "crd_*"
modes     = ["func"]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# East: router across a channel
[[timing.port]]
name      = "rel_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 20

# South: APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# South: scan
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# Remaining ports in each mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# IR analysis macro power
[power.macro_mw]
fakeram_256x128   = 1.6
fakeram_256x64    = 0.9
fakeram7_256x32   = 0.5
fakeregfile_64x64 = 0.5

# Throughput from the bench's workload and single-queue runs
[[goal]]
figure = "bench_release_rate_pct"
min    = 85

[[goal]]
figure = "bench_single_queue_rate_pct"
min    = 85

# Outline fixed at RTL freeze: core 248.562 x 191.160 um at 53% starting
# utilization and aspect 1.3, die 250.722 x 193.320 um
[[goal]]
figure = "die_area_um2"
max    = 48470
