current_design rsp_top
create_clock -name core_clk -period 1.000000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_out/CLK}] [get_ports {rxd_valid}]
set_input_delay 0.300000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_out/CLK}] [get_ports {rxd_valid}]
set_output_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_out/CLK}] [get_ports {rxd_ready}]
set_output_delay 0.300000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_out/CLK}] [get_ports {rxd_ready}]
