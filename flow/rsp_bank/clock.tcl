# rsp_bank: clock tree and the repairs behind it

# tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 12
set clock_max_skew 20
set clock_max_slew 45

# The SRAMs stay off the tree while it is built, and then hang on a branch
# of their own from its root net: a buffer below the SRAM row drives one
# buffer beside each SRAM's clock pins, which load it with 50 fF. The SRAMs
# are then clocked about 20 ps after the registers' mean. Fed from the clock
# port instead, they came on time, but the port's net then slowed the whole
# register tree by 45 ps.
set sram_clock_pins {rclk wclk}
set sram_branch_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx16f_ASAP7_75t_L

# repair
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 15
set hold_margin 10
set sram_hold_margin 12
set sram_hold_buffer BUFx2_ASAP7_75t_R
set sram_hold_setup_cost 70
set sram_hold_rounds 8
