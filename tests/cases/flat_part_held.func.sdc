# Hold budgets of the flat timing case's partition: the top flop needs q held about 14 ps after the clock, against 0 ps
set_input_delay -min 0 [get_ports d]
set_output_delay -min 0 [get_ports q]
