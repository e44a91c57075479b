# Signals across the cuts of channels A and B against their horizontal tracks
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
load_libraries
read_db $::results/detail_place.odb
set block [ord::get_db_block]

proc inst_box {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_centre {iterm_or_bterm} {
    set box [$iterm_or_bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each signal net as its pins' x and y extent and the partitions it touches
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    set xs {}
    set ys {}
    set partitions {}
    foreach iterm [$net getITerms] {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend partitions [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [pin_centre $bterm] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    lappend nets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [lsort -unique $partitions]]
}

proc horizontal_tracks {layer y0 y1} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set count 0
    foreach y [$grid getGridY] {
        if {$y >= $y0 && $y <= $y1} {
            incr count
        }
    }
    return $count
}

# A cut is a vertical line across a channel. Nets of the channel's banks
# whose pins lie on both sides cross it, and so may other nets whose pins
# span it and whose extent covers the channel's height.
set report [open $::reports/channels.txt w]
puts $report [format "%-8s %-34s %9s %6s %6s %6s %6s %6s %6s" \
    channel cut x_um banks other M2 M4 M6 tracks used]
lassign [inst_box u_bank0] north_x north_y
lassign [inst_box u_bank2] south_x south_y south_x1 south_top
set width [expr {$north_y - $south_top}]
set cseq_x [lindex [inst_box u_cseq] 0]
foreach {channel west east y0} [list A u_bank0 u_bank1 $south_top B u_bank2 u_bank3 [expr {$south_y - $width}]] {
    set y1 [expr {$y0 + $width}]
    lassign [inst_box $west] west_x0 west_y0 west_x1
    lassign [inst_box $east] east_x0 east_y0 east_x1

    # the west bank's op pins end where its first east-bound pin begins
    set op_east $west_x0
    foreach iterm [[$block findInst $west] getITerms] {
        if {[string match op_* [[$iterm getMTerm] getName]]} {
            set op_east [expr {max($op_east, [lindex [pin_centre $iterm] 0])}]
        }
    }
    set cuts [list \
        "past $west op pins" [expr {$op_east + [dbu 0.5]}] \
        "between $west and $east" [expr {($west_x1 + $east_x0) / 2}] \
        "past $east pins" [expr {$east_x1}] \
        "mouth at u_cseq" [expr {$cseq_x - [dbu 0.5]}]]

    set tracks {}
    foreach layer {M2 M4 M6} {
        lappend tracks [horizontal_tracks $layer $y0 $y1]
    }
    set total [tcl::mathop::+ {*}$tracks]
    foreach {name x} $cuts {
        set banks 0
        set other 0
        foreach entry $nets {
            lassign $entry net_x0 net_x1 net_y0 net_y1 partitions
            if {$net_x0 >= $x || $net_x1 <= $x} continue
            if {$west in $partitions || $east in $partitions} {
                incr banks
            } elseif {$net_y0 <= $y1 && $net_y1 >= $y0} {
                incr other
            }
        }
        puts $report [format "%-8s %-34s %9.3f %6d %6d %6d %6d %6d %6d %5.0f%%" \
            $channel $name [microns $x] $banks $other {*}$tracks $total \
            [expr {100.0 * ($banks + $other) / $total}]]
    }
    puts $report [format "%-8s y %.3f to %.3f um" $channel [microns $y0] [microns $y1]]
}
close $report
