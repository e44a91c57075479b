# Floorplan and scan targets held against a placed partition and its settings

# targets per level
set targets {
    rsp_bank {
        utilization 0.52 growth 0.10 macro fakeregfile_64x64 macros 5 orientation R0
        pin_edge bottom west {op_*} east {ack_* cpr_*} chains 4 top_layer M6
    }
    rsp_cseq {
        utilization 0.54 growth 0.10 macro fakeram_256x64 macros 4 orientation R0
        pin_edge bottom west {cpr_*} east {rel_*} chains 4 top_layer M6
    }
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "pass $message"
}
# Patterns as in the settings, where a bus index [*] is literal
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
            return 1
        }
    }
    return 0
}
proc stop {message} {
    puts "FAIL $message"
    puts "check_floorplan: could not run"
    exit 2
}

foreach name {LEVEL DEF FLOW_DIR TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
    stop "no targets for $level"
}
set target [dict get $targets $level]
foreach file [list $::env(DEF) $::env(FLOW_DIR)/$level/setup.tcl] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# settings of the flow
source $::env(FLOW_DIR)/$level/setup.tcl
foreach name {core_utilization sram_master pin_strip macro_halo macro_orientations pin_edge
              pin_groups signal_layers clock_layers scan_chains scan_inputs scan_outputs
              scan_enable synchronizer_first_stages} {
    if {![info exists $name]} {
        stop "setup.tcl of $level has no $name"
    }
}

# layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[catch {read_def $::env(DEF)} message]} {
    stop "cannot read $::env(DEF): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {double($value) / $::unit}]]
}
if {![llength [$block getRows]]} {
    stop "$::env(DEF) has no rows"
}

# settings against the targets
if {abs($core_utilization - [dict get $target utilization]) > 1e-6} {
    fail "settings: starting utilization $core_utilization, target [dict get $target utilization]"
}
if {$sram_master ne [dict get $target macro]} {
    fail "settings: SRAM $sram_master, target [dict get $target macro]"
}
if {$macro_orientations ne [dict get $target orientation]} {
    fail "settings: macro orientations $macro_orientations, target [dict get $target orientation]"
}
if {$pin_edge ne [dict get $target pin_edge]} {
    fail "settings: pins on the $pin_edge edge, target [dict get $target pin_edge]"
}
if {$scan_chains != [dict get $target chains] || [llength $scan_inputs] != $scan_chains
    || [llength $scan_outputs] != $scan_chains} {
    fail "settings: $scan_chains chains, target [dict get $target chains]"
}
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    set layer [$tech findLayer $high]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        fail "settings: $kind routing up to $high, above [dict get $target top_layer]"
    }
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cell_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set cell_area [expr {$cell_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set utilization [expr {$cell_area / $core_area}]
set low [dict get $target utilization]
set high [expr {$low + [dict get $target growth]}]
if {$utilization < $low - 0.01 || $utilization > $high} {
    fail [format "utilization %.3f, outside %.2f to %.2f" $utilization $low $high]
} else {
    pass [format "utilization %.3f (start %.2f)" $utilization $low]
}
if {$unplaced} {
    fail "$unplaced instances unplaced"
}

# macros: count, orientation, one row against the north edge of the core
if {[llength $macros] != [dict get $target macros]} {
    fail "[llength $macros] macros, target [dict get $target macros]"
}
# The row stands against the top of the core, lowered by less than one M4
# track so that the SRAM pins lie on the track grid. Without tracks it must
# stand exactly against it.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_step [expr {$tracks eq "NULL" ? 1 : [lindex [$tracks getGridPatternY 0] 2]}]
set row_y {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[[$macro getMaster] getName] ne [dict get $target macro]} {
        fail "macro $name is a [[$macro getMaster] getName]"
    }
    if {[$macro getOrient] ne [dict get $target orientation]} {
        fail "macro $name turned [$macro getOrient], target [dict get $target orientation] (pins west)"
    }
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $track_step} {
        fail "macro $name top at [um [$box yMax]], core top at [um [$core yMax]]"
    }
    lappend row_y [$box yMin]
}
if {[llength [lsort -unique $row_y]] > 1} {
    fail "macros stand at [llength [lsort -unique $row_y]] heights, not in one row"
}

# keep-outs: the pin-access strip west of each macro closed by blockages
# and fixed cells, holding only buffers, ties and taps, and a hard halo
# under each macro
set strip [expr {round($pin_strip * $unit)}]
set halo [expr {round($macro_halo * $unit)}]
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [list [$blockage isSoft] [$blockage getBBox]]
}
proc covers {box x0 y0 x1 y1} {
    expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
proc overlap_area {box other} {
    lassign $other x0 y0 x1 y1
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
proc inside {x y x0 y0 x1 y1} {
    expr {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1}
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set allowed {BUF* HB* TIEHI* TIELO* TAPCELL*}
set keepout_faults 0
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set strip_box [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
    set halo_box [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
    set hard 0
    set closed 0.0
    foreach entry $blockages {
        lassign $entry is_soft area
        if {!$is_soft && [covers $area {*}$halo_box]} {
            set hard 1
        }
        set closed [expr {$closed + [overlap_area $area $strip_box]}]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
            set closed [expr {$closed + [overlap_area [$inst getBBox] $strip_box]}]
        }
    }
    lassign $strip_box x0 y0 x1 y1
    set share [expr {$closed / (double($x1 - $x0) * ($y1 - $y0))}]
    if {$share < 0.95} {
        fail [format "pin-access strip of %s is closed over %.0f%%, not the whole" $name [expr {100 * $share}]]
        incr keepout_faults
    }
    if {!$hard} {
        fail "macro $name has no halo of [um $halo] um below it"
        incr keepout_faults
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        set centre_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set centre_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {[overlaps $cell {*}$halo_box]} {
            fail "[$inst getName] ($master) stands in the halo of $name"
            incr keepout_faults
        } elseif {[inside $centre_x $centre_y {*}$strip_box]} {
            if {![matches $master $allowed]} {
                fail "[$inst getName] ($master) stands in the pin-access strip of $name"
                incr keepout_faults
            }
        }
    }
}
if {!$keepout_faults} {
    pass "keep-outs: strips and halos at [llength $macros] macros, strips hold only buffers, ties and taps"
}

# pins: all on the planned edge and layers, each group in its stretch, and
# the west and east groups of the plan at their ends
set die [$block getDieArea]
set pin_faults 0
set places {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        incr pin_faults
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        fail "pin $name on [$layer getName], above [dict get $target top_layer]"
        incr pin_faults
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $pin_edge {
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {$x - [$die xMin]}] }
        top { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {$x - [$die xMin]}] }
        left { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {$y - [$die yMin]}] }
        right { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {$y - [$die yMin]}] }
    }
    if {!$on_edge} {
        fail "pin $name is not on the $pin_edge edge"
        incr pin_faults
    }
    dict set places $name $along
}
set length [expr {$pin_edge in {top bottom} ? [$die xMax] - [$die xMin] : [$die yMax] - [$die yMin]}]
foreach group $pin_groups {
    lassign $group from to patterns
    foreach pattern $patterns {
        set found 0
        dict for {name along} $places {
            if {![matches $name [list $pattern]]} continue
            incr found
            if {$along < $from * $length || $along > $to * $length} {
                fail "pin $name at [um $along] um, outside its stretch [um [expr {$from * $length}]] to [um [expr {$to * $length}]]"
                incr pin_faults
            }
        }
        if {!$found} {
            fail "no pin matches $pattern"
            incr pin_faults
        }
    }
}
set west {}
set east {}
set others {}
dict for {name along} $places {
    if {[matches $name [dict get $target west]]} {
        lappend west $along
    } elseif {[matches $name [dict get $target east]]} {
        lappend east $along
    } else {
        lappend others $along
    }
}
if {![llength $west] || ![llength $east]} {
    fail "pins: the west or east group of the plan is missing"
    incr pin_faults
} else {
    set west_end [tcl::mathfunc::max {*}$west]
    set east_start [tcl::mathfunc::min {*}$east]
    if {$west_end >= $east_start || ([llength $others]
        && ([tcl::mathfunc::min {*}$others] <= $west_end || [tcl::mathfunc::max {*}$others] >= $east_start))} {
        fail "pins: [dict get $target west] must lie west of the others and [dict get $target east] east of them"
        incr pin_faults
    }
}
if {!$pin_faults} {
    pass "pins: [dict size $places] on the $pin_edge edge, [dict get $target west] at the west end, [dict get $target east] at the east end"
}

# supply pins on the top layer
set supply_faults 0
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "no $net pin"
        incr supply_faults
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne [dict get $target top_layer]} {
                fail "$net pin on [[$box getTechLayer] getName], not [dict get $target top_layer]"
                incr supply_faults
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fail "[$net getName] has wires on [$layer getName]"
                incr supply_faults
                break
            }
        }
    }
}
if {!$supply_faults} {
    pass "supplies: pins and grid up to [dict get $target top_layer]"
}

# scan: every scan flop in exactly one chain from scan_in[k] to scan_out[k],
# chains balanced, no chain ending on a synchronizer's first stage, and
# every scan enable pin fed from the scan_en port through buffers
set flops {}
set plain {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops [$inst getName]
    } elseif {[string match ICG* $master]} {
        lappend gates [$inst getName]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend plain "[$inst getName] ($master)"
    }
}
set scan_faults 0
if {[llength $plain]} {
    fail "[llength $plain] flops without scan, such as [lindex $plain 0]"
    incr scan_faults
}
set buffers {BUF* HB*}
set inverters {INV* CKINV*}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The SI pins and ports that a net reaches, through the buffers and
# inverters that repair may have put on it
proc reach {net} {
    set si {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend si $cell
            } elseif {[matches [[$cell getMaster] getName] [concat $::buffers $::inverters]]} {
                lappend queue [output_net $cell]
            }
        }
    }
    return [list $si $ports]
}

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in [$block findBTerm [lindex $scan_inputs $chain]]
    set out [lindex $scan_outputs $chain]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
        fail "chain $chain: [lindex $scan_inputs $chain] missing or open"
        incr scan_faults
        continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    while {1} {
        lassign [reach $net] next ports
        if {[llength $next] > 1} {
            fail "chain $chain forks after [expr {$last eq "" ? [lindex $scan_inputs $chain] : $last}]"
            incr scan_faults
            break
        }
        if {![llength $next]} {
            if {$last eq "" || $out ni $ports} {
                fail "chain $chain from [lindex $scan_inputs $chain] does not reach $out"
                incr scan_faults
            }
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained [$inst getName]]} {
            fail "chain $chain passes [$inst getName] twice"
            incr scan_faults
            break
        }
        dict set chained [$inst getName] $chain
        incr length
        set last [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    if {[matches $last $synchronizer_first_stages]} {
        fail "chain $chain ends on $last, a synchronizer's first stage"
        incr scan_faults
    }
    lappend lengths $length
}
set loose [expr {[llength $flops] - [dict size $chained]}]
if {$loose} {
    fail "$loose scan flops in no chain"
    incr scan_faults
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths $lengths are not balanced"
    incr scan_faults
}
set enable [$block findBTerm $scan_enable]
set reached [dict create]
set inverted 0
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set queue [list [list [$enable getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                dict set reached [$cell getName] 1
                incr inverted $parity
            } elseif {[matches $master $buffers]} {
                lappend queue [list [output_net $cell] $parity]
            } elseif {[matches $master $inverters]} {
                lappend queue [list [output_net $cell] [expr {1 - $parity}]]
            }
        }
    }
}
if {$inverted} {
    fail "$inverted scan enable pins get $scan_enable inverted"
    incr scan_faults
}
set unreached [llength [lmap flop $flops {if {[dict exists $reached $flop]} continue; set flop}]]
if {$unreached} {
    fail "$unreached scan enable pins not fed from $scan_enable"
    incr scan_faults
}
# every clock gate opens in shift, with scan_en as its test enable
set closed [lmap gate $gates {if {[dict exists $reached $gate]} continue; set gate}]
if {[llength $closed]} {
    fail "[llength $closed] clock gates whose test enable is not $scan_enable, such as [lindex $closed 0]"
    incr scan_faults
}
if {!$scan_faults} {
    pass "scan: [llength $flops] flops in $scan_chains chains of $lengths, scan enable to every flop and to the test enable of [llength $gates] clock gates"
}

if {$failures} {
    puts "check_floorplan $level: $failures failed"
    exit 1
}
puts "check_floorplan $level: all passed"
exit 0
