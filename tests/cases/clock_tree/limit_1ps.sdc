# ============================================================================
# limit_1ps.sdc
# Propagated clocks held to a 1 ps clock-path slew
# ============================================================================

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]

set_max_transition -clock_path 1 [all_clocks]
