# Mux-D scan: flop swap, chain stitching and the scan enable tree

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Every DFFHQNx<n> becomes the scan flop SDFHx<n> of the same flavour, under
# the same name, so registers still pair with the RTL. ASAP7 has no scan
# flop with Q or with an asynchronous reset, so both scan and plain flops
# work from QN, and flops with a reset stay out of the chains. SI is left
# open until the chains are stitched after global placement.
proc swap_scan_flops {enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $enable]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
            set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
            set name [$inst getName]
            set nets [dict create]
            foreach pin {CLK D QN} {
                dict set nets $pin [net_of $inst $pin]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $scan $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$inst findITerm $pin] connect $net
                }
            }
            [$inst findITerm SE] connect $enable_net
            incr swapped
        } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
            lappend kept "[$inst getName] ($master)"
        }
    }
    puts "scan: $swapped flops swapped, [llength $kept] registers left out"
    foreach entry $kept {
        puts "  not scanned: $entry"
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a cell that drives nothing any more, and then the cells that only
# fed it, such as the tie and buffer that held a scan output at 0.
proc remove_dead_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[$net getBTermCount] == 0 && [$net getITermCount] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            remove_dead_driver $driver
            odb::dbNet_destroy $net
        }
    }
}

# Chains are stitched by place. The flops are split west to east into bands
# of equal count, one per chain.
proc stitch_scan_chains {chains inputs outputs buffer no_end} {
    set flops {}
    foreach inst [scan_flops] {
        lappend flops [list $inst {*}[centre $inst]]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set order [stitch_chain $band [lindex $inputs $chain] [lindex $outputs $chain] $buffer $no_end]
        puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

# One chain through a band of flops ({inst x y} each), returned in chain
# order. The band is walked up its west half and down its east half, so that
# both ends of the chain lie at the south edge, where the scan pins are. A
# chain never ends on the first stage of a synchronizer (patterns in
# no_end), because its output would then reach the scan port with no second
# stage behind it. The buffer at the scan output is named after the port's
# index.
proc stitch_chain {band input output buffer no_end} {
    set block [ord::get_db_block]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $band $half end]]]
    set order [lmap entry $order {lindex $entry 0}]
    set order [move_end_off_synchronizers $order $no_end]

    set previous [port_net $input]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_of $inst QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_net [port_net $output]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $old
        }
    }
    if {![regexp {\[([0-9]+)\]$} $output -> index]} {
        error "scan output $output has no index"
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$index"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $out_net
    lassign [centre [lindex $order end]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $order
}

# The last flop of a chain is neither a synchronizer's first stage nor a
# port register, whose output net would then carry the scan output's wire
# and buffer too: a sequencer chain that ended on the register of cpr_ready
# gave its scan output a 700 ps arc in the timing view.
proc move_end_off_synchronizers {order no_end} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        set name [$inst getName]
        set first_stage 0
        foreach pattern $no_end {
            if {[string match $pattern $name]} {
                set first_stage 1
            }
        }
        set output [$inst findITerm QN]
        set port_register [expr {[$output getNet] ne "NULL" && [[$output getNet] getBTermCount] > 0}]
        if {!$first_stage && !$port_register} break
    }
    if {$index < 0} {
        error "every flop of a chain is a synchronizer's first stage or a port register"
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# The scan enable reaches every SE pin through a tree of buffers, each
# placed at the middle of at most fanout loads that lie close together.
# Loads are grouped in columns from west to east and cut up each column.
proc buffer_scan_enable {port fanout buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set net [port_net $port]
    set level 0
    while {[$net getITermCount] > $fanout} {
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend loads [list $iterm {*}[centre $inst]]
        }
        set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
        set loads [lsort -integer -index 1 $loads]
        set count 0
        for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
            set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
            for {set first 0} {$first < [llength $column]} {incr first $fanout} {
                set group [lrange $column $first [expr {$first + $fanout - 1}]]
                set name "scan_enable_buffer_${level}_$count"
                set cell [odb::dbInst_create $block $master $name]
                set branch [odb::dbNet_create $block "scan_enable_${level}_$count"]
                set x 0
                set y 0
                foreach load $group {
                    lassign $load iterm load_x load_y
                    $iterm disconnect
                    $iterm connect $branch
                    incr x $load_x
                    incr y $load_y
                }
                [$cell findITerm A] connect $net
                [$cell findITerm Y] connect $branch
                $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
                $cell setPlacementStatus PLACED
                incr count
            }
        }
        puts "scan enable: level $level, $count buffers"
        incr level
    }
}

# The scan flops of one clock
proc clock_scan_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach register [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $register]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Once the tree is built, the chains are stitched again so that the flops
# of each clock leaf follow each other. A shift path then runs between two
# flops of one leaf net, with no skew to repair for hold. The leaves are
# taken west to east by their centres and cut into chains of equal length,
# each walked up its west half and down its east half as before. Each chain
# keeps the last flop and scan output buffer of its first stitching, which
# already keep off synchronizers' first stages and port registers.
proc restitch_scan_chains_by_leaf {chains inputs outputs {flops_of_chains {}}} {
    if {![llength $flops_of_chains]} {
        set flops_of_chains [scan_flops]
    }

    # Each chain keeps its last flop, which drives its scan output buffer.
    # Repair may have hung logic on that buffer's output, which a new last
    # flop would then feed.
    set ends {}
    foreach output $outputs {
        set end [scan_output_driver $output]
        if {[lsearch -exact $flops_of_chains $end] < 0} {
            error "the last flop of $output, [$end getName], is not among the chain's flops"
        }
        lappend ends $end
    }
    set old_nets {}
    set leaves [dict create]
    foreach inst $flops_of_chains {
        if {[lsearch -exact $ends $inst] >= 0} continue
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] [list $inst {*}[centre $inst]]
    }
    set ordered {}
    dict for {net flops} $leaves {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
        lappend ordered [list $x $y $flops]
    }
    set ordered [lsort -integer -index 0 $ordered]

    set total [expr {[llength $flops_of_chains] - $chains}]
    set flops {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        set band {}
        set count 0
        while {$count < $size} {
            if {![llength $flops]} {
                set flops [lindex $ordered $start 2]
                incr start
            }
            set take [expr {min($size - $count, [llength $flops])}]
            lappend band [lrange $flops 0 [expr {$take - 1}]]
            set flops [lrange $flops $take end]
            incr count $take
        }
        set order [concat [leaf_walk $band] [list [lindex $ends $chain]]]
        lappend old_nets {*}[restitch_chain $order [lindex $inputs $chain]]
        puts "scan chain $chain by leaf: [llength $order] flops in [llength $band] leaf runs and its last flop"
    }

    # A buffer or inverter that repair had put between a flop and the next
    # scan input may now drive nothing.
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

# Leaf runs ({inst x y} lists) of one chain in walking order: the runs in
# the west half go north, those in the east half come back south, and the
# flops of each run follow the same direction.
proc leaf_walk {band} {
    set runs [lmap run $band {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $run {lindex $flop 1}]] / [llength $run]}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $run {lindex $flop 2}]] / [llength $run]}]
        list $x $y $run
    }]
    set runs [lsort -integer -index 0 $runs]
    set half [expr {[llength $runs] / 2}]
    set order {}
    foreach {part direction} [list [lrange $runs 0 [expr {$half - 1}]] -increasing [lrange $runs $half end] -decreasing] {
        foreach run [lsort -integer $direction -index 1 $part] {
            foreach flop [lsort -integer $direction -index 2 [lindex $run 2]] {
                lappend order [lindex $flop 0]
            }
        }
    }
    return $order
}

# The flop that drives a scan output port, found back from the port
# through the buffers and inverters of the first stitching and of repair,
# which may have replaced the scan output buffer
proc scan_output_driver {output} {
    set net [port_net $output]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan output $output has no driver"
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc restitch_chain {order input} {
    set block [ord::get_db_block]
    set previous [port_net $input]
    set old_nets {}
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend old_nets [$si getNet]
        }
        $si disconnect
        $si connect $previous
        set previous [net_of $inst QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $old_nets
}
