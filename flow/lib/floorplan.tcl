# Outline, macro rows, keep-outs, taps and pins

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Spare flops stay out of the sizing, so the core follows the logic alone.
proc cell_area {} {
    set std 0.0
    set macro 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro [expr {$macro + $area}]
        } else {
            set std [expr {$std + $area}]
        }
    }
    return [list $std $macro]
}

# Core outline for a utilization (cells and macros over the core), in whole
# sites and rows: square, unless the core must be wider, as for a row of
# macros, and then as tall as the area needs. The die adds the margin on
# every side, and the platform's tracks follow.
proc size_core {site_name utilization min_width margin} {
    lassign [cell_area] std macro
    set area [expr {($std + $macro) / $utilization}]
    set site ""
    foreach lib [[ord::get_db] getLibs] {
        if {[set found [$lib findSite $site_name]] ne "NULL"} {
            set site $found
        }
    }
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    set width [expr {max(sqrt($area), $min_width)}]
    set sites [expr {int(ceil($width / $site_width))}]
    set rows [expr {round($area / ($sites * $site_width) / $row_height)}]
    puts [format "core: cells %.1f um2, macros %.1f um2, %d sites by %d rows (%.2f x %.2f um), utilization %.1f%%" \
        $std $macro $sites $rows [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
        [expr {100.0 * ($std + $macro) / ($sites * $site_width * $rows * $row_height)}]]
    set width [expr {$sites * $site_width}]
    set height [expr {$rows * $row_height}]
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

# Width of a row of macros of one master, each with its pin-access strip
proc macro_row_width {master count strip} {
    set lef [[ord::get_db] findMaster $master]
    return [expr {$count * ([microns [$lef getWidth]] + $strip)}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc snap {value step} {
    return [expr {int(floor(double($value) / $step)) * $step}]
}

# SRAMs in one row along the north edge of the core, west to east in the
# given order, each behind a pin-access strip on its west (pin) side. Each
# instance pattern must match exactly one instance of the master.
proc place_macro_row {master order strip} {
    set macros [insts_of_master $master]
    if {[llength $macros] != [llength $order]} {
        error "[llength $macros] instances of $master, [llength $order] places in the row"
    }
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [$site getWidth]
    set width [[[lindex $macros 0] getMaster] getWidth]
    set height [[[lindex $macros 0] getMaster] getHeight]
    set pitch [expr {$width + [dbu $strip]}]
    set row_width [expr {[llength $order] * $pitch}]
    if {$row_width > $core_x1 - $core_x0} {
        error "the row of [llength $order] $master needs [microns $row_width] um, the core is [microns [expr {$core_x1 - $core_x0}]] um wide"
    }
    set x [snap [expr {$core_x0 + ($core_x1 - $core_x0 - $row_width) / 2}] $site_width]
    set y [expr {$core_y1 - $height}]

    foreach pattern $order {
        set matches {}
        foreach inst $macros {
            if {[string match $pattern [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            error "$pattern matches [llength $matches] instances of $master"
        }
        set inst [lindex $matches 0]
        set x [snap [expr {$x + [dbu $strip]}] $site_width]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "macro %s at (%.3f, %.3f) R0" [$inst getName] [microns $x] [microns $y]]
        set x [expr {$x + $width}]
    }
}

# Macro pins that are bars on a horizontal layer are reached by the router
# only along that layer's tracks, so each macro moves down until the centre
# of its first signal pin lies on the track grid.
proc align_macro_pins {master layer} {
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$tracks getGridPatternY 0] track_origin track_count track_step
    foreach inst [insts_of_master $master] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set pin [$iterm getBBox]
                break
            }
        }
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set shift [expr {($centre - $track_origin) % $track_step}]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - $shift}]
        $inst setPlacementStatus FIRM
    }
}

# The rows beside each macro stop a site short of it, so that their rails
# keep clear of its obstruction, which covers M1 and M2: ending at its edge
# they touched it, and on the site grid east of it they began 10 nm away.
# The rows below it keep the halo.
proc add_macro_halos {master halo} {
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    foreach inst [insts_of_master $master] {
        odb::dbBox_create $inst $site_width [dbu $halo] $site_width [dbu $halo]
    }
}

# The strip in front of each macro's pins and a halo under the macro are
# placement blockages. The strip stays closed to logic through placement,
# since soft blockages let global placement fill it, and the stage that
# fixes hold opens it to the buffers on the SRAM inputs. End caps and ties
# are fixed in it already and may not lie under a hard blockage, so the
# strip is closed row by row between them, in runs of rows alike.
proc add_macro_keepouts {master strip halo} {
    set block [ord::get_db_block]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
            lappend fixed [$inst getBBox]
        }
    }
    foreach macro [insts_of_master $master] {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - [dbu $strip]}]
        set x1 [$box xMin]
        set runs {}
        foreach row [lsort -command compare_rows [$block getRows]] {
            set row_box [$row getBBox]
            if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
            if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
            set west [expr {max($x0, [$row_box xMin])}]
            set east [expr {min($x1, [$row_box xMax])}]
            foreach cell $fixed {
                if {[$cell yMin] != [$row_box yMin] || [$cell xMax] <= $west || [$cell xMin] >= $east} continue
                if {[$cell xMin] + [$cell xMax] < $x0 + $x1} {
                    set west [expr {max($west, [$cell xMax])}]
                } else {
                    set east [expr {min($east, [$cell xMin])}]
                }
            }
            set last [lindex $runs end]
            if {[llength $last] && [lindex $last 0] == $west && [lindex $last 2] == $east
                && [lindex $last 3] == [$row_box yMin]} {
                lset runs end 3 [$row_box yMax]
            } else {
                lappend runs [list $west [$row_box yMin] $east [$row_box yMax]]
            }
        }
        foreach run $runs {
            odb::dbBlockage_create $block {*}$run
        }
        odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [dbu $halo]}] \
            [$box xMax] [$box yMin]
    }
}

proc compare_rows {first second} {
    expr {[[$first getBBox] yMin] - [[$second getBBox] yMin]}
}

# Pins from the partition's pin table (pin, edge, layer, track, offset),
# each centred at its offset along the edge. Every signal port must have a
# row, since the top routes to these places.
proc place_table_pins {table size} {
    set die [[ord::get_db_block] getDieArea]
    set file [open $table]
    set rows [split [read $file] \n]
    close $file
    set placed 0
    foreach line $rows {
        if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} continue
        lassign [split $line ,] pin edge layer track offset
        if {[llength [get_ports -quiet $pin]] != 1} {
            error "pin table $table: no port $pin"
        }
        switch $edge {
            bottom {set location [list $offset 0]}
            top {set location [list $offset [microns [$die yMax]]]}
            left {set location [list 0 $offset]}
            right {set location [list [microns [$die xMax]] $offset]}
            default {error "pin table $table: edge $edge of $pin"}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr placed
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "port [$bterm getName] has no row in the pin table $table"
        }
    }
    puts "pins placed from $table: $placed"
}

# The tie cells that hold SRAM inputs (the write masks) stand in the
# pin-access strip, in the row of their pin and packed from the row's end
# at the macro outwards, and stay there. Rows stop up to a site short of
# the macro, so that their rails keep clear of its obstruction.
proc place_macro_ties {} {
    set block [ord::get_db_block]
    set next [dict create]
    set count 0
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
            lappend fixed [$inst getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set loads [lsearch -all -inline -not [[$iterm getNet] getITerms] $iterm]
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} continue
        set pin [$load getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set macro_x [[$macro getBBox] xMin]
        foreach row [$block getRows] {
            set box [$row getBBox]
            set site_width [[$row getSite] getWidth]
            if {[$box yMin] > $pin_y || $pin_y >= [$box yMax]} continue
            if {[$box xMax] > $macro_x || [$box xMax] < $macro_x - $site_width} continue
            if {[dict exists $next $row]} {
                set edge [dict get $next $row]
            } else {
                set edge [$box xMax]
                foreach cell $fixed {
                    if {[$cell yMin] == [$box yMin] && [$cell xMax] == $edge} {
                        set edge [$cell xMin]
                    }
                }
            }
            set x [expr {$edge - [[$inst getMaster] getWidth]}]
            dict set next $row $x
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$box yMin]
            $inst setPlacementStatus FIRM
            incr count
            break
        }
    }
    puts "ties placed in front of macro pins: $count"
}
