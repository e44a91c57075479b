# rsp_bank: outline, SRAM row, keep-outs and pins

# The core holds the cells and macros at the starting utilization and is
# as wide as the SRAM row with room at its ends.
set row [macro_row_width $sram_master [llength $sram_order] $pin_strip]
size_core $site $core_utilization [expr {$row + 2 * $row_clearance}] $core_margin

place_macro_row $sram_master $sram_order $pin_strip
align_macro_pins $sram_master M4
add_macro_halos $sram_master $macro_halo

# All pins on the south edge. Ops come in at the west end and ACKs and
# reports leave at the east end, as data crosses the bank west to east.
# Clock, reset and scan sit between them.
place_table_pins $::env(FLOW_DIR)/$::level/pins.csv $pin_size
