# rsp_bank: the second revision's out-of-range rule, wired from the spare
# cells in front of the registers whose next state changes

set eco_patch eco/rsp_bank_out_of_range.patch
set eco_inverter INVx2_ASAP7_75t_L

# Flops hold their RTL value and the kit's scan flops give it inverted on
# QN, so a register's value is read from QN through the gates below, at
# the end of its buffer tree.
proc value_n {name} {
    return [eco_tap [eco_net [eco_inst $name] QN]]
}

proc next_state {name} {
    return [eco_net [eco_inst $name] D]
}

# PSN and expected count. The expected count is the forwarded context word
# that the context register takes in R.
set psn_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend psn_n [value_n "u_issue.r_data\[[expr {23 + $bit}]\]\$_DFF_P_"]
}
set expected {}
for {set bit 0} {$bit < 9} {incr bit} {
    lappend expected [next_state "u_ctx.m_context\[$bit\]\$_DFF_P_"]
}

# in range: {0, PSN} < expected
# The expected bits come late, through the context forwarding, so the
# compare is a tree of inverting gates of alternating polarity, four levels
# deep. A bit is above where expected is 1 over PSN 0, and covered where
# expected is 1 or PSN 0. PSN bit 8 is zero, so expected bit 8 joins the
# term of bit 7, and bit 0 needs no covered term.
set above_n {}
set covered_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    set e [lindex $expected $bit]
    set p [lindex $psn_n $bit]
    if {$bit == 7} {
        lappend above_n [eco_gate AOI21x1_ASAP7_75t_L [list A1 $e A2 $p B [lindex $expected 8]]]
    } else {
        lappend above_n [eco_gate NAND2x1_ASAP7_75t_L [list A $e B $p]]
    }
    lappend covered_n [expr {$bit ? [eco_gate NOR2x1_ASAP7_75t_L [list A $e B $p]] : ""}]
}

# pairs of bits
set above_2 {}
set covered_2 {}
foreach low {0 2 4 6} {
    set high [expr {$low + 1}]
    lappend above_2 [eco_gate OAI21x1_ASAP7_75t_L [list A1 [lindex $covered_n $high] \
        A2 [lindex $above_n $low] B [lindex $above_n $high]]]
    lappend covered_2 [expr {$low ? [eco_gate NOR2x1_ASAP7_75t_L [list A [lindex $covered_n $high] \
        B [lindex $covered_n $low]]] : ""}]
}

# halves
set above_low_n [eco_gate AOI21x1_ASAP7_75t_L [list A1 [lindex $covered_2 1] A2 [lindex $above_2 0] \
    B [lindex $above_2 1]]]
set above_high_n [eco_gate AOI21x1_ASAP7_75t_L [list A1 [lindex $covered_2 3] A2 [lindex $above_2 2] \
    B [lindex $above_2 3]]]
set covered_high_n [eco_gate NAND2x1_ASAP7_75t_L [list A [lindex $covered_2 3] B [lindex $covered_2 2]]]

# One last gate serves the four lanes and the context lane. Copies of it
# took the spares nearest the compare from its other levels, which cost more
# than their shorter wires gave.
set post [eco_gate $eco_inverter [list A [value_n {u_issue.r_data[0]$_DFF_P_}]]]
set in_range [eco_gate OAI21x1_ASAP7_75t_L [list A1 $covered_high_n A2 $above_low_n B $above_high_n]]

# write qualifier: the bitmap lanes write a post, or a qualified op in range
for {set lane 0} {$lane < 4} {incr lane} {
    set flop [eco_inst "u_lane$lane.m_write\$_DFF_P_"]
    eco_replace_d $flop [eco_gate OA21x2_ASAP7_75t_L [list A1 $in_range A2 $post B [eco_net $flop D]]]
}
set out_of_range_at_r [eco_gate $eco_inverter [list A $in_range]]
set open [next_state {u_ctx.m_qualified$_DFF_P_}]
set qualified [eco_inst {u_ctx.m_qualified$_DFF_P_}]
eco_replace_d $qualified [eco_gate AND2x2_ASAP7_75t_L [list A $open B $in_range]]

# the out-of-range register, a spare flop on the clock leaf of m_qualified
set out_of_range_next [eco_gate AND2x2_ASAP7_75t_L [list A $open B $out_of_range_at_r]]
set out_of_range_flop [eco_spare_flop {u_ctx.m_out_of_range$_DFF_P_} $out_of_range_next $qualified]
set out_of_range_n [eco_net $out_of_range_flop QN]
set out_of_range [eco_gate $eco_inverter [list A $out_of_range_n]]

# errored bit of the context left behind by a descriptor, written in W and
# forwarded from M
set descriptor [value_n {u_check.m_data[0]$_DFF_P_}]
set written [eco_inst {u_ctx.w_context[46]$_DFF_P_}]
eco_replace_d $written [eco_gate AO21x1_ASAP7_75t_L [list A1 $descriptor A2 $out_of_range B [eco_net $written D]]]
set forwarding [eco_gate NOR2x1_ASAP7_75t_L [list A [value_n {u_issue.r_same_row_m$_DFF_P_}] \
    B [value_n {u_ctx.m_write$_DFF_P_}]]]
set forwarding_descriptor [eco_gate AND2x2_ASAP7_75t_L [list A $forwarding B $descriptor]]
set forwarded [eco_inst {u_ctx.m_context[46]$_DFF_P_}]
eco_replace_d $forwarded [eco_gate AO21x1_ASAP7_75t_L [list A1 $forwarding_descriptor A2 $out_of_range \
    B [eco_net $forwarded D]]]

# ACK in the output FIFO. The window is zeroed where the op is stale or out
# of range: every load of the stale register now reads both, and the stale
# flag's own logic goes back to the register alone.
proc ack_slice {bit} {
    set flops [list [eco_inst "u_ack_fifo.out_data\[$bit\]\$_DFF_P_"]]
    for {set entry 0} {$entry < 3} {incr entry} {
        lappend flops [eco_inst "u_ack_fifo.g_entry\[$entry\].data\[$bit\]\$_DFF_P_"]
    }
    return $flops
}

set stale_n [eco_net [eco_inst {u_ctx.m_stale$_DFF_P_}] QN]
set window_kept_n [eco_insert_after $stale_n AND2x2_ASAP7_75t_L A [list B $out_of_range_n]]
set moved [eco_substitute_leaf [ack_slice 122] $window_kept_n $stale_n]
if {$moved == 0} {
    error "ECO: the stale flag's slice does not read the stale register"
}
puts "ECO: $moved inputs of the stale flag's slice read the stale register again"

# The out-of-range flag, which the base holds at zero, is built like the
# ECN bit beside it: the ring entries take the flag at their D pins behind
# their gates, and the output register takes the flag on a direct push and
# the ring's head otherwise. The push select and its complement are those of
# the ECN bit's output multiplexer, an AND-OR whose product with the ECN bit
# holds the select and whose other product holds the complement beside the
# ring's head. The repairs swap its like pins, so each pin is told by its net.
set ecn_slice [ack_slice 118]
set ecn_leaf [value_n {u_check.m_data[31]$_DFF_P_}]
set ecn_own [eco_exclusive $ecn_slice]
set ecn_mux [[eco_driver [eco_net [lindex $ecn_slice 0] D]] getInst]
set products [dict create]
foreach iterm [$ecn_mux getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set driver [eco_driver $net]
    if {[lindex [eco_trace_back $net] 0] eq [lindex [eco_trace_back $ecn_leaf] 0]} {
        set role push
    } elseif {$driver ne "NULL" && [lsearch -exact $ecn_own [$driver getInst]] >= 0} {
        set role head
    } else {
        set role select
    }
    dict lappend products [string index [[$iterm getMTerm] getName] 0] [list $role $net]
}
set direct {}
set direct_n {}
dict for {product pins} $products {
    set roles [lsort -unique [lmap pin $pins {lindex $pin 0}]]
    foreach pin $pins {
        lassign $pin role net
        if {$role ne "select"} continue
        if {"push" in $roles} {
            lappend direct $net
        } elseif {"head" in $roles} {
            lappend direct_n $net
        }
    }
}
if {[dict size $products] != 2 || [llength $direct] != 1 || [llength $direct_n] != 1} {
    error "ECO: the ECN bit's output multiplexer [$ecn_mux getName] is not a select of the push and the ring's head"
}

lassign [ack_slice 123] flag_output
set head_n {}
for {set entry 0} {$entry < 3} {incr entry} {
    set flag_entry [eco_inst "u_ack_fifo.g_entry\[$entry\].data\[123\]\$_DFF_P_"]
    set read_n [value_n "u_ack_fifo.read_place\[$entry\]\$_DFFE_PP_"]
    set pins [list A1 [eco_net $flag_entry QN] A2 $read_n]
    if {$entry == 0} {
        set head_n [eco_gate OR2x2_ASAP7_75t_L [list A [eco_net $flag_entry QN] B $read_n]]
    } else {
        set head_n [eco_gate OA21x2_ASAP7_75t_L [concat $pins [list B $head_n]]]
    }
    eco_replace_d $flag_entry $out_of_range
}
set head [eco_gate $eco_inverter [list A $head_n]]
eco_replace_d $flag_output [eco_gate AO22x1_ASAP7_75t_L [list A1 $direct A2 $out_of_range B1 $direct_n B2 $head]]
