# Routing of the nets that an ECO changed, in a session read from the DEF
# in which every other net is a special net that the router keeps as it is
foreach file [lsort [glob $::env(FLOW_DIR)/lib/*.tcl]] {
    source $file
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/$::level/setup.tcl
source $::env(FLOW_DIR)/$::level/global_route.tcl
source $::env(FLOW_DIR)/$::level/eco_route.tcl
read_def $::env(ECO_HELD_DEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        incr routed
    }
}
puts "eco_route: $routed nets to route on $eco_routing_layers"

set_routing_layers -signal $eco_routing_layers -clock $eco_routing_layers
set_global_routing_layer_adjustment $eco_routing_layers $routing_reserve
global_route -verbose
lassign [split $eco_routing_layers -] bottom_layer top_layer
set drc_report $::reports/eco_route.drc.rpt
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    if {[file exists $drc_report] && [file size $drc_report] == 0} break
}
puts "eco_route: [expr {min($round, $eco_route_rounds)}] rounds of detailed routing"

# A changed net that keeps its base wires is routed here as a branch to a
# tap on them, and the rest of its wires are held under a second name. The
# router counts the branch against those wires, and the held wires cut at
# the tap, as violations. The spliced layout is checked over the die
# afterwards, where these are one net again.
if {![file exists $drc_report]} {
    flow_failure "eco_route: the router wrote no DRC report"
} else {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    set own 0
    set cut 0
    set other 0
    foreach violation [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $violation] {
            lappend names $name
        }
        set bases [lsort -unique [lmap name $names {regsub {__eco_held$} $name {}}]]
        if {[llength $names] == 2 && [llength $bases] == 1} {
            incr own
        } elseif {[llength [lsearch -all $names *__eco_held]]} {
            incr cut
        } else {
            incr other
        }
    }
    puts "eco_route: $other violations left, besides $own of kept nets against their own held wires\
        and $cut on held wires cut at a tap"
}

# Held nets that an earlier pass released because their wires crowded the
# changed nets' pins
set released 0
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
    set channel [open $::env(ECO_RELEASE)]
    set released [llength [split [string trim [read $channel]] \n]]
    close $channel
}
puts "eco_route: $released held nets released, at most $eco_release_limit"
if {$released > $eco_release_limit} {
    flow_failure "eco_route: $released held nets released, over the limit of $eco_release_limit"
}
finish_checks eco_route
write_def $::results/eco_routed.def
