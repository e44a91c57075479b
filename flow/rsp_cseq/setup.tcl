# rsp_cseq layout settings

# floorplan
set site asap7sc7p5t
set core_utilization 0.54
set core_margin 0.54
set signal_layers M2-M6
set clock_layers M2-M6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high TIEHIx1_ASAP7_75t_R/H
set tie_low TIELOx1_ASAP7_75t_R/L

# SRAMs, west to east in CSN[1:0] order, which the release pointer walks
set sram_master fakeram_256x64
set sram_order {u_lane0.* u_lane1.* u_lane2.* u_lane3.*}
set pin_strip 6.0
set macro_halo 1.0
set row_clearance 1.0
set macro_orientations R0

# Pins, in groups along one edge, each group in a stretch given as shares
# of the edge from its west or south end. The pin table is generated from
# these groups (make pin-tables) and the floorplan places the pins from it.
set pin_edge bottom
set pin_layers {M4 M5}
set pin_groups {
    {0.00 0.40 {cpr_valid cpr_ready cpr_data[*]}}
    {0.43 0.55 {core_clk core_rst_n scan_en scan_mode scan_in[*] scan_out[*]}}
    {0.58 1.00 {rel_valid rel_ready rel_data[*]}}
}
set pin_corner 2.0
set pin_spacing 3
set pin_size {0.024 0.084}

# power grid: M6 straps, the M5 straps that take the rails down, and those
# over the SRAMs
set strap_pitch 5.4
set rail_strap_pitch 1.8
set sram_strap_pitch 1.08

# scan
set scan_enable scan_en
set scan_chains 4
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set synchronizer_first_stages {}

# placement
set place_density 0.65
set netlist_removed_cells {TAPCELL_ASAP7_75t_R}

# spare gates: groups on a regular grid, more beside the release and flag
# stages and the output store (specification, section Spare cells). The
# spare flops come with the netlist (spare_flops.txt).
set spare_cells {
    INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
    AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1
    AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
}
set spare_halo 1.0
set spare_pitch {18.0 18.0}
set spare_clusters {u_release.* 2 u_flags.stage_* 1 u_output.* 1}
