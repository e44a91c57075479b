# flat_top, constraints that still need the clock-arrival helper
source /opt/signoff/sdc.tcl
create_clock -name clk -period 500 [get_ports clk]
set_input_delay {*}[at_mean_arrival clk] -max 200 [get_ports in]
