# Signals across the cuts of channels A and B against their horizontal tracks
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
open_stage detail_place
set block [ord::get_db_block]
global_route -allow_congestion

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_x {object} {
    set box [$object getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Far ends of a partition pin's signal, through the repeaters that repair
# put on it
proc far_ends {iterm} {
    set ends {}
    set visited [list [$iterm getInst]]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend ends [centre_x $bterm]
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst in $visited} continue
            lappend visited $inst
            if {[string match BUFx* [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] || [$pin isInputSignal]} {
                        lappend nets [$pin getNet]
                    }
                }
            } else {
                lappend ends [centre_x $other]
            }
        }
    }
    return $ends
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

# Nets whose global route crosses a cut on a horizontal layer
proc routed_across {x y0 y1} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
            if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr count
                break
            }
        }
    }
    return $count
}

# Cuts: the west end of the channel, between the banks, past the east
# bank's pins and at the mouth by the sequencer. An op, ACK or report
# signal of a bank crosses a cut when its pin and one of its far ends lie
# on either side. The routed count takes every net whose global route
# crosses the cut on a horizontal layer inside the channel.
lassign [box_of u_bank0] bank0_x0 north_y
lassign [box_of u_bank2] bank2_x0 south_y bank2_x1 south_top
set width [expr {$north_y - $south_top}]
set sequencer_x [lindex [box_of u_cseq] 0]

set report [open $::reports/channels.txt w]
puts $report [format "%-3s %-26s %8s %7s %7s %5s %5s %5s %6s" \
    channel cut x_um signals routed M2 M4 M6 tracks]
foreach {channel west east y0} [list A u_bank0 u_bank1 $south_top B u_bank2 u_bank3 [expr {$south_y - $width}]] {
    set y1 [expr {$y0 + $width}]
    lassign [box_of $west] west_x0 west_y0 west_x1
    lassign [box_of $east] east_x0 east_y0 east_x1
    set pins {}
    foreach bank [list $west $east] {
        foreach iterm [[$block findInst $bank] getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match op_* $name] && ![string match ack_* $name] && ![string match cpr_* $name]} continue
            lappend pins [list [centre_x $iterm] [far_ends $iterm]]
        }
    }
    set tracks {}
    foreach layer {M2 M4 M6} {
        lappend tracks [horizontal_tracks $layer $y0 $y1]
    }
    set total [tcl::mathop::+ {*}$tracks]
    foreach {name x} [list \
        "west end" [expr {$west_x0 + [dbu 0.5]}] \
        "between the banks" [expr {($west_x1 + $east_x0) / 2}] \
        "past $east" [expr {$east_x1 + [dbu 0.5]}] \
        "mouth at u_cseq" [expr {$sequencer_x - [dbu 0.5]}]] {
        set signals 0
        foreach pin $pins {
            lassign $pin pin_x ends
            foreach end $ends {
                if {($pin_x - $x) * ($end - $x) < 0} {
                    incr signals
                    break
                }
            }
        }
        puts $report [format "%-7s %-26s %8.3f %7d %7d %5d %5d %5d %6d" \
            $channel $name [microns $x] $signals [routed_across $x $y0 $y1] {*}$tracks $total]
    }
}
close $report
