# Hold budgets of the flat timing case's partition: the top drives d about 99 ps after the clock, against 150 ps
set_input_delay -min 150 [get_ports d]
set_output_delay -min -30 [get_ports q]
