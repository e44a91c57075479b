# Hold budgets of the flat timing case's partition that its top keeps (ps)
set_input_delay -min 0 [get_ports d]
set_output_delay -min -30 [get_ports q]
