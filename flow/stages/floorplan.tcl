# Floorplan stage
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_netlist $::results/synth.v

# outline, macros and pins
source $::env(FLOW_DIR)/$::level/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x 0 -halo_width_y $macro_halo

# scan flops, ties and keep-outs
swap_scan_flops $scan_enable
repair_tie_fanout $tie_high
repair_tie_fanout $tie_low
place_macro_ties
add_macro_keepouts $sram_master $pin_strip $macro_halo

build_power_grid $strap_pitch $rail_strap_pitch $sram_strap_pitch

# Checks. The SI pins stay open until the chains are stitched, so
# constraints are checked after global placement.
check_macros $macro_orientations
check_supplies 0
finish_checks floorplan

report_design_area
save_stage floorplan
