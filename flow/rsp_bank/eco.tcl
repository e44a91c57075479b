# rsp_bank: the second revision's out-of-range rule, as gates in front of
# the registers whose next state changes

set eco_patch eco/rsp_bank_out_of_range.patch
set eco_cell_limit 200

# Flops hold their RTL value and the kit's scan flops give it inverted on
# QN, so a register's value is read from QN through the gates below.
proc value_n {name} {
    return [eco_net [eco_inst $name] QN]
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

# in range: {0, PSN} < expected. The expected bits come late, through the
# context forwarding, so they pass three low-threshold gates. With the PSN known early,
# expected > PSN where some bit has expected 1 over PSN 0 and every higher
# bit has expected 1 or PSN 0 (above, for bits, and covered).
set above {}
set covered {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend above [eco_gate AND2x2_ASAP7_75t_L [list A [lindex $expected $bit] B [lindex $psn_n $bit]]]
    lappend covered [eco_gate OR2x2_ASAP7_75t_L [list A [lindex $expected $bit] B [lindex $psn_n $bit]]]
}

proc group_above {above covered high} {
    set middle [expr {$high - 1}]
    set low [expr {$high - 2}]
    return [eco_gate AO322x2_ASAP7_75t_L [list A1 [lindex $covered $high] A2 [lindex $covered $middle] \
        A3 [lindex $above $low] B1 [lindex $covered $high] B2 [lindex $above $middle] \
        C1 [lindex $above $high] C2 [lindex $above $high]]]
}

# PSN bit 8 is zero, so expected bit 8 alone puts the top group above.
set above_low [group_above $above $covered 2]
set above_middle [group_above $above $covered 5]
set covered_middle [eco_gate AND3x1_ASAP7_75t_L [list A [lindex $covered 3] B [lindex $covered 4] \
    C [lindex $covered 5]]]
set above_high [eco_gate AO221x2_ASAP7_75t_L [list A1 [lindex $covered 7] A2 [lindex $above 6] \
    B1 [lindex $above 7] B2 [lindex $above 7] C [lindex $expected 8]]]
set covered_high [eco_gate AND2x2_ASAP7_75t_L [list A [lindex $covered 7] B [lindex $covered 6]]]

# The last gate is repeated for each pair of lanes and for the context
# lane, which keeps each copy's wire short.
proc in_range {} {
    upvar #0 covered_high covered_high covered_middle covered_middle above_low above_low \
        above_middle above_middle above_high above_high
    return [eco_gate AO322x2_ASAP7_75t_L [list A1 $covered_high A2 $covered_middle A3 $above_low \
        B1 $covered_high B2 $above_middle C1 $above_high C2 $above_high]]
}

# write qualifier: the bitmap lanes write a post, or a qualified op in range
set post [eco_gate INVx1_ASAP7_75t_L [list A [value_n {u_issue.r_data[0]$_DFF_P_}]]]
foreach pair {{0 1} {2 3}} {
    set in_range_of_pair [in_range]
    foreach lane $pair {
        set flop [eco_inst "u_lane$lane.m_write\$_DFF_P_"]
        eco_replace_d $flop [eco_gate OA21x2_ASAP7_75t_L [list A1 $in_range_of_pair A2 $post B [eco_net $flop D]]]
    }
}
set in_range [in_range]
set out_of_range_at_r [eco_gate INVx2_ASAP7_75t_L [list A $in_range]]
set open [next_state {u_ctx.m_qualified$_DFF_P_}]
set qualified [eco_inst {u_ctx.m_qualified$_DFF_P_}]
eco_replace_d $qualified [eco_gate AND2x2_ASAP7_75t_L [list A $open B $in_range]]

# the out-of-range register, in the context lane's chain
set out_of_range_next [eco_gate AND2x2_ASAP7_75t_L [list A $open B $out_of_range_at_r]]
set out_of_range_flop [eco_scan_flop {u_ctx.m_out_of_range$_DFF_P_} SDFHx1_ASAP7_75t_R \
    $out_of_range_next $qualified]
set out_of_range_n [eco_net $out_of_range_flop QN]
set out_of_range [eco_gate INVx2_ASAP7_75t_R [list A $out_of_range_n]]

# errored bit of the context left behind by a descriptor, written in W and
# forwarded from M
set descriptor_out_of_range_n [eco_gate NAND2x1_ASAP7_75t_R \
    [list A [value_n {u_check.m_data[0]$_DFF_P_}] B $out_of_range]]
set descriptor_out_of_range [eco_gate INVx1_ASAP7_75t_R [list A $descriptor_out_of_range_n]]
set written [eco_inst {u_ctx.w_context[46]$_DFF_P_}]
eco_replace_d $written [eco_gate OR2x2_ASAP7_75t_R [list A [eco_net $written D] B $descriptor_out_of_range]]
set forwarded_errored [eco_gate NOR3x1_ASAP7_75t_R [list A [value_n {u_issue.r_same_row_m$_DFF_P_}] \
    B [value_n {u_ctx.m_write$_DFF_P_}] C $descriptor_out_of_range_n]]
set forwarded [eco_inst {u_ctx.m_context[46]$_DFF_P_}]
eco_replace_d $forwarded [eco_gate OR2x2_ASAP7_75t_R [list A [eco_net $forwarded D] B $forwarded_errored]]

# ACK in the output FIFO. The window is zeroed where the op is stale or out
# of range: every load of the stale register now reads both, and the stale
# flag's own logic goes back to the register alone. The out-of-range flag
# takes the logic of an ECN bit, which also comes straight from a register.
proc ack_slice {bit} {
    set flops [list [eco_inst "u_ack_fifo.out_data\[$bit\]\$_DFF_P_"]]
    for {set entry 0} {$entry < 3} {incr entry} {
        lappend flops [eco_inst "u_ack_fifo.g_entry\[$entry\].data\[$bit\]\$_DFF_P_"]
    }
    return $flops
}

set stale_n [value_n {u_ctx.m_stale$_DFF_P_}]
set window_kept_n [eco_insert_after $stale_n AND2x2_ASAP7_75t_R A [list B $out_of_range_n]]
set moved [eco_substitute_leaf [ack_slice 122] $window_kept_n $stale_n]
if {$moved == 0} {
    error "ECO: the stale flag's slice does not read the stale register"
}
puts "ECO: $moved inputs of the stale flag's slice read the stale register again"
eco_clone_slice [ack_slice 118] [ack_slice 123] \
    [list [value_n {u_check.m_data[31]$_DFF_P_}] $out_of_range_n]

# Every new gate is of the low threshold, since most of them sit on the R
# stage's path from the context forwarding, and so is every gate of the
# changed write enables' cones, which gives back what the added gate takes.
# The low-threshold cells have the same footprints, so nothing moves.
set faster $::eco_added
foreach name {u_lane0.m_write$_DFF_P_ u_lane1.m_write$_DFF_P_ u_lane2.m_write$_DFF_P_ u_lane3.m_write$_DFF_P_
        u_ctx.m_qualified$_DFF_P_ u_ctx.m_out_of_range$_DFF_P_} {
    foreach inst [eco_cone [list [eco_inst $name]]] {
        if {[lsearch -exact $faster $inst] < 0} {
            lappend faster $inst
        }
    }
}
foreach inst $faster {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && [regsub {_R$} $master _L fast]} {
        set cell [[ord::get_db] findMaster $fast]
        if {$cell ne "NULL"} {
            $inst swapMaster $cell
        }
    }
}
