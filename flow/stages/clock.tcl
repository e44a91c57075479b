# Clock tree stage
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
source $::env(FLOW_DIR)/stages/corners.tcl
load_corner_libraries
load_settings
read_db $::results/detail_place.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/$::level/clock.tcl
set block [ord::get_db_block]
set srams [insts_of_master $sram_master]

# Each SRAM clock pin is driven by a clock gate of its own, whose clock
# input stays off the clock net while the tree is built.
set sram_clock_net ""
set sram_gates {}
foreach inst $srams {
    foreach pin $sram_clock_pins {
        set gate ""
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match $sram_gate_master [[$gate getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        set iterm [$gate findITerm $gate_clock_pin]
        set sram_clock_net [$iterm getNet]
        $iterm disconnect
        lappend sram_gates [list $inst $pin $gate]
    }
}

# register tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[hook clock_tree_options $clock_max_skew $clock_max_slew]
restitch_scan_chains_by_leaf $scan_chains $scan_inputs $scan_outputs

# The pin-access strips are opened to the SRAMs' own clock and hold
# buffers alone: the hard blockages in front of the pins give way to
# exclusive regions over the rows beside the macro, which only the members
# of their group may enter. The end caps and ties in a strip join its group.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [dbu $pin_strip]}]
    set x1 [$box xMin]
    set name [string map {. _} [$inst getName]]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] >= $x0 && [$area xMax] <= $x1 && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
            odb::dbBlockage_destroy $blockage
        }
    }
    set y0 [expr {$core_y + ([$box yMin] - $core_y) / $row_height * $row_height}]
    set y1 [expr {$core_y + ([$box yMax] - $core_y + $row_height - 1) / $row_height * $row_height}]
    set region [odb::dbRegion_create $block ${name}_strip]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region ${name}_strip]
    foreach cell [$block getInsts] {
        set area [$cell getBBox]
        if {[$cell getPlacementStatus] in {FIRM LOCKED} && ![[$cell getMaster] isBlock]
            && [$area xMin] >= $x0 && [$area xMax] <= $x1 && [$area yMin] >= $y0 && [$area yMax] <= $y1} {
            $group addInst $cell
        }
    }
    dict set strips [$inst getName] $group
}

# The SRAMs' clock branch takes the clock from the root buffer's input, so
# it has one stage less than a register path, whose leaves reach no farther
# than the rows below the SRAMs. Its first buffer stands beside the root
# buffer and loads the port's net with a small input only. The second
# stands in the strip of the middle SRAM at the height of the clock pins,
# and drives the SRAMs' clock gates along the row. Each gate stands in the
# strip beside its pin, behind a buffer at the pin: the gate alone took
# 88 ps into the pin's 25 fF at the fast corner.
set root_buffer ""
foreach iterm [$sram_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
set loads {}
foreach entry $sram_gates {
    lassign $entry inst pin gate
    set name [string map {. _} [$inst getName]]_$pin
    set box [[$inst findITerm $pin] getBBox]
    set y [expr {$core_y + ([$box yMin] - $core_y) / $row_height * $row_height}]
    set location [list [microns [expr {[$box xMin] - [dbu 1.0]}]] [microns $y]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/$pin] \
        -location $location -buffer_name ${name}_clock -net_name ${name}_clock]
    [dict get $strips [$inst getName]] addInst [$block findInst [get_full_name $buffer]]
    $gate setLocation [expr {[$box xMin] - [dbu 3.0] - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
    [dict get $strips [$inst getName]] addInst $gate
    [$gate findITerm $gate_clock_pin] connect $sram_clock_net
    lappend loads [get_pins [$gate getName]/$gate_clock_pin]
}

set centres [lmap inst $srams {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] $inst
}]
set middle [lindex [lsort -integer -index 0 $centres] [expr {[llength $centres] / 2}] 1]
set box [[$middle findITerm [lindex $sram_clock_pins 0]] getBBox]
set location [list [microns [expr {[$box xMin] - [dbu 2.0]}]] [microns [$box yMin]]]
set buffer [insert_buffer -buffer_cell $sram_branch_buffer -load_pins $loads -location $location \
    -buffer_name sram_clock_branch -net_name sram_clock_branch]
[dict get $strips [$middle getName]] addInst [$block findInst [get_full_name $buffer]]

lassign [$root_buffer getLocation] x y
insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
    -location [list [microns $x] [microns $y]] -buffer_name sram_clock_tap -net_name sram_clock_tap
puts "SRAM clocks: [llength $loads] clock gates on a branch from [$sram_clock_net getName]"

# Behind the tree the port budgets count from the mean arrival at the
# registers. The scan enable is left free while hold is repaired, so that
# the shift paths (scan out to scan in) get their hold buffers too.
estimate_parasitics -placement
read_constraints_behind_tree $::env(SDC)
set_wire_rc -clock -layer $clock_wire_layer
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
report_corners clock_tree

# Every input that does not go straight into buffers gets a buffer at its
# pin, which the repairs keep. Sign-off asks for one at each switching
# port, and with the inputs' hold budgets a hold buffer no longer stands
# there on every input that feeds a register.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} continue
    set pin [$bterm getBBox]
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [microns [$pin xMin]] [microns [$pin yMax]]] -buffer_name ${name}_input -net_name ${name}_input]
    set_dont_touch $buffer
    puts "input [$bterm getName] buffered"
}

# Likewise an output whose net also feeds logic inside gets a buffer of its
# own at its pin. Repair had put one there by chance before, but not on
# cpr_ready once the chains were stitched again.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } else {
            incr loads
        }
    }
    if {$driver eq "" || !$loads || [string match BUF* [$driver getName]]} continue
    set pin [$bterm getBBox]
    set name [string map {[ _ ] _} [$bterm getName]]
    # The port keeps its net, so that the net keeps the port's name, and
    # the driver and the loads inside move to a net of their own.
    set inside [odb::dbNet_create $block ${name}_inside]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${name}_output]
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$pin xMin] [$pin yMax]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells ${name}_output]
    puts "output [$bterm getName] buffered"
}
connect_supplies

repair_design
repair_timing -setup -setup_margin $setup_margin

# SRAM input hold buffers. Every round puts one buffer in front of each
# input that still misses the margin at a corner, in the strip beside its
# pin, until all meet it. An input without the setup slack for one more
# buffer is left to the general hold repair, which weighs setup too.
set inputs {}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $sram_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [[[$term getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend inputs [list $inst $iterm]
        }
    }
}
set added 0
for {set round 1} {$round <= $sram_hold_rounds} {incr round} {
    estimate_parasitics -placement
    set short 0
    foreach input $inputs {
        lassign $input inst iterm
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slack_min] >= $sram_hold_margin} continue
        if {[get_property $pin slack_max] < $setup_margin + $sram_hold_setup_cost} continue
        set box [$iterm getBBox]
        set x [microns [expr {[$box xMin] - [dbu [expr {$pin_strip / 2}]]}]]
        set y [microns [$box yMin]]
        set buffer [insert_buffer -buffer_cell $sram_hold_buffer -load_pins $pin \
            -location [list $x $y] -buffer_name sram_hold -net_name sram_hold]
        [dict get $strips [$inst getName]] addInst [$block findInst [get_full_name $buffer]]
        incr short
    }
    puts "SRAM hold round $round: $short inputs buffered"
    incr added $short
    if {!$short} break
}
puts "SRAM hold buffers: $added on [llength $inputs] inputs"

unset_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells [lmap cell $hold_delay_cells {string cat */ $cell}]]
adopt_strip_buffers
detailed_placement -report_file_name $::reports/clock.unplaced.txt
check_placement -verbose

# checks and reports
estimate_parasitics -placement
report_corners clock
check_macros $macro_orientations
check_supplies 1
finish_checks clock
save_stage clock
