# Metal-only ECO on a routed database, wired from the base layout's spare cells

set ::eco_touched_nets {}
set ::eco_used {}
set ::eco_released {}
set ::eco_endpoints {}
set ::eco_flop_map [dict create]
set ::eco_spare_ties [dict create]
set ::eco_kept_inputs {}
set ::eco_count 0

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is open"
    }
    return $net
}

proc eco_touch {net} {
    if {[lsearch -exact $::eco_touched_nets $net] < 0} {
        lappend ::eco_touched_nets $net
    }
}

# A net left with its driver alone is taken off that driver and goes. A tie
# cell keeps its net, since a cell with no pin connected reads as removed
# in the netlist that sign-off compares.
proc eco_drop_if_dead {net} {
    if {[llength [$net getBTerms]] || [$net getITermCount] > 1 || [eco_is_tie_net $net]} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch $kept
    }
    set position [lsearch -exact $::eco_touched_nets $net]
    if {$position >= 0} {
        set ::eco_touched_nets [lreplace $::eco_touched_nets $position $position]
    }
    odb::dbNet_destroy $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        eco_touch $old
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_is_supply {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc eco_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc eco_is_tie_net {net} {
    set driver [eco_driver $net]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# spare cells

proc eco_spare_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        return ""
    }
    return $master
}

# A spare gate is free while its signal inputs sit on tie nets and its
# output is open; a spare flop while its D pin does.
proc eco_spare_is_free {inst} {
    if {[[$inst getMaster] isSequential]} {
        set net [[$inst findITerm D] getNet]
        return [expr {$net ne "NULL" && [eco_is_tie_net $net]}]
    }
    foreach iterm [$inst getITerms] {
        if {[eco_is_supply $iterm]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![eco_is_tie_net $net])} {
            return 0
        }
    }
    return 1
}

proc eco_spares {} {
    if {![info exists ::eco_spare_cells]} {
        set ::eco_spare_cells {}
        set ::eco_tie_cells {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![string match spare_* $name]} continue
            if {[eco_spare_kind $inst] ne ""} {
                lappend ::eco_spare_cells $inst
            } elseif {[string match spare_g* $name] && [string match TIELO* [[$inst getMaster] getName]]} {
                lappend ::eco_tie_cells $inst
            }
        }
    }
    return $::eco_spare_cells
}

# Spare gates whose pins the base wires crowd, as scripts/spare_access.py
# lists them. The router can reach such a gate only through wires that it
# must not move, so the change takes another of the kind.
proc eco_crowded_spares {} {
    if {![info exists ::eco_crowded]} {
        set ::eco_crowded [dict create]
        if {[info exists ::env(ECO_SPARE_ACCESS)]} {
            set channel [open $::env(ECO_SPARE_ACCESS)]
            foreach line [split [read $channel] \n] {
                if {[llength $line]} {
                    dict set ::eco_crowded [lindex $line 0] 1
                }
            }
            close $channel
            puts "ECO: [dict size $::eco_crowded] spare gates passed over for crowded pins"
        }
    }
    return $::eco_crowded
}

proc eco_free_spares {master} {
    set free {}
    foreach inst [eco_spares] {
        if {[dict exists [eco_crowded_spares] [$inst getName]]} continue
        if {[[$inst getMaster] getName] eq $master && [eco_spare_is_free $inst]} {
            lappend free $inst
        }
    }
    return $free
}

# Each net counts by its centre over the cells on it, so a wide control net
# counts no more than a wire to one register.
proc eco_net_centre {net skip} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

proc eco_target {nets skip} {
    set xs {}
    set ys {}
    foreach net $nets {
        if {[eco_is_tie_net $net]} continue
        set point [eco_net_centre $net $skip]
        if {[llength $point]} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    if {![llength $xs]} {
        error "ECO: a gate connects to nothing placed"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc eco_nearest {insts point} {
    lassign $point x y
    set best NULL
    set best_distance 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

proc eco_take {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [eco_is_tie_net $net]} {
            dict set ::eco_spare_ties $inst $net
            $net setDoNotTouch 0
            break
        }
    }
    lappend ::eco_used $inst
}

# A gate of the change: the nearest free spare of the kind, with pins a
# list of input pin and net pairs. Its output gets a new net, which is
# returned.
proc eco_gate {master pins {output Y}} {
    set nets {}
    foreach {pin net} $pins {
        lappend nets $net
    }
    set inst [eco_nearest [eco_free_spares $master] [eco_target $nets NULL]]
    if {$inst eq "NULL"} {
        error "ECO: no free spare $master"
    }
    eco_take $inst
    foreach {pin net} $pins {
        eco_connect $inst $pin $net
    }
    set net [odb::dbNet_create [ord::get_db_block] "eco_[incr ::eco_count]_[string tolower $output]"]
    eco_connect $inst $output $net
    return $net
}

# The tie-low net of the spare group nearest to a cell
proc eco_nearest_tie_low {inst} {
    eco_spares
    set tie [eco_nearest $::eco_tie_cells [centre $inst]]
    if {$tie eq "NULL"} {
        error "ECO: no spare group's tie-low cell"
    }
    set net [[$tie findITerm L] getNet]
    $net setDoNotTouch 0
    return $net
}

# Whether a net's wires reach above the top layer that the ECO routes on
proc eco_reaches_above {net} {
    if {![info exists ::eco_top_level] || [$net getWire] eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $::eco_top_level} {
            return 1
        }
    }
    return 0
}

# A base gate that the change no longer needs: its inputs go to the nearest
# tie-low net and its output is left open (a tie cell keeps its net). An input on a net whose wires
# reach above the ECO's routing layers stays on it: the branch to the pin
# would come off down to a via pad on the held layers, which alone is below
# the minimum area and which no held mask can mend.
proc eco_release {inst} {
    set tie [eco_nearest_tie_low $inst]
    foreach iterm [$inst getITerms] {
        if {[eco_is_supply $iterm] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            eco_touch $net
            if {![eco_is_tie_net $net]} {
                $iterm disconnect
                eco_drop_if_dead $net
            }
        } elseif {[eco_reaches_above $net]} {
            lappend ::eco_kept_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            eco_connect $inst [[$iterm getMTerm] getName] $tie
        }
    }
    $inst setDoNotTouch 1
    lappend ::eco_released $inst
}

# Used spares are settled round by round: each used gate moves to a
# free spare of its kind, or trades places with a used one, where that
# shortens the distances from the spare to the centres of its nets.
proc eco_signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![eco_is_supply $iterm] && $net ne "NULL" && ![eco_is_tie_net $net]} {
            lappend nets $net
        }
    }
    return $nets
}

proc eco_cost {inst site} {
    lassign [centre $site] x y
    set cost 0
    foreach net [eco_signal_nets $inst] {
        set point [eco_net_centre $net $inst]
        if {[llength $point]} {
            set cost [expr {$cost + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
    }
    return $cost
}

proc eco_settle_spares {} {
    for {set round 0} {$round < 6} {incr round} {
        set moves 0
        foreach inst $::eco_used {
            if {[lsearch -exact $::eco_used $inst] < 0 || [[$inst getMaster] isSequential]} continue
            set master [[$inst getMaster] getName]
            set here [eco_cost $inst $inst]
            set best ""
            set best_gain 0
            foreach other [eco_free_spares $master] {
                set gain [expr {$here - [eco_cost $inst $other]}]
                if {$gain > $best_gain} {
                    set best $other
                    set best_gain $gain
                }
            }
            foreach other $::eco_used {
                if {$other eq $inst || [[$other getMaster] getName] ne $master} continue
                set gain [expr {$here + [eco_cost $other $other] - [eco_cost $inst $other] - [eco_cost $other $inst]}]
                if {$gain > $best_gain} {
                    set best $other
                    set best_gain $gain
                }
            }
            if {$best eq ""} continue
            if {[lsearch -exact $::eco_used $best] >= 0} {
                eco_trade_spares $inst $best
            } else {
                eco_move_spare $inst $best
            }
            incr moves
        }
        if {!$moves} break
    }
}

proc eco_move_spare {from to} {
    eco_take $to
    set tie [dict get $::eco_spare_ties $from]
    foreach iterm [$from getITerms] {
        if {[eco_is_supply $iterm] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            [$to findITerm $pin] connect $net
        } else {
            eco_connect $to $pin $net
            eco_connect $from $pin $tie
        }
    }
    $from setDoNotTouch 1
    set position [lsearch -exact $::eco_used $from]
    set ::eco_used [lreplace $::eco_used $position $position]
    dict unset ::eco_spare_ties $from
}

proc eco_trade_spares {first second} {
    set nets [dict create]
    foreach inst [list $first $second] {
        foreach iterm [$inst getITerms] {
            if {[eco_is_supply $iterm] || [$iterm getNet] eq "NULL"} continue
            dict set nets $inst [[$iterm getMTerm] getName] [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
    }
    foreach {inst other} [list $first $second $second $first] {
        dict for {pin net} [dict get $nets $other] {
            set iterm [$inst findITerm $pin]
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            } else {
                eco_connect $inst $pin $net
            }
        }
    }
}

# The clock gate behind a clock net, through the tree's buffers, or the
# net itself where no gate drives it
proc eco_clock_source {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A new register: a free spare flop clocked like a neighbour, on its leaf
# or on another leaf of its clock gate, so that the tree and the chains
# keep their sinks and links. Only its D pin changes, and its tie cell is
# left open.
proc eco_spare_flop {register d neighbour} {
    set leaf [eco_net $neighbour CLK]
    set source [eco_clock_source $leaf]
    set same_leaf {}
    set same_gate {}
    foreach inst [eco_spares] {
        if {![[$inst getMaster] isSequential] || ![eco_spare_is_free $inst]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq $leaf} {
            lappend same_leaf $inst
        } elseif {$clock ne "NULL" && [eco_clock_source $clock] eq $source} {
            lappend same_gate $inst
        }
    }
    set target [eco_target [list $d] NULL]
    set inst [eco_nearest $same_leaf $target]
    if {$inst eq "NULL"} {
        set inst [eco_nearest $same_gate $target]
    }
    if {$inst eq "NULL"} {
        error "ECO: no free spare flop on the gated clock of [$neighbour getName]"
    }
    eco_take $inst
    set tie [eco_net $inst D]
    eco_connect $inst D $d
    eco_drop_if_dead $tie
    lappend ::eco_endpoints $inst
    dict set ::eco_flop_map [$inst getName] $register
    set clock [[$inst findITerm CLK] getNet]
    puts "ECO: $register is [$inst getName], on the clock leaf [$clock getName] beside [$neighbour getName] on [$leaf getName]"
    return $inst
}

# logic edits

# A new gate between a net's driver and its functional loads: the net
# feeds its pin, and its output takes the loads. Scan inputs that the net
# reaches, directly or through buffers and inverters, are joined to the net
# again with their polarity, so the chain keeps its path. Returns the new
# net.
proc eco_insert_after {net master pin others} {
    set scan_inputs [eco_scan_inputs_behind $net 0]
    set output [eco_gate $master [concat [list $pin $net] $others]]
    set gate [[eco_driver $output] getInst]
    foreach load [eco_loads $net] {
        if {[$load getInst] eq $gate || [[$load getMTerm] getName] eq "SI"} continue
        eco_connect [$load getInst] [[$load getMTerm] getName] $output
    }
    set inverted ""
    foreach entry $scan_inputs {
        lassign $entry iterm parity
        set old [$iterm getNet]
        if {$old eq $net} continue
        if {$parity} {
            if {$inverted eq ""} {
                set inverted [eco_gate $::eco_inverter [list A $net]]
            }
            eco_connect [$iterm getInst] SI $inverted
        } else {
            eco_connect [$iterm getInst] SI $net
        }
        eco_sweep $old
    }
    return $output
}

proc eco_scan_inputs_behind {net parity} {
    set found {}
    foreach load [eco_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "SI"} {
            lappend found [list $load $parity]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                set flip [expr {[string match INV* $master] ? 1 - $parity : $parity}]
                set found [concat $found [eco_scan_inputs_behind $next $flip]]
            }
        }
    }
    return $found
}

# A register's D pin takes a new net, and the gates that drove only it
# become spares.
proc eco_replace_d {flop net} {
    set old [eco_net $flop D]
    eco_connect $flop D $net
    lappend ::eco_endpoints $flop
    eco_sweep $old
}

proc eco_sweep {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[eco_is_register $inst] || [string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
        eco_release $inst
    }
}

# The gates of the registers' next-state cones, back to registers, ports
# and macros
proc eco_cone {flops} {
    set cone [dict create]
    set pending {}
    foreach flop $flops {
        lappend pending [eco_net $flop D]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[eco_is_register $inst] || [dict exists $cone $inst]} continue
        dict set cone $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return [dict keys $cone]
}

# Gates of the cone whose outputs reach nothing but the given registers
proc eco_exclusive {flops} {
    set own [dict create]
    foreach inst [eco_cone $flops] {
        dict set own $inst 1
    }
    set ends [dict create]
    foreach flop $flops {
        dict set ends [$flop findITerm D] 1
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [dict keys $own] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                set outside [llength [$net getBTerms]]
                foreach load [eco_loads $net] {
                    if {![dict exists $own [$load getInst]] && ![dict exists $ends $load]} {
                        set outside 1
                    }
                }
                if {$outside} {
                    dict unset own $inst
                    set changed 1
                    break
                }
            }
        }
    }
    return [dict keys $own]
}

# The net that a shared buffer or inverter chain reads from, and whether
# the chain inverts
proc eco_trace_back {net} {
    set parity 0
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set parity [expr {1 - $parity}]
        } else {
            break
        }
    }
    return [list $net $parity]
}

# The net of the same polarity at the far end of the buffers and inverters
# that a register output drives, so that a new load does not slow the
# register's own paths
proc eco_tap {net} {
    set best $net
    set best_depth 0
    set pending [list [list $net 0 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity depth
        set pending [lrange $pending 1 end]
        if {!$parity && $depth > $best_depth} {
            set best $net
            set best_depth $depth
        }
        foreach load [eco_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            if {[string match spare_* [$inst getName]]} continue
            set next [[$inst findITerm Y] getNet]
            if {$next eq "NULL"} continue
            set flip [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            lappend pending [list $next $flip [expr {$depth + 1}]]
        }
    }
    return $best
}

# Within the exclusive logic of the registers, every input that reads old
# (directly or through buffers and inverters that others share) reads new
# instead. Returns the number of inputs moved.
proc eco_substitute_leaf {flops old new} {
    set gates [eco_exclusive $flops]
    set inverted {}
    set moved 0
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [eco_trace_back [$iterm getNet]] net parity
            if {$net ne $old} continue
            if {$parity} {
                if {$inverted eq ""} {
                    set inverted [eco_gate $::eco_inverter [list A $new]]
                }
                eco_connect $inst [[$iterm getMTerm] getName] $inverted
            } else {
                eco_connect $inst [[$iterm getMTerm] getName] $new
            }
            incr moved
        }
    }

    # A register behind a clock gate may read the leaf at its D pin, with
    # no gate of its own in between.
    foreach flop $flops {
        set d [$flop findITerm D]
        lassign [eco_trace_back [$d getNet]] net parity
        if {$net ne $old} continue
        if {$parity} {
            if {$inverted eq ""} {
                set inverted [eco_gate $::eco_inverter [list A $new]]
            }
            eco_replace_d $flop $inverted
        } else {
            eco_replace_d $flop $new
        }
        incr moved
    }
    return $moved
}

# checks and records

proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_check_cells {before} {
    set after [eco_snapshot]
    set counts [dict create added 0 removed 0 moved 0 resized 0]
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            dict incr counts added
            puts "ECO: added $name"
            continue
        }
        lassign [dict get $before $name] master location orient
        if {[lindex $cell 0] ne $master} {
            dict incr counts resized
            puts "ECO: resized $name"
        }
        if {[lrange $cell 1 2] ne [list $location $orient]} {
            dict incr counts moved
            puts "ECO: moved $name"
        }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            dict incr counts removed
            puts "ECO: removed $name"
        }
    }
    puts "ECO: [dict get $counts added] cells added, [dict get $counts removed] removed,\
        [dict get $counts moved] moved, [dict get $counts resized] resized"
    if {[tcl::mathop::+ {*}[dict values $counts]]} {
        error "ECO: the change must keep every cell as it is"
    }
}

# At least half of each kind of spare must stay free, for a later change.
proc eco_check_spares {file} {
    set total [dict create]
    set free [dict create]
    foreach inst [eco_spares] {
        set kind [eco_spare_kind $inst]
        dict incr total $kind
        dict incr free $kind [eco_spare_is_free $inst]
    }
    if {![dict size $total]} {
        error "ECO: the layout has no spare cells"
    }
    set channel [open $file w]
    puts $channel [format "%-22s %5s %5s %5s" kind spares used free]
    set short {}
    foreach kind [lsort [dict keys $total]] {
        set count [dict get $total $kind]
        set left [dict get $free $kind]
        puts $channel [format "%-22s %5d %5d %5d" $kind $count [expr {$count - $left}] $left]
        if {2 * $left < $count} {
            lappend short "$kind ($left of $count free)"
        }
    }
    puts $channel ""
    foreach inst [lsort -command eco_by_name $::eco_used] {
        puts $channel "used [$inst getName] [[$inst getMaster] getName]"
    }
    foreach inst [lsort -command eco_by_name $::eco_released] {
        puts $channel "tied off [$inst getName] [[$inst getMaster] getName]"
    }
    close $channel
    puts "ECO: [llength $::eco_used] spares used, [llength $::eco_released] base cells tied off as spares"
    if {[llength $short]} {
        error "ECO: less than half of these spares stays free: [join $short {, }]"
    }
}

proc eco_by_name {first second} {
    return [string compare [$first getName] [$second getName]]
}

proc eco_write_map {file} {
    set channel [open $file w]
    foreach name [lsort [dict keys $::eco_flop_map]] {
        puts $channel "$name [dict get $::eco_flop_map $name]"
    }
    close $channel
}

# Setup of every register whose D pin the change moved, as the stage listed
# them, with the spare flops by their RTL names. It reads the stage's files,
# so a later session can report too.
proc eco_report_endpoints {file} {
    set names [dict create]
    set channel [open $::results/spare_map.txt]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set names [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel
    set channel [open $::results/eco_endpoints.txt]
    set flops [split [string trim [read $channel]] \n]
    close $channel

    set pins {}
    set channel [open $file w]
    foreach flop $flops {
        set pin [get_pins -of_objects [get_cells $flop] -filter "name == D"]
        lappend pins $pin
        set label [expr {[dict exists $names $flop] ? "[dict get $names $flop] ($flop)" : $flop}]
        puts $channel [format "%8.1f  %s" [get_property $pin slack_max] $label]
    }
    puts $channel ""
    puts $channel [report_text [list report_checks -path_delay max -scenes slow -group_path_count 3 \
        -to $pins -fields {slew capacitance fanout} -digits 1]]
    close $channel
}

proc eco_write_endpoints {file} {
    set channel [open $file w]
    foreach name [lsort -unique [lmap flop $::eco_endpoints {$flop getName}]] {
        puts $channel $name
    }
    close $channel
}

# The change itself, from the level's script, and its checks
proc eco_apply_edits {script} {
    set routing $::env(FLOW_DIR)/$::level/eco_route.tcl
    if {[file exists $routing]} {
        uplevel #0 [list source $routing]
        set top [lindex [split $::eco_routing_layers -] end]
        set ::eco_top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
    }
    set before [eco_snapshot]
    uplevel #0 [list source $script]
    eco_settle_spares
    eco_check_cells $before
    eco_check_spares $::reports/eco_spares.txt
    eco_write_map $::results/spare_map.txt
    eco_write_endpoints $::results/eco_endpoints.txt
    if {[llength $::eco_kept_inputs]} {
        puts "ECO: inputs of tied-off gates left on nets above the ECO's layers: [join $::eco_kept_inputs { }]"
    }
    puts "ECO: [llength $::eco_touched_nets] nets changed"
}
