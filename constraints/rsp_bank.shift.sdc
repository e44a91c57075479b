# rsp_bank, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk from the tester, 200 MHz
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift: scan_en selects SI in every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode on, as the tester holds it through shift.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets, 60% of the shift period as in functional mode. The top
# wires each scan input straight from a top pin, whose own budget is
# 2000 ps, which leaves 1000 ps for the wires between.
# An input's -min is the earliest arrival that the top's layout gives at
# its pins at the fast corner over all four banks, less 10 ps for a rebuilt top.
set core_mean [at_mean_arrival core_clk]

# op interface
set_input_delay {*}$core_mean -max 3000 [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core_mean -min 15 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core_mean -max 3000 [get_ports op_credit]
set_output_delay {*}$core_mean -min 0 [get_ports op_credit]

# ACKs
set_output_delay {*}$core_mean -max 3000 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$core_mean -min 0 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core_mean -max 3000 [get_ports ack_ready]
set_input_delay {*}$core_mean -min 80 [get_ports ack_ready]

# completion reports
set_output_delay {*}$core_mean -max 3000 [get_ports {cpr_valid cpr_data[*]}]
set_output_delay {*}$core_mean -min 0 [get_ports {cpr_valid cpr_data[*]}]
set_input_delay {*}$core_mean -max 3000 [get_ports cpr_ready]
set_input_delay {*}$core_mean -min 70 [get_ports cpr_ready]

# Reset. In shift the top's synchronizer passes its pin straight through,
# so it keeps no hold budget.
set_input_delay {*}$core_mean -max 3000 [get_ports core_rst_n]
set_input_delay {*}$core_mean -min 0 [get_ports core_rst_n]

# scan chains
set_input_delay {*}$core_mean -max 3000 [get_ports {scan_in[*]}]
# The top's scan pins under banks 2 and 3 reach them a few ps ahead of
# their registers' mean clock, so this budget is below zero.
set_input_delay {*}$core_mean -min -15 [get_ports {scan_in[*]}]
set_output_delay {*}$core_mean -max 3000 [get_ports {scan_out[*]}]
# A segment of the top's own flops takes each scan output. The -min is
# the latest hold requirement that the top's layout gives there at the
# fast corner over all four banks, plus 10 ps for a rebuilt top.
set_output_delay {*}$core_mean -min -40 [get_ports {scan_out[*]}]
