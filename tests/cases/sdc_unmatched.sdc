# Bad input for the flow's constraint check: one name in a list of ports
# matches nothing (op_vaild), which the flow must refuse.
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_input_delay -clock core_clk -max 500 [get_ports {op_vaild op_data[*]}]
