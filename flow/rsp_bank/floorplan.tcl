# rsp_bank: outline, SRAM row, keep-outs and pins

# The core holds the cells at the starting utilization and is at least as
# wide as the SRAM row with room at its ends.
set row [macro_row_width $sram_master [llength $sram_order] $pin_strip]
size_core $site $core_utilization [expr {$row + 2 * $row_clearance}] $core_margin

place_macro_row $sram_master $sram_order $pin_strip

# The SRAM pins are M4 bars, which the router reaches only along M4 tracks,
# so the row moves down until the pins' centres lie on the track grid.
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$tracks getGridPatternY 0] track_origin track_count track_step
foreach inst [insts_of_master $sram_master] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set shift [expr {($centre - $track_origin) % $track_step}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $shift}]
    $inst setPlacementStatus FIRM
}

# The rows beside each SRAM stop a site short of it, so that their rails
# keep clear of its obstruction, which covers M1 and M2: ending at its edge
# they touched it, and on the site grid east of it they began 10 nm away.
# The rows below it keep the halo.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
foreach inst [insts_of_master $sram_master] {
    odb::dbBox_create $inst $site_width [dbu $macro_halo] $site_width [dbu $macro_halo]
}

# All pins on the south edge. Ops come in at the west end and ACKs and
# reports leave at the east end, as data crosses the bank west to east.
# Clock, reset and scan sit between them.
place_edge_pins $pin_edge $pin_layers $pin_groups $pin_corner $pin_spacing
