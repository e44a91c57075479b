# One output path of the top in one timer, against the handed-over SDC

proc stop {message} {
    puts "FAIL $message"
    puts "reference_pin_trace: could not run"
    exit 2
}

foreach name {LEFS LIBS DEF SPEF SDC PORT SIDE OUT} {
    if {![info exists ::env($name)]} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# The layout from its DEF, which both timers read
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

with_output_to_variable text {
    report_checks -path_delay $::env(SIDE) -to [get_ports $::env(PORT)] -format full_clock_expanded -digits 1
}
set channel [open $::env(OUT) w]
puts $channel $text
close $channel

# The lines that differ between the timers: the reference register's clock
# arrival, the pessimism removed and the slack
set reference ""
set pessimism ""
set slack ""
foreach line [split $text \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+) \^ (\S+/CLK) } $line -> time pin]} {
        set reference "$time $pin"
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
        set pessimism $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> value]} {
        set slack $value
    }
}
if {$reference eq "" || $pessimism eq "" || $slack eq ""} {
    stop "no path to $::env(PORT) with a reference register in the report"
}
puts "reference_pin_trace: $::env(PORT) $::env(SIDE): reference clock at $reference, pessimism removed $pessimism, slack $slack"
exit 0
