# Flat timing case with a clock far too fast for the paths through the partition (ps, fF)
source /opt/signoff/sdc.tcl

create_clock -name clk -period 20 [get_ports clk]
set_input_delay {*}[at_mean_arrival clk] -max 5 [get_ports in]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports in]
set_output_delay {*}[at_mean_arrival clk] -max 5 [get_ports out]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports out]
