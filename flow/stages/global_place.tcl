# Global placement stage
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_stage floorplan

# The chains are stitched by place, so a first pass places the flops, and
# the timing-driven pass goes on from there with the chains in.
global_placement -density $place_density
stitch_scan_chains $scan_chains $scan_inputs $scan_outputs $scan_out_buffer $synchronizer_first_stages
buffer_scan_enable $scan_enable $scan_enable_fanout $scan_enable_buffer
connect_supplies

estimate_parasitics -placement
global_placement -density $place_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement
repair_design
insert_spare_gates $spare_pitch $spare_clusters $spare_cells $tie_low $tie_high $spare_halo
connect_supplies

# checks
check_macros $macro_orientations
check_supplies 0
check_constraints global_place
finish_checks global_place

report_stage global_place
save_stage global_place
write_verilog -remove_cells $netlist_removed_cells $::results/global_place.v
