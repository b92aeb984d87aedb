# ============================================================================
# no_limit.sdc
# Propagated clocks with no clock-path slew limit
# ============================================================================

create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_propagated_clock [all_clocks]
