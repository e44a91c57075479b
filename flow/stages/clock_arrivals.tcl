# Clock arrivals of a stage at one corner (CORNER, slow or fast) by sink
# class: registers behind a clock gate, registers on a free leaf, SRAM clock
# pins and the gates' own clock pins, each with its least, mean and latest
# rising arrival. One corner is loaded, so nothing of the other leaks in.
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libs [dict create slow [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] \
    fast [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]]
foreach lib [dict get $libs $corner] {
    read_liberty $lib
}
load_settings
read_db $::results/$::env(STAGE).odb
read_constraints_behind_tree $::env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set classes {gated free sram gate}
foreach class $classes {
    set pins($class) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend pins(sram) "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    } elseif {[string match ICG* $name]} {
        lappend pins(gate) "[$inst getName]/CLK"
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        set gated 0
        # walk back through the tree's buffers to the first gate or the root
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set driver_name [[$driver getMaster] getName]
            if {[string match ICG* $driver_name]} {
                set gated 1
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        lappend pins([expr {$gated ? "gated" : "free"}]) "[$inst getName]/CLK"
    }
}

set lines {}
foreach edge {early late} property {arrival_min_rise arrival_max_rise} {
    set register_sum 0.0
    set register_count 0
    foreach class $classes {
        set values {}
        foreach pin $pins($class) {
            set arrival [get_property [get_pins $pin] $property]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                error "no clock arrival at $pin"
            }
            lappend values $arrival
        }
        if {![llength $values]} {
            lappend lines [format "%-4s %-5s %-6s %5d sinks" $corner $edge $class 0]
            continue
        }
        set sum [tcl::mathop::+ {*}$values]
        if {$class in {gated free}} {
            set register_sum [expr {$register_sum + $sum}]
            incr register_count [llength $values]
        }
        lappend lines [format "%-4s %-5s %-6s %5d sinks  least %6.1f  mean %6.1f  latest %6.1f ps" $corner $edge $class \
            [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
    if {$register_count} {
        lappend lines [format "%-4s %-5s registers' mean %.1f ps" $corner $edge [expr {$register_sum / $register_count}]]
    }
}
set report [join $lines "\n"]
puts $report
set out [open $::env(REPORT) w]
puts $out "# clock arrivals of $::level at stage $::env(STAGE), $corner corner, placement parasitics"
puts $out $report
close $out
