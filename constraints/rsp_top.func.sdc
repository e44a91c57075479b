# rsp_top, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks, asynchronous to each other
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name fab_clk -period 1666.6 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Scan is off in functional mode: scan_en selects D in every scan flop.
set_case_analysis 0 [get_ports scan_en]
# Test mode off: the reset synchronizer and the core reset flag work from
# their flops, not from the pin.
set_case_analysis 0 [get_ports scan_mode]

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

# receive descriptors
set_input_delay {*}$core_mean -max 540 [get_ports {rxd_valid rxd_data[*]}]
set_input_delay {*}$core_mean -min 0 [get_ports {rxd_valid rxd_data[*]}]
set_output_delay {*}$core_mean -max 540 [get_ports rxd_ready]
set_output_delay {*}$core_mean -min 0 [get_ports rxd_ready]

# message posts
set_input_delay {*}$core_mean -max 335 [get_ports {post_valid post_data[*]}]
set_input_delay {*}$core_mean -min 0 [get_ports {post_valid post_data[*]}]
set_output_delay {*}$core_mean -max 335 [get_ports post_ready]
set_output_delay {*}$core_mean -min 0 [get_ports post_ready]

# ACKs
set_output_delay {*}$core_mean -max 375 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$core_mean -min 0 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$core_mean -max 375 [get_ports ack_ready]
set_input_delay {*}$core_mean -min 0 [get_ports ack_ready]

# completions
set_output_delay {*}$core_mean -max 415 [get_ports {cpl_tvalid cpl_tdata[*] cpl_tlast}]
set_output_delay {*}$core_mean -min 0 [get_ports {cpl_tvalid cpl_tdata[*] cpl_tlast}]
set_input_delay {*}$core_mean -max 415 [get_ports cpl_tready]
set_input_delay {*}$core_mean -min 0 [get_ports cpl_tready]

# registers, and the bus reset, which the fabric releases on its clock
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_mean -max 750 $ahb_inputs
set_input_delay {*}$fab_mean -min 0 $ahb_inputs
set_output_delay {*}$fab_mean -max 750 $ahb_outputs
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
set_input_delay {*}$core_mean -max 333.4 [get_ports $core_scan_in]
set_input_delay {*}$core_mean -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_mean -max 333.4 [get_ports $core_scan_out]
set_output_delay {*}$core_mean -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fab_mean -max 666.7 [get_ports {scan_in[23]}]
set_input_delay {*}$fab_mean -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fab_mean -max 666.7 [get_ports {scan_out[23]}]
set_output_delay {*}$fab_mean -min 0 [get_ports {scan_out[23]}]

# The input delay only gives the pin a clock, so that no input is left
# without one. The bound below replaces its setup check.
set_input_delay {*}$core_mean 0 [get_ports core_rst_n]
# The core reset asserts asynchronously into the first flop of the core_clk
# reset synchronizer and into both flops of the fab_clk one, and the scan
# bypasses that also take the pin are off in this mode. From the core_clk
# synchronizer's second flop on, which takes the cleared first flop at an
# edge, every path into the core logic and to the ready and valid outputs is
# timed on core_clk. Bounded to one core period.
set_max_delay -ignore_clock_latency 833.3 -from [get_ports core_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# The register handshake crosses the clocks through two-flop synchronizers,
# and its address, write and read data words are held until the other side's
# synchronized flag qualifies them. A bound of one core period keeps every
# word settled well ahead of the two edges that its qualifier takes.
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 833.3 -from [get_clocks core_clk] -to [get_clocks fab_clk]
# No hold check between unrelated clocks; the bounds above keep the paths.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
