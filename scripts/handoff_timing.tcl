# Hand-off timing of the top in one mode at one corner: worst paths, port budgets and clock arrivals

proc stop {message} {
    puts "FAIL $message"
    puts "handoff_timing: could not run"
    exit 2
}

foreach name {MODE CORNER DATABASE LIBS SPEF SDC OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [concat $::env(LIBS) $::env(DATABASE) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
file mkdir $::env(OUT)
set prefix $::env(OUT)/$mode.$corner

# design: the top's layout with the partitions' views of this corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The handed-over SDC names the registers that the port budgets count from
# and propagates the clocks.
read_sdc $::env(SDC)

# on-chip variation, and recovery and removal at the asynchronous resets
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# Loads set by the SDC count only once the parasitics are read again.
read_spef $::env(SPEF)

# worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt

# Worst path of one side through a group of ports, read from the timer's
# report: the external delay, the register whose clock arrival it counts
# from, the slack and the register or partition pin at the inner end.
proc port_path {side direction ports} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks -path_delay $side $through $ports -group_path_count 1 -format full_clock_expanded -digits 1
    }
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    set delay ""
    set reference ""
    set pin ""
    set inner ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+\S*\s*(input|output) external delay} $line -> value kind]
            && $kind eq $direction} {
            set delay [expr {abs($value)}]
            set reference $pin
        } elseif {[regexp {data arrival time} $line] && $inner eq ""} {
            set inner $pin
        } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+ [\^v] (\S+) \(} $line -> name]} {
            set pin $name
        }
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        stop "no $side path through $ports in the timer's report"
    }
    set register [expr {$direction eq "input" ? $inner : $start}]
    return [list $delay $reference $slack $register]
}

set core_chains {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set port_groups [list \
    "receive descriptors" {rxd_valid rxd_ready rxd_data[*]} \
    "message posts" {post_valid post_ready post_data[*]} \
    "ACKs" {ack_valid ack_ready ack_data[*]} \
    "completions" {cpl_tvalid cpl_tready cpl_tdata[*] cpl_tlast} \
    "registers" {ahb_*} \
    "bus reset" {fab_rst_n} \
    "core reset" {core_rst_n} \
    "scan, core_clk chains" $core_chains \
    "scan, fab_clk chain" {scan_in[23] scan_out[23]}]

set report [open $prefix.ports.part w]
puts $report "Port budgets of rsp_top, mode $mode, corner $corner (ps)"
puts $report ""
puts $report "Each row is the worst path of its side through the group's ports: the"
puts $report "input or output delay, the slack, and the register (or partition pin)"
puts $report "that captures an input or launches an output."
puts $report ""
set format "%-22s %-6s %5s  %-5s %8s %8s  %s"
puts $report [format $format group dir ports side delay slack register]
set references {}
foreach {group patterns} $port_groups {
    foreach direction {input output} {
        set ports [get_ports -quiet $patterns -filter "direction == $direction"]
        if {![llength $ports]} {
            continue
        }
        foreach side {max min} {
            set found [port_path $side $direction $ports]
            if {![llength $found]} {
                puts $report [format $format $group $direction [llength $ports] $side - - "no constrained path"]
                continue
            }
            lassign $found delay reference slack register
            if {$reference ne "" && $reference ni $references} {
                lappend references $reference
            }
            puts $report [format $format $group $direction [llength $ports] $side \
                [expr {$delay eq "" ? "-" : $delay}] $slack $register]
        }
    }
}

# clock arrival at a pin, the mean of early and late
proc arrival {pin} {
    with_output_to_variable text {report_arrival -digits 1 $pin}
    if {[regexp {\((\S+) \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return {}
}

# registers that the budgets count from
puts $report ""
puts $report "The delays count from the clock arrival at these registers, the ones"
puts $report "nearest the mean arrival (mean of early and late, ps):"
foreach pin $references {
    set found [arrival $pin]
    if {[llength $found]} {
        puts $report [format "  %-10s %8.1f  %s" [lindex $found 0] [lindex $found 1] $pin]
    }
}

# Clock arrival at the top's own registers and at the partitions' clock
# pins. The partitions are macros here and are no registers of the top.
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
        continue
    }
    set found [arrival $pin]
    if {[llength $found]} {
        dict lappend arrivals [lindex $found 0] [lindex $found 1]
    }
}
puts $report ""
puts $report "Clock arrival at the top's own registers (mean of early and late)"
puts $report [format "%-10s %9s %8s %8s %8s" clock registers min mean max]
dict for {clock times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %9d %8.1f %8.1f %8.1f" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts $report ""
puts $report "Clock arrival at the partitions' clock pins"
foreach pin [get_pins -quiet */core_clk] {
    set found [arrival $pin]
    if {[llength $found]} {
        puts $report [format "%-18s %-10s %8.1f" [get_full_name $pin] {*}$found]
    }
}

puts $report ""
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts $report [string trim $setup]
puts $report [string trim $hold]
close $report
file rename -force $prefix.ports.part $prefix.ports.rpt
puts "handoff_timing: $mode at $corner written to $prefix.*.rpt"
exit 0
