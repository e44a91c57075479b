# rsp_top clock trees and the repairs behind them
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
source $::env(FLOW_DIR)/rsp_top/corners.tcl
open_top_stage detail_place
read_constraints $::env(SDC)

# Each partition's clock pin is a sink whose insertion delay is the
# min_clock_tree_path and max_clock_tree_path of its timing view, so the
# tree reaches it that much before the top's own registers, and the
# partitions' registers are clocked with the top's.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[hook clock_tree_options $clock_max_skew $clock_max_slew]

# The chains of each clock are stitched again leaf by leaf, so that shift
# paths run between flops of one leaf, as in the partitions. The top's own
# core_clk chains are those whose scan input reaches no partition.
source $::env(FLOW_DIR)/rsp_top/scan_segments.tcl
set own_inputs {}
set own_outputs {}
set own_flops {}
foreach input $core_chain_inputs output $core_chain_outputs {
    if {[scan_input_reaches_partition $input]} continue
    lappend own_inputs $input
    lappend own_outputs $output
    lappend own_flops {*}[chain_flops_from [port_net $input]]
}
restitch_scan_chains_by_leaf [llength $own_inputs] $own_inputs $own_outputs $own_flops
restitch_segments_by_leaf
restitch_scan_chains_by_leaf [llength $fabric_chain_inputs] $fabric_chain_inputs $fabric_chain_outputs \
    [clock_scan_flops fab_clk]

# Behind the tree the port budgets count from the mean arrival at the
# registers.
estimate_parasitics -placement
time_behind_tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners clock_tree

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
connect_supplies
detailed_placement
check_placement -verbose

# checks and reports
estimate_parasitics -placement
report_corners clock
check_macros $macro_orientations
check_supplies 1
finish_checks clock
save_stage clock
