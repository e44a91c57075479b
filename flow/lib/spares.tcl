# Spare cells for late logic changes in the metal layers

# kind of a spare gate from its master: NAND2x1_ASAP7_75t_L is nand2
proc spare_kind {master} {
    if {![regexp {^([A-Z]+[0-9]*?)x[0-9]} $master -> kind]} {
        error "spares: no kind in $master"
    }
    return [string tolower $kind]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        flow_failure "spares: no cell $name"
    }
    return $master
}

# A point is free where no macro with its halo, no blockage and no region
# (the SRAM pin-access strips) covers it.
proc spare_covers {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc spare_keepouts {halo} {
    set block [ord::get_db_block]
    set margin [dbu $halo]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spare_tie {name master_pin} {
    set block [ord::get_db_block]
    lassign [split $master_pin /] master pin
    set inst [odb::dbInst_create $block [spare_master $master] ${name}_tie[string tolower $pin]]
    set suffix [expr {$pin eq "H" ? "high" : "low"}]
    set net [odb::dbNet_create $block ${name}_$suffix]
    [$inst findITerm $pin] connect $net
    return [list $inst $net]
}

# Cells of one group stand in a row from the point, so that the legalizer
# moves them little.
proc spare_row {insts x y} {
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

proc spare_group {index x y cells tie_low tie_high} {
    set block [ord::get_db_block]
    set name [format spare_g%02d $index]
    lassign [spare_tie $name $tie_low] low_cell low
    lassign [spare_tie $name $tie_high] high_cell high
    set insts [list $low_cell $high_cell]
    set counts [dict create]
    foreach {master count} $cells {
        set cell [spare_master $master]
        set kind [spare_kind $master]
        for {set k 0} {$k < $count} {incr k} {
            dict incr counts $kind
            set inst [odb::dbInst_create $block $cell ${name}_${kind}_[dict get $counts $kind]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend insts $inst
        }
    }
    foreach item [concat $insts [list $low $high]] {
        $item setDoNotTouch 1
    }
    spare_row $insts $x $y
    return [llength $insts]
}

proc spare_centre_of {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            lassign [centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        flow_failure "spares: no placed cell matches $pattern"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Groups of spare gates: one at each free point of a regular grid over the
# core, and the clusters at the centre of the named cells. Each group has a
# tie-low cell that holds every input and a tie-high cell whose net has no
# load, for a change that needs a constant one.
proc insert_spare_gates {pitch clusters cells tie_low tie_high halo} {
    lassign [core_box] x0 y0 x1 y1
    lassign $pitch pitch_x pitch_y
    set step_x [dbu $pitch_x]
    set step_y [dbu $pitch_y]
    set keepouts [spare_keepouts $halo]
    set points {}
    for {set y [expr {$y0 + $step_y / 2}]} {$y < $y1} {incr y $step_y} {
        for {set x [expr {$x0 + $step_x / 2}]} {$x < $x1} {incr x $step_x} {
            if {![spare_covers $keepouts $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
    set regular [llength $points]
    foreach {pattern count} $clusters {
        lassign [spare_centre_of $pattern] x y
        for {set k 0} {$k < $count} {incr k} {
            lappend points [list $x [expr {$y + ($k - ($count - 1) / 2.0) * [dbu 2.16]}]]
        }
    }
    set index 0
    set total 0
    foreach point $points {
        lassign $point x y
        incr total [spare_group [incr index] [expr {int($x)}] [expr {int($y)}] $cells $tie_low $tie_high]
    }
    puts "spares: $index groups of gates ($regular on the grid, [expr {$index - $regular}] in clusters), $total cells"
}
