# rsp_top global placement, with the scan chains stitched after a first pass
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_stage floorplan
set block [ord::get_db_block]

# The top's own units stand where the data flows: the ingress in the west
# column, the merges and the completion port east, below the sequencer, and
# the registers and the reset synchronizer in the south strip. Synthesis
# keeps the unit's name on registers only, so each gate joins the unit that
# reaches it first through nets of few pins, and then through the select
# and enable nets of a few hundred pins, which still leaves out the clocks,
# the reset and the scan enable. The first pass of global placement holds
# every unit in its box.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set bank0_x [[[$block findInst u_bank0] getBBox] xMin]
set north_y [[[$block findInst u_bank0] getBBox] yMin]
set sequencer_x [[[$block findInst u_cseq] getBBox] xMin]
set halo [dbu $partition_halo]
set strip_top [expr {$core_y0 + [snap [dbu $south_strip] [dbu 0.27]]}]
set unit_boxes [dict create \
    ingress [list $core_x0 $core_y0 [expr {$bank0_x - $halo}] $core_y1] \
    east [list $sequencer_x $strip_top $core_x1 [expr {$north_y - $halo}]] \
    south [list $bank0_x $core_y0 $core_x1 $strip_top]]

proc spread_units {front limit} {
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            set group [$inst getGroup]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $limit} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[$neighbour getGroup] ne "NULL" || [[$neighbour getMaster] isBlock]
                        || [$neighbour getPlacementStatus] in {FIRM LOCKED}} continue
                    $group addInst $neighbour
                    lappend next $neighbour
                }
            }
        }
        set front $next
    }
}

dict for {unit box} $unit_boxes {
    set region [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $unit]
    foreach inst [$block getInsts] {
        foreach pattern [dict get $unit_registers $unit] {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                break
            }
        }
    }
}
foreach limit $unit_net_limits {
    set members {}
    foreach group [$block getGroups] {
        lappend members {*}[$group getInsts]
    }
    spread_units $members $limit
}
foreach group [$block getGroups] {
    puts "unit [$group getName]: [llength [$group getInsts]] cells"
}

global_placement -density $place_density

# The chains of each clock are stitched apart, so that no chain mixes
# core_clk and fab_clk flops.
proc clock_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops [list $inst {*}[centre $inst]]
    }
    return $flops
}

source $::env(FLOW_DIR)/rsp_top/scan_segments.tcl
stitch_balanced_chains [clock_flops core_clk] $core_chain_inputs $core_chain_outputs \
    $::env(PARTITION_SCAN_CHAINS) $scan_out_buffer $synchronizer_first_stages

# the fab_clk chain, in bands west to east
set flops [lsort -integer -index 1 [clock_flops fab_clk]]
set chains [llength $fabric_chain_inputs]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * [llength $flops] / $chains}] [expr {($chain + 1) * [llength $flops] / $chains - 1}]]
    set order [stitch_chain $band [lindex $fabric_chain_inputs $chain] [lindex $fabric_chain_outputs $chain] \
        $scan_out_buffer $synchronizer_first_stages]
    puts "scan chain [lindex $fabric_chain_inputs $chain] (fab_clk): [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
buffer_scan_enable $scan_enable $scan_enable_fanout $scan_enable_buffer

# A buffer at every port, which the repairs leave in place, so that no
# port drives or is driven by logic across the die. The reset bypasses are
# held from here on, but not before, since a held load would leave the reset
# port without its buffer.
buffer_ports
set_dont_touch [get_cells $kept_cells]
connect_supplies

# The timing-driven pass keeps every unit in its box as well. Without the
# boxes it drew a few registers across the die, away from the clock gate of
# their leaf (ingress post registers to the east merges, for example), and
# the tree, balanced to its longest branch, came out some 70 ps deeper.
# A cell that joined no unit (a port or scan enable buffer, a cell that
# only the clock, reset or scan enable nets reach) joins the box in which
# the first pass left it, and a cell in a channel stays free.
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    lassign [centre $inst] x y
    dict for {unit box} $unit_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            [$block findGroup $unit] addInst $inst
            incr joined
            break
        }
    }
}
puts "cells joined to the box in which they lie: $joined"

# The timing-driven pass weights nets by slack but keeps no buffers of its
# own. Its buffers went in while the cells still lay bunched, and setup
# repair took half of them out again. repair_design below buffers the
# placed wires.
estimate_parasitics -placement
global_placement -density $place_density -timing_driven -routability_driven -incremental \
    -keep_resize_below_overflow 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repair may put repeaters into the channels from here on.
foreach blockage [$block getBlockages] {
    $blockage setSoft
}
estimate_parasitics -placement
repair_design
insert_spare_gates $spare_pitch $spare_clusters $spare_cells $tie_low $tie_high $spare_halo
connect_supplies

check_macros $macro_orientations
check_supplies 0
check_constraints global_place
finish_checks global_place

report_stage global_place
save_stage global_place
write_verilog -remove_cells $netlist_removed_cells $::results/global_place.v
