# rsp_cseq: outline, SRAM row, keep-outs and pins

# The core keeps its frozen outline, which held the cells at the starting
# utilization when it was first drawn and is as wide as the SRAM row with
# room at its ends.
set row [macro_row_width $sram_master [llength $sram_order] $pin_strip]
size_core $site $core_utilization [expr {$row + 2 * $row_clearance}] $core_margin $frozen_core

place_macro_row $sram_master $sram_order $pin_strip
align_macro_pins $sram_master M4
add_macro_halos $sram_master $macro_halo

# All pins on the south edge, facing the top's report merge and completion
# port below. Reports come in at the west end and released records leave at
# the east end. Clock, reset and scan sit between them.
place_edge_pins $pin_edge $pin_layers $pin_groups $pin_corner $pin_spacing
