# Scan segments of the top's own flops behind the partitions' chains

# Chain lengths of each partition, from the tables traced in its netlist
# (rows: chain, flops, inverted, first, last, end)
proc partition_chain_lengths {tables} {
    set lengths [dict create]
    foreach entry $tables {
        lassign [split $entry =] master path
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
            lassign $line chain flops
            dict set lengths $master $chain $flops
        }
        close $file
    }
    return $lengths
}

# The partition pin that drives a scan output port, before stitching:
# {inst chain iterm}, or {} where no partition drives it
proc partition_scan_source {output} {
    foreach iterm [[port_net $output] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [$iterm isOutputSignal]} {
            if {![regexp {^scan_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> chain]} {
                error "$output is driven by [$inst getName]/[[$iterm getMTerm] getName]"
            }
            return [list $inst $chain $iterm]
        }
    }
    return {}
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A segment's flops in chain order, from the partition pin to the scan
# output buffer. The walk starts at the flop nearest the pin and goes on to
# the nearest flop left, and the last flop keeps off synchronizers' first
# stages and port registers.
proc segment_order {flops x y no_end} {
    set order {}
    while {[llength $flops]} {
        set best -1
        set best_distance 0
        set index 0
        foreach flop $flops {
            lassign $flop inst flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $flops $best] inst x y
        lappend order $inst
        set flops [lreplace $flops $best $best]
    }
    return [move_end_off_synchronizers $order $no_end]
}

# The partition pin now drives the segment's first scan input, and the
# segment's last flop drives the scan output port through a buffer named
# after the port's index.
proc stitch_segment {iterm order output buffer} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    regexp {\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> pin_index
    $iterm disconnect
    set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$pin_index"]
    $iterm connect $previous
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [net_of $flop QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }

    regexp {\[([0-9]+)\]$} $output -> index
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$index"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect [port_net $output]
    lassign [centre [lindex $order end]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# The core_clk chains are balanced: each partition chain takes a segment of
# the top's own flops behind it, so that it reaches the common length, and
# the top's own chains share what is left. Segments take the flops nearest
# their partition's scan outputs, closest pairs first, and each partition's
# flops go to its chains west to east, as its pins stand. Synchronizer
# stages stay on the top's own chains.
proc stitch_balanced_chains {flops inputs outputs tables buffer no_end} {
    set lengths [partition_chain_lengths $tables]
    set segments {}
    set own_inputs {}
    set own_outputs {}
    set partition_flops 0
    foreach input $inputs output $outputs {
        set source [partition_scan_source $output]
        if {![llength $source]} {
            lappend own_inputs $input
            lappend own_outputs $output
            continue
        }
        lassign $source inst chain iterm
        set master [[$inst getMaster] getName]
        if {![dict exists $lengths $master $chain]} {
            error "no traced length of chain $chain of $master"
        }
        set length [dict get $lengths $master $chain]
        lappend segments [list $output $inst $iterm $length]
        incr partition_flops $length
    }

    set total [expr {[llength $flops] + $partition_flops}]
    set chains [expr {[llength $segments] + [llength $own_inputs]}]
    set target [expr {($total + $chains - 1) / $chains}]
    puts "scan: $total core_clk flops over $chains chains, $target a chain"

    # demand of each partition instance
    set demand [dict create]
    set anchors [dict create]
    foreach segment $segments {
        lassign $segment output inst iterm length
        set name [$inst getName]
        dict incr demand $name [expr {max(0, $target - $length)}]
        dict lappend anchors $name [iterm_centre $iterm]
    }
    set pairs {}
    foreach name [dict keys $anchors] {
        set points [dict get $anchors $name]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set index 0
        foreach flop $flops {
            lassign $flop inst flop_x flop_y
            set synchronizer 0
            foreach pattern $no_end {
                if {[string match $pattern [$inst getName]]} {
                    set synchronizer 1
                }
            }
            if {!$synchronizer} {
                lappend pairs [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $index $name]
            }
            incr index
        }
    }
    set taken [dict create]
    set members [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index name
        if {[dict exists $taken $index] || [dict get $demand $name] <= 0} continue
        dict set taken $index $name
        dict lappend members $name [lindex $flops $index]
        dict incr demand $name -1
    }
    dict for {name left} $demand {
        if {$left > 0} {
            error "scan: $left flops short for the segments of $name"
        }
    }

    # each partition's segments, west to east
    foreach name [dict keys $members] {
        set own [lsort -integer -index 1 [dict get $members $name]]
        set pins {}
        foreach segment $segments {
            lassign $segment output inst iterm length
            if {[$inst getName] eq $name} {
                lappend pins [list $segment {*}[iterm_centre $iterm]]
            }
        }
        set start 0
        foreach pin [lsort -integer -index 1 $pins] {
            lassign $pin segment pin_x pin_y
            lassign $segment output inst iterm length
            set size [expr {max(0, $target - $length)}]
            set band [lrange $own $start [expr {$start + $size - 1}]]
            incr start $size
            set order [segment_order $band $pin_x $pin_y $no_end]
            stitch_segment $iterm $order $output $buffer
            puts "scan chain $output: $length flops in $name, then [llength $order] of the top, [[lindex $order 0] getName] to [[lindex $order end] getName]"
        }
    }

    # the top's own chains, in bands west to east
    set rest {}
    set index 0
    foreach flop $flops {
        if {![dict exists $taken $index]} {
            lappend rest $flop
        }
        incr index
    }
    set rest [lsort -integer -index 1 $rest]
    set count [llength $own_inputs]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $rest [expr {$chain * [llength $rest] / $count}] [expr {($chain + 1) * [llength $rest] / $count - 1}]]
        set order [stitch_chain $band [lindex $own_inputs $chain] [lindex $own_outputs $chain] $buffer $no_end]
        puts "scan chain [lindex $own_inputs $chain]: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

# The flops of a chain from a net on, in chain order, through the buffers
# and inverters of stitching and repair, up to a scan output port
proc chain_flops_from {net} {
    set flops {}
    while {1} {
        set next ""
        set queue [list $net]
        while {[llength $queue] && $next eq ""} {
            set queue [lassign $queue current]
            if {[$current getBTermCount] > 0 && [llength $flops]} {
                foreach bterm [$current getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        return $flops
                    }
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend queue [net_of $inst Y]
                }
            }
        }
        if {$next eq ""} {
            error "scan chain from [$net getName] stops after [llength $flops] flops"
        }
        lappend flops $next
        set net [net_of $next QN]
    }
}

# Once the tree is built, each segment is stitched again leaf by leaf, as
# the chains are: it keeps its flops and its last flop, and its runs of
# flops of one leaf follow each other. A buffer that repair had put into a
# shift path may then drive nothing, and goes.
proc restitch_segments_by_leaf {} {
    set block [ord::get_db_block]
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![string match scan_out* [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getBTermCount]} continue
            set flops [chain_flops_from $net]
            set last [lindex $flops end]
            set leaves [dict create]
            foreach flop [lrange $flops 0 end-1] {
                dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop {*}[centre $flop]]
            }
            set order [concat [leaf_walk [dict values $leaves]] [list $last]]
            set previous $net
            foreach flop $order {
                set si [$flop findITerm SI]
                if {[$si getNet] ne "NULL" && [$si getNet] ne $previous} {
                    lappend old_nets [$si getNet]
                }
                $si disconnect
                $si connect $previous
                set previous [net_of $flop QN]
            }
            puts "scan segment behind [$inst getName]/[[$iterm getMTerm] getName]: [llength $order] flops in [dict size $leaves] leaf runs and its last flop"
        }
    }

    set removed 0
    foreach net [lsort -unique $old_nets] {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver ne "" && !$loads && ![$net getBTermCount]
            && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            remove_dead_driver $driver
            incr removed
        }
    }
    puts "scan: $removed buffers left without load removed"
}

# Whether a scan input port reaches a partition pin, through buffers
proc scan_input_reaches_partition {input} {
    set queue [list [port_net $input]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return 1
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [net_of $inst Y]
            }
        }
    }
    return 0
}
