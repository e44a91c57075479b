# Port slacks of the top's timing model against those of its layout, one mode at one corner

proc stop {message} {
    puts "FAIL $message"
    puts "model_port_timing: could not run"
    exit 2
}

# The timer ends a script that raises an error with status 1, which would
# read as a failed check, so the body runs again under catch and any error
# ends with status 2.
if {![info exists ::model_port_timing_body]} {
    set ::model_port_timing_body 1
    if {[catch {source [info script]} message]} {
        stop $message
    }
    exit 0
}

foreach name {STEP MODE CORNER LIBS SDC OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set step $::env(STEP)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$step eq "layout"} {
    set inputs {NETLIST SPEF}
} elseif {$step eq "model"} {
    set inputs {MODEL}
} else {
    stop "STEP is $step, not layout or model"
}
foreach name $inputs {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set prefix $::env(OUT)/$mode.$corner
set files [concat $::env(LIBS) $::env(SDC) [lmap name $inputs {set ::env($name)}]]
if {$step eq "model"} {
    lappend files $prefix.references.tsv $prefix.layout.tsv
}
foreach file $files {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
file mkdir $::env(OUT)

# Sign-off writes its resolved constraints in ns and fF.
proc read_commands {path} {
    set channel [open $path]
    set commands {}
    set command ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
            continue
        }
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1] " "
            continue
        }
        lappend commands [string trim "$command$line"]
        set command ""
    }
    close $channel
    if {$command ne ""} {
        stop "$path ends inside a command"
    }
    return $commands
}
set commands [read_commands $::env(SDC)]

# Worst setup and hold slack of the paths that start or end at each port,
# ps. The clock ports carry the paths of every register, so they are left
# out. A port's own slack property is no use here, because the timer gives
# one even to an input that reaches no endpoint.
proc write_slacks {path} {
    set table [open $path.part w]
    puts $table "port\tdirection\tsetup\thold"
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set ports [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]]
    foreach port $ports {
        if {$port in $clocks} {
            continue
        }
        set object [get_ports $port]
        set direction [get_property $object direction]
        set end [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach side {max min} {
            set found [find_timing_paths $end $object -path_delay $side -group_path_count 1]
            if {![llength $found]} {
                lappend slacks -
                continue
            }
            set worst ""
            foreach path_end $found {
                set value [get_property $path_end slack]
                if {![string is double -strict $value]} {
                    stop "slack of port $port reads '$value'"
                }
                if {$worst eq "" || $value < $worst} {
                    set worst $value
                }
            }
            lappend slacks [format %.1f [expr {$worst * 1000.0}]]
        }
        puts $table [join [list $port $direction {*}$slacks] \t]
    }
    close $table
    file rename -force $path.part $path
}

foreach lib [concat $::env(LIBS) [expr {$step eq "model" ? $::env(MODEL) : ""}]] {
    read_liberty $lib
}
set_cmd_units -time ns -capacitance fF

if {$step eq "layout"} {
    # the top's netlist, its partitions by their views, sign-off's parasitics
    read_verilog $::env(NETLIST)
    link_design rsp_top
    read_spef $::env(SPEF)
    foreach command $commands {
        if {[catch {uplevel #0 $command} message]} {
            stop "constraint not read: [string range $command 0 120]: $message"
        }
    }
    # Loads set by the SDC count only once the parasitics are read again.
    read_spef $::env(SPEF)
    write_slacks $prefix.layout.tsv

    # Clock arrival at each reference pin, early and late, as the model's
    # session needs it
    set references [open $prefix.references.tsv.part w]
    set pins {}
    foreach command $commands {
        if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> pin] && $pin ni $pins} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        # The timer evaluates the body inside its own proc, so it gets the pin, not a variable.
        with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
        if {![regexp {\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
            stop "no clock arrival at $pin"
        }
        puts $references [join [list $pin $clock $early $late] \t]
    }
    close $references
    file rename -force $prefix.references.tsv.part $prefix.references.tsv
    puts "model_port_timing: layout, $mode at $corner, [llength $pins] reference pins"
    exit 0
}

# The model stands as one instance in a wrapper with the same ports.
set cell [get_lib_cells */rsp_top]
if {[llength $cell] != 1} {
    stop "the model library holds no single cell rsp_top"
}
set buses [dict create]
set directions [dict create]
foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } elseif {[regexp {^\w+$} $name]} {
        set base $name
        dict set buses $base {}
    } else {
        continue
    }
    dict set directions $base [get_property $port direction]
}
set wrapper [open $::env(OUT)/model_wrapper.v w]
set declarations {}
set connections {}
dict for {name bits} $buses {
    set direction [dict get $directions $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
puts $wrapper "module rsp_top_model ([join [dict keys $buses] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  rsp_top u_model ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(OUT)/model_wrapper.v
link_design rsp_top_model

# The reference pins are registers inside the model. Its arcs count from
# its clock pin and so hold the clock insertion already, so each external
# delay moves by the reference pin's arrival in the layout instead. The
# timer takes that arrival on the path's own side, late for -max and early
# for -min, at inputs and outputs alike, and so does this session.
set arrivals [dict create]
set channel [open $prefix.references.tsv]
foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] pin clock early late
    dict set arrivals $pin [list $early $late]
}
close $channel

set kept 0
set moved 0
foreach command $commands {
    regexp {^\S+} $command name
    switch -- $name {
        current_design {
            continue
        }
        create_clock - set_clock_uncertainty - set_propagated_clock - set_driving_cell - set_load -
        set_case_analysis - set_false_path - set_max_delay {
            incr kept
        }
        set_timing_derate {
            # Kept: the model's setup and hold arcs carry the derates of the
            # session that wrote it, but its clock-to-output arcs are
            # nominal. The timer derates delays and not checks, so only
            # the latter take the derate here.
            incr kept
        }
        set_input_delay - set_output_delay {
            if {![regexp {^(\S+) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command \
                    -> name delay options pin ports]} {
                stop "external delay not read: [string range $command 0 120]"
            }
            if {![dict exists $arrivals $pin]} {
                stop "no arrival measured at $pin"
            }
            lassign [dict get $arrivals $pin] early late
            set sign [expr {$name eq "set_input_delay" ? 1 : -1}]
            set sides [lsearch -all -inline -regexp [split $options] {^-(min|max)$}]
            if {![llength $sides]} {
                set sides {-max -min}
            }
            foreach side $sides {
                set arrival [expr {$side eq "-max" ? $late : $early}]
                set shifted [format %.6f [expr {$delay + $sign * $arrival}]]
                set options [string trim [regsub -all {(^| )-(min|max)( |$)} $options " "]]
                if {[catch {uplevel #0 "$name $shifted $options $side $ports"} message]} {
                    stop "constraint not read: [string range $command 0 120]: $message"
                }
            }
            incr moved
            continue
        }
        default {
            stop "constraint not read: [string range $command 0 120]"
        }
    }
    if {[catch {uplevel #0 $command} message]} {
        stop "constraint not read: [string range $command 0 120]: $message"
    }
}
write_slacks $prefix.model.tsv

# port by port against the layout
proc read_slacks {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "port\tdirection\tsetup\thold"} {
        stop "$path has no header"
    }
    set slacks [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            stop "$path: line not read: $line"
        }
        foreach value [lrange $fields 2 3] {
            if {$value ne "-" && ![string is double -strict $value]} {
                stop "$path: line not read: $line"
            }
        }
        dict set slacks [lindex $fields 0] [lrange $fields 1 3]
    }
    return $slacks
}
set layout [read_slacks $prefix.layout.tsv]
set model [read_slacks $prefix.model.tsv]

set groups {
    "receive descriptors" {rxd_*}
    "message posts" {post_*}
    "ACKs" {ack_*}
    "completions" {cpl_*}
    "registers" {ahb_*}
    "resets" {core_rst_n fab_rst_n}
    "scan" {scan_*}
}
proc group_of {port} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $group
            }
        }
    }
    stop "port $port is in no group"
}

# A model that reads a port better than the layout fails it. One that reads
# it worse is safe and only noted. Ports in KNOWN are noted too, for a
# difference written down with its reason where the check is run.
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 2.0}]
set known [expr {[info exists ::env(KNOWN)] ? $::env(KNOWN) : {}}]
set worst [dict create]
set faults {}
set notes {}
set compared 0
if {[lsort [dict keys $layout]] ne [lsort [dict keys $model]]} {
    lappend faults "the model's ports differ from the layout's"
}
dict for {port values} $layout {
    if {![dict exists $model $port]} {
        continue
    }
    set group [group_of $port]
    lassign $values direction layout_setup layout_hold
    lassign [dict get $model $port] - model_setup model_hold
    foreach check {setup hold} ours [list $model_setup $model_hold] theirs [list $layout_setup $layout_hold] {
        set key [list $group $direction $check]
        if {$ours eq "-" && $theirs eq "-"} {
            continue
        }
        incr compared
        if {$ours eq "-" || $theirs eq "-"} {
            lappend faults "$port $check: $theirs in the layout, $ours in the model"
            set difference unconstrained
        } else {
            set difference [expr {$ours - $theirs}]
            if {$difference > $tolerance && $port in $known} {
                lappend notes "KNOWN $port $check: $theirs in the layout, $ours in the model"
            } elseif {$difference > $tolerance} {
                lappend faults "$port $check: $theirs in the layout, $ours in the model"
            } elseif {$difference < -$tolerance} {
                lappend notes "PESSIMISTIC $port $check: $theirs in the layout, $ours in the model"
            }
        }
        set entry [list $port $theirs $ours $difference]
        if {![dict exists $worst $key]} {
            dict set worst $key $entry
        } else {
            set held [lindex [dict get $worst $key] 3]
            if {$difference eq "unconstrained" || ($held ne "unconstrained" && abs($difference) > abs($held))} {
                dict set worst $key $entry
            }
        }
    }
}

set report [open $prefix.compare.rpt w]
puts $report "Largest difference of port slack, model minus layout, mode $mode, corner $corner (ps)"
puts $report ""
set format "%-20s %-6s %-5s %6s %9s %9s %12s  %s"
puts $report [format $format group dir check ports layout model difference port]
foreach {group patterns} $groups {
    foreach direction {input output} {
        foreach check {setup hold} {
            set key [list $group $direction $check]
            if {![dict exists $worst $key]} {
                continue
            }
            set count 0
            dict for {port values} $layout {
                if {[group_of $port] eq $group && [lindex $values 0] eq $direction} {
                    incr count
                }
            }
            lassign [dict get $worst $key] port theirs ours difference
            if {[string is double -strict $difference]} {
                set difference [format %+.1f $difference]
            }
            puts $report [format $format $group $direction $check $count $theirs $ours $difference $port]
        }
    }
}
puts $report ""
foreach note $notes {
    puts $report $note
}
foreach fault $faults {
    puts $report "FAIL $fault"
}
close $report

foreach fault [lrange $faults 0 9] {
    puts "FAIL $fault"
}
set verdict "$mode at $corner, $compared port checks, [llength $faults] better in the model by over $tolerance ps or constrained on one side only, [llength $notes] noted"
puts "model_port_timing: $verdict, see $prefix.compare.rpt"
exit [expr {[llength $faults] ? 1 : 0}]
