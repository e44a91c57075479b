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

# Behind the tree the port budgets count from the mean arrival at the
# registers.
estimate_parasitics -placement
time_behind_tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners clock_tree

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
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
