# rsp_top floorplan: partitions, channels, pins, rows and taps, scan flops, power grid
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_netlist $::results/synth.v
set block [ord::get_db_block]

# partition outlines, from their abstracts
proc outline {master} {
    set lef [[ord::get_db] findMaster $master]
    if {$lef eq "NULL"} {
        error "no LEF view of $master"
    }
    return [list [$lef getWidth] [$lef getHeight]]
}
lassign [outline $bank_master] bank_width bank_height
lassign [outline $sequencer_master] sequencer_width sequencer_height

proc snap_up {value step} {
    return [expr {int(ceil(double($value) / $step)) * $step}]
}

# Partitions stand on a 0.432 um grid, a common multiple of the site width
# and the M5 pitch, so that their pins fall on the top's M5 tracks.
set grid [dbu 0.432]
set row [dbu 0.27]
set margin [dbu $core_margin]
set channel [snap [dbu $channel_width] $row]

# Rows from the south: the strip, channel B, banks 2 and 3, channel A, then
# banks 0 and 1 with the sequencer. The north row stands on channel A, so
# both channels are exactly as wide as set wherever partitions differ in
# height.
set strip_top [expr {$margin + [snap [dbu $south_strip] $row]}]
set south_y [expr {$strip_top + $channel}]
set north_y [expr {$south_y + [snap_up $bank_height $row] + $channel}]
set core_top [expr {$north_y + max($bank_height, $sequencer_height)}]
set die_height [expr {$core_top + $margin}]

# Columns from the east: the sequencer at the core's east edge, then the
# banks with a channel of at most the set width between them. The aspect
# ratio leaves the rest of the width to the ingress column.
set die_goal [expr {$aspect_ratio * $die_height}]
set sequencer_x [snap [expr {$die_goal - $margin - $sequencer_width}] $grid]
set bank1_x [snap_up [expr {$sequencer_x - $channel - $bank_width}] $grid]
set bank0_x [snap_up [expr {$bank1_x - $channel - $bank_width}] $grid]
set core_right [expr {$sequencer_x + $sequencer_width}]
set die_width [expr {$core_right + $margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin] [microns $margin] [microns $core_right] [microns $core_top]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um (%.2f : 1), ingress column %.3f um" \
    [microns $die_width] [microns $die_height] [expr {double($die_width) / $die_height}] \
    [microns [expr {$bank0_x - $margin}]]]

# partitions
set places [dict create \
    u_bank0 [list $bank0_x $north_y] \
    u_bank1 [list $bank1_x $north_y] \
    u_bank2 [list $bank0_x $south_y] \
    u_bank3 [list $bank1_x $south_y] \
    u_cseq [list $sequencer_x $north_y]]
foreach inst [concat [insts_of_master $bank_master] [insts_of_master $sequencer_master]] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        error "no place for partition $name"
    }
    lassign [dict get $places $name] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "partition %s at (%.3f, %.3f)" $name [microns $x] [microns $y]]
    dict unset places $name
}
if {[dict size $places]} {
    error "partitions missing from the netlist: [dict keys $places]"
}

# Channels are closed to the top's logic. The blockages are hard through
# global placement and become soft before repair, which may then put its
# repeaters there.
set bank0_east [expr {$bank0_x + $bank_width}]
set bank1_east [expr {$bank1_x + $bank_width}]
set south_top [expr {$south_y + $bank_height}]
set channels [dict create \
    A [list $bank0_x [expr {$north_y - $channel}] $sequencer_x $north_y] \
    B [list $bank0_x $strip_top $sequencer_x $south_y] \
    bank0_bank1 [list $bank0_east $north_y $bank1_x $core_top] \
    bank1_sequencer [list $bank1_east $north_y $sequencer_x $core_top] \
    bank2_bank3 [list $bank0_east $south_y $bank1_x $south_top] \
    bank3_east [list $bank1_east $south_y $sequencer_x $south_top]]
dict for {name box} $channels {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    puts [format "channel %s: %.3f um wide" $name [microns [expr {min($x1 - $x0, $y1 - $y0)}]]]
}

# Pins. Descriptors and posts come in on the west edge along the ingress
# column, ACKs and completions leave on the east edge below the sequencer.
# On the south edge the registers face the strip under bank 2, the clocks,
# resets and scan controls sit at the middle, and the scan ports of each
# partition lie below its column. Each group is spread evenly over its
# stretch of the edge, in the order of its names.
lassign $pin_layers horizontal vertical
proc pin_group {edge from to patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports $pattern]
        if {![llength $matched]} {
            error "pin group $pattern matches no port"
        }
        lappend ports {*}[lsort -dictionary [lmap port $matched {get_full_name $port}]]
    }
    set die [[ord::get_db_block] getDieArea]
    set step [expr {double($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            left {set location [list 0 $position]; set layer $::horizontal}
            right {set location [list [$die xMax] $position]; set layer $::horizontal}
            bottom {set location [list $position 0]; set layer $::vertical}
        }
        place_pin -pin_name $port -layer $layer -location [lmap value $location {microns $value}] \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set corner [dbu $pin_corner]
set middle [expr {($strip_top + $die_height) / 2}]
pin_group left $strip_top $middle {rxd_valid rxd_ready rxd_data[*]}
pin_group left $middle [expr {$die_height - $corner}] {post_valid post_ready post_data[*]}

set ack_top [expr {$strip_top + ($north_y - $strip_top) * 2 / 3}]
pin_group right $strip_top $ack_top {ack_valid ack_ready ack_data[*]}
pin_group right $ack_top $north_y {cpl_tvalid cpl_tready cpl_tdata[*] cpl_tlast}

set bank0_middle [expr {($bank0_x + $bank0_east) / 2}]
set bank1_middle [expr {($bank1_x + $bank1_east) / 2}]
pin_group bottom $bank0_x $bank0_middle {ahb_* fab_clk fab_rst_n}
pin_group bottom $bank0_middle $bank0_east \
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
     scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
pin_group bottom $bank0_east $bank1_x {core_clk core_rst_n scan_en scan_mode}
pin_group bottom $bank1_x $bank1_middle \
    {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
     scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
pin_group bottom $bank1_middle $bank1_east \
    {scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}
pin_group bottom $sequencer_x [expr {$core_right - $corner}] \
    {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        flow_failure "port [$bterm getName] is in no pin group"
    }
}

# rows and taps
set_routing_layers -signal $signal_layers -clock $clock_layers
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

swap_scan_flops $scan_enable
repair_tie_fanout $tie_high
repair_tie_fanout $tie_low

source $::env(FLOW_DIR)/$::level/power.tcl

check_macros $macro_orientations
check_supplies 0
finish_checks floorplan

report_design_area
save_stage floorplan
