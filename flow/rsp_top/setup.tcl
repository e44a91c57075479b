# rsp_top layout settings

# floorplan
set site asap7sc7p5t
set core_margin 0.54
set aspect_ratio 1.7
set channel_width 12.0
set south_strip 10.0
set signal_layers M2-M7
set clock_layers M2-M7
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high TIEHIx1_ASAP7_75t_R/H
set tie_low TIELOx1_ASAP7_75t_R/L

# partitions, all turned alike with their pins to the south
set bank_master rsp_bank
set sequencer_master rsp_cseq
set macro_orientations R0
set partition_halo 1.0

# The stage reports list the paths to and from the banks where a partition
# lists those of its SRAMs.
set sram_master $bank_master

# pins
set pin_layers {M4 M5}
set pin_corner 2.0

# power grid and bumps
set strap_pitch 5.4
# A partition's current enters the top's grid where the M7 straps cross its
# M6 supply pins, and the drop at the banks follows the number of those
# crossings far more than the bump pitch (see the top's IR record). M7 at
# 5.4 um doubles the crossings of M7 at 10.8 um. M8 and M9 straps of 1.6 um
# keep the 1.0 um spacing that the kit asks between wide wires, which sets
# their smallest pitch.
set upper_strap_pitch 5.4
set top_strap_pitch 5.2
set top_strap_width 1.6
set top_strap_spacing 1.0
# Bumps of one rail stand 35 um apart. Closer bumps did not lower the drop.
set bump_pitch 35.0
set bump_pad 16.0
set typical_supply 0.7

# scan: the 23 core_clk chains, of which 20 run through a partition and
# then a segment of the top's own flops, and one fab_clk chain
set scan_enable scan_en
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set fabric_chain_inputs {scan_in[23]}
set fabric_chain_outputs {scan_out[23]}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set synchronizer_first_stages {u_regs.*_sync.stage1*}

# placement, with the registers of each unit of the top's own logic held
# in its part of the die through global placement
set place_density 0.65
set unit_registers {
    ingress {u_ingress.* u_core_rst_sync.*}
    east {u_ack_merge.* u_cpr_merge.* u_cpl_out.*}
    south {u_regs.*}
}
set unit_net_limits {32 300}
set netlist_removed_cells {TAPCELL_ASAP7_75t_R}

# The scan bypasses of the reset synchronizers are kit cells in the RTL, and
# repair must neither rebuild nor merge them.
set kept_cells {u_core_rst_sync.u_bypass u_regs.u_fabric.u_down_rst_sync.u_bypass}

# setup repair after detailed placement
set setup_margin 20

# clock trees, of both clocks, and the repairs behind them
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Most of the top's tree runs at idle, since it reaches 499 free flops
# besides the clock gates. Clusters of up to 30 sinks and 20 um across,
# without BUFx12f below the root, need fewer leaf buffers, as in the
# sequencer: the top's logic drew 1.525 mW at idle, against 1.794 mW with
# clusters of 20 sinks and 12 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 20
set clock_max_skew 20
set clock_max_slew 45

# The SDC that the repairs read holds sign-off's 8 ps of hold uncertainty,
# so the margin covers only how much better the placement estimate reads
# than sign-off. Behind the tree hold is repaired only where it fails.
set hold_margin 0
set routed_hold_margin -0.01

# The hold repair behind the tree may take the kit's delay cells, each of
# which gives the delay of two or three buffers at the fast corner. Most
# top hold buffers stand on the input ports, whose registers the deeper
# tree of release 1.1 clocks later than the reference. The cells stay
# barred elsewhere.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set clock_trunk_layers M4-M7
set routing_reserve 0.25

# fill
# Each threshold flavour fills its own gaps, since the implants differ.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# spare gates: groups on a regular grid over the top's own area, more beside
# the ingress check, the CSN and slot control, the merges' output buffers,
# the completion port and the registers in the south strip (specification,
# section Spare cells). The spare flops come with the netlist
# (spare_flops.txt).
set spare_cells {
    INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
    AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1
    AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
}
set spare_halo 1.0
set spare_pitch {28.0 28.0}
set spare_clusters {u_ingress.check_* 2 u_ingress.set_* 1 u_ack_merge.u_merge.u_out_skid.* 1 u_cpr_merge.u_merge.u_out_skid.* 1 u_cpl_out.* 1 u_regs.u_core.* 1}
