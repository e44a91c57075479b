# flat_top, a reference register and a port of another netlist
create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk -reference_pin [get_pins {t2/CLK}] -max 200 [get_ports in]
set_output_delay -clock clk -reference_pin [get_pins {t1/CLK}] -max 200 [get_ports {out data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
