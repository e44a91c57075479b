# Functional ECO on a routed database: gates added by hand in front of the
# registers whose next state changes, found by their RTL names

set ::eco_added {}
set ::eco_removed {}
set ::eco_touched_nets {}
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

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        eco_touch $old
    }
    $iterm connect $net
    eco_touch $net
}

# A new cell: pins is a list of pin and net pairs for its inputs, and the
# output pin gets a new net, which is returned.
proc eco_gate {master pins {output Y}} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no cell $master"
    }
    set name "eco_[incr ::eco_count]"
    set inst [odb::dbInst_create $block $cell $name]
    lappend ::eco_added $inst
    foreach {pin net} $pins {
        eco_connect $inst $pin $net
    }
    set net [odb::dbNet_create $block "${name}_[string tolower $output]"]
    eco_connect $inst $output $net
    return $net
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

# A new cell between a net's driver and its functional loads: the net
# feeds its pin, and its output takes the loads. Scan inputs that the net
# reaches, directly or through buffers and inverters, are joined to the net
# again with their polarity, so the chain keeps its path. Returns the new
# net.
proc eco_insert_after {net master pin others} {
    set scan_inputs [eco_scan_inputs_behind $net 0]
    set output [eco_gate $master [concat [list $pin $net] $others]]
    foreach load [eco_loads $net] {
        if {[$load getInst] eq [[lindex [$output getITerms] 0] getInst]} continue
        eco_connect [$load getInst] [[$load getMTerm] getName] $output
    }
    set inverted ""
    foreach entry $scan_inputs {
        lassign $entry iterm parity
        set old [$iterm getNet]
        if {$parity} {
            if {$inverted eq ""} {
                set inverted [eco_gate INVx1_ASAP7_75t_R [list A $net]]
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

# A register's D pin takes a new net, and the gates that drove only it go.
proc eco_replace_d {flop net} {
    set old [eco_net $flop D]
    eco_connect $flop D $net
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
        if {[eco_is_register $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
                eco_touch [$iterm getNet]
            }
        }
        lappend ::eco_removed [$inst getName]
        set position [lsearch -exact $::eco_added $inst]
        if {$position >= 0} {
            set ::eco_added [lreplace $::eco_added $position $position]
        }
        odb::dbInst_destroy $inst
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            set position [lsearch -exact $::eco_touched_nets $net]
            if {$position >= 0} {
                set ::eco_touched_nets [lreplace $::eco_touched_nets $position $position]
            }
            odb::dbNet_destroy $net
        }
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

# An input of a copied gate: a mapped net, or the mapped net behind a
# shared buffer or inverter chain (inverted again where the chain inverts)
proc eco_map_input {net map_name inverted_name} {
    upvar $map_name map $inverted_name inverted
    if {[dict exists $map $net]} {
        return [dict get $map $net]
    }
    lassign [eco_trace_back $net] root parity
    if {![dict exists $map $root]} {
        return $net
    }
    set mapped [dict get $map $root]
    if {!$parity} {
        return $mapped
    }
    if {![dict exists $inverted $mapped]} {
        dict set inverted $mapped [eco_gate INVx1_ASAP7_75t_R [list A $mapped]]
    }
    return [dict get $inverted $mapped]
}

# Copies the next-state logic of one slice of registers onto another, bit
# for bit: the sources' own outputs become the targets' and each net of
# leaf_map (old net, new net) is replaced. Gates shared with other slices
# are used as they are. The targets' old logic is swept.
proc eco_clone_slice {sources targets leaf_map} {
    set map [dict create]
    foreach source $sources target $targets {
        dict set map [eco_net $source QN] [eco_net $target QN]
    }
    foreach {old new} $leaf_map {
        dict set map $old $new
    }
    set gates [eco_exclusive $sources]
    set inverted [dict create]

    # Gates are copied from the leaves up, so every input is mapped first.
    set copied [dict create]
    while {[dict size $copied] < [llength $gates]} {
        set progress 0
        foreach inst $gates {
            if {[dict exists $copied $inst]} continue
            set ready 1
            set pins {}
            set output {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [eco_is_supply $iterm]} continue
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    set output $pin
                    set out_net $net
                    continue
                }
                set driver [eco_driver $net]
                if {$driver ne "NULL" && [lsearch -exact $gates [$driver getInst]] >= 0} {
                    if {![dict exists $map $net]} {
                        set ready 0
                        break
                    }
                }
                lappend pins $pin [eco_map_input $net map inverted]
            }
            if {!$ready} continue
            dict set map $out_net [eco_gate [[$inst getMaster] getName] $pins $output]
            dict set copied $inst 1
            set progress 1
        }
        if {!$progress} {
            error "ECO: the slice of [[lindex $sources 0] getName] has a loop"
        }
    }
    # A register behind a clock gate may read a leaf straight, through
    # shared buffers or inverters only.
    foreach source $sources target $targets {
        set net [eco_net $source D]
        set mapped [eco_map_input $net map inverted]
        if {$mapped eq $net} {
            error "ECO: [$source getName] has no logic of its own to copy"
        }
        eco_replace_d $target $mapped
    }
    puts "ECO: [llength $gates] gates copied from the slice of [[lindex $sources 0] getName]"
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
                    set inverted [eco_gate INVx1_ASAP7_75t_R [list A $new]]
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
                set inverted [eco_gate INVx1_ASAP7_75t_R [list A $new]]
            }
            eco_replace_d $flop $inverted
        } else {
            eco_replace_d $flop $new
        }
        incr moved
    }
    return $moved
}

# A new scan flop clocked from the leaf of a neighbour, and put into the
# neighbour's chain just behind it
proc eco_scan_flop {name master d neighbour} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: cannot create $name"
    }
    lappend ::eco_added $inst
    eco_connect $inst D $d
    eco_connect $inst CLK [eco_net $neighbour CLK]
    eco_connect $inst SE [eco_net $neighbour SE]
    set qn [odb::dbNet_create $block "${name}_qn"]
    eco_connect $inst QN $qn

    set chain [eco_net $neighbour QN]
    set next {}
    foreach load [eco_loads $chain] {
        if {[[$load getMTerm] getName] eq "SI"} {
            set next $load
        }
    }
    if {$next eq ""} {
        error "ECO: [$neighbour getName] drives no scan input directly"
    }
    eco_connect $inst SI $chain
    eco_connect [$next getInst] SI $qn
    puts "ECO: $name joins the chain between [$neighbour getName] and [[$next getInst] getName]"
    return $inst
}

# New cells start at the mean of the centres of the nets they connect to,
# each net's centre taken over the cells placed on it, so that a wide
# control net counts no more than the wire to the register. The legalizer
# then places them with every other cell held.
proc eco_place_new {} {
    set placed [dict create]
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $::eco_added {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [eco_is_supply $iterm] || [$net getSigType] ne "SIGNAL"} continue
                set net_xs {}
                set net_ys {}
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[lsearch -exact $::eco_added $peer] >= 0 && ![dict exists $placed $peer]} continue
                    lassign [centre $peer] x y
                    lappend net_xs $x
                    lappend net_ys $y
                }
                if {![llength $net_xs]} continue
                lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / double([llength $net_xs])}]
                lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / double([llength $net_ys])}]
            }
            if {![llength $xs]} continue
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    foreach inst $::eco_added {
        if {![dict exists $placed $inst]} {
            error "ECO: [$inst getName] connects to nothing placed"
        }
    }

    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::eco_added $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
