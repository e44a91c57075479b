# rsp_cseq: clock tree and the repairs behind it

# tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
# The buffers between the root and the 37 clock gates and 39 free flops run
# in every cycle, also at idle. With clusters of up to 30 sinks and 20 um
# across, and no BUFx12f below the root, fewer leaf buffers stand there:
# the sequencer's logic drew 0.318 mW at idle in release 1.3, against
# 0.343 mW with clusters of 20 and 12 um. Placed again with the spare
# cells, the same setting drew 0.346 mW, and clusters of 25 um 0.319 mW,
# with registers clocked 7 ps earlier against the SRAMs at the fast
# corner, which took the hold buffers from 165 to 261. A strong tap buffer
# on the SRAM branch (below) gives 0.320 mW with 229.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 25
set clock_max_skew 20
set clock_max_slew 45

# The SRAMs' clock gates stay off the tree while it is built, and then hang
# on a branch of their own from the clock port's net, whose buffers are
# placed for it: a BUFx12f beside the root buffer and a strong one in the
# strip of an SRAM in the middle of the row, which drives the gates. Each
# gate stands beside its SRAM's clock pin, 42 um up the macro's west edge,
# behind a buffer that drives the pin.
set sram_clock_pins {clk}
set sram_tap_buffer BUFx12f_ASAP7_75t_L
set sram_branch_buffer BUFx24_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_gate_master ICG*
set gate_clock_pin CLK

# repair
# The SDC that the repairs read holds sign-off's 8 ps of hold uncertainty,
# so the hold margins cover only how much better the placement estimate
# reads than sign-off does: 4 ps at registers (hold_margin) and 4 ps at the
# SRAM inputs (sram_hold_margin). Behind the tree hold is repaired only
# where it fails, because a margin of zero or more also pads every endpoint
# that meets hold narrowly, some 150 buffers that sign-off does not need.
set port_buffer BUFx2_ASAP7_75t_R
set setup_margin 15
set hold_margin 4
set routed_hold_margin -0.01
set sram_hold_margin 4
set sram_hold_buffer BUFx2_ASAP7_75t_R
set sram_hold_setup_cost 70
set sram_hold_rounds 8

# The general hold repair behind the tree may take the kit's delay cells,
# each of which gives the delay of two or three buffers at the fast corner.
# They stay barred elsewhere, the SRAM rounds included, whose setup cost
# per buffer is set above.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
