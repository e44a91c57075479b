# rsp_top, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# both clocks from the tester at 200 MHz, asynchronous to each other
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name fab_clk -period 5000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Shift: scan_en selects SI in every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode on: the reset synchronizer and the core reset flag pass the pin
# straight through, as the tester holds them.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean clock arrival at the registers
set core_mean [at_mean_arrival core_clk]
set fab_mean [at_mean_arrival fab_clk]

# Functional ports take 60% of the shift period.
set core_inputs [get_ports {rxd_valid rxd_data[*] post_valid post_data[*] ack_ready cpl_tready}]
set core_outputs [get_ports {rxd_ready post_ready ack_valid ack_data[*] cpl_tvalid cpl_tdata[*] cpl_tlast}]
set_input_delay {*}$core_mean -max 3000 $core_inputs
set_input_delay {*}$core_mean -min 0 $core_inputs
set_output_delay {*}$core_mean -max 3000 $core_outputs
set_output_delay {*}$core_mean -min 0 $core_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_mean -max 3000 $ahb_inputs
set_input_delay {*}$fab_mean -min 0 $ahb_inputs
set_output_delay {*}$fab_mean -max 3000 $ahb_outputs
set_output_delay {*}$fab_mean -min 0 $ahb_outputs

# Scan ports take 40% of the period here. The scan inputs of chains 0 to 19
# run to their partitions' pins, which take the other 60%, and every scan
# output leaves a flop of the top. Chain 23 is the fabric chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_mean -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_mean -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_mean -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_mean -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_mean -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$fab_mean -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fab_mean -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$fab_mean -min 0 [get_ports {scan_out[23]}]

# The input delay only gives the pin a clock, so that no input is left
# without one. The bound below replaces its setup check.
set_input_delay {*}$core_mean 0 [get_ports core_rst_n]
# The core reset asserts asynchronously, into the reset synchronizers and
# the gates on the ready and valid outputs. In
# test it reaches the core flops straight from the pin, and the tester holds
# it through shift. Bounded to one shift period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports core_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# The register handshake crosses the clocks through two-flop synchronizers,
# and its address, write and read data words are held until the other side's
# synchronized flag qualifies them. A bound of one shift period keeps every
# word settled ahead of the two edges that its qualifier takes.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold check between unrelated clocks; the bounds above keep the paths.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
