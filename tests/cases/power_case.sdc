# power_case: one clock (ps, fF)
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_load 5 [all_outputs]
