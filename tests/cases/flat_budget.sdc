# Flat timing case with a clock that the paths meet, for the partition's hold budgets (ps, fF)
source /opt/signoff/sdc.tcl

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay {*}[at_mean_arrival clk] -max 100 [get_ports in]
set_input_delay {*}[at_mean_arrival clk] -min 30 [get_ports in]
set_output_delay {*}[at_mean_arrival clk] -max 100 [get_ports out]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports out]
