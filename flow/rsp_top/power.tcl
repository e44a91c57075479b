# rsp_top power grid and bumps

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own rows get the partitions' rails and straps. M7 to M9 cover the
# whole die, partitions included, and M9 carries the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays put V6 cuts 34 nm and V8 cuts too close apart for
# the kit's spacing rules, so both get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Each partition is fed where the M7 straps cross its M6 pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells [list $bank_master $sequencer_master] -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bumps stand on a checkerboard of half the bump pitch, centred on the die,
# so that the bumps of each rail are one pitch apart along rows and columns.
# Sign-off takes each bump as points on the M9 straps of its net under the
# pad, four along each strap.
proc m9_straps {net} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
    }
    return [lsort -integer -unique $centres]
}

set die [$block getDieArea]
set step [dbu [expr {$bump_pitch / 2}]]
set pad [dbu $bump_pad]
set columns [expr {([$die dx] - $pad) / $step + 1}]
set rows [expr {([$die dy] - $pad) / $step + 1}]
set x0 [expr {([$die dx] - ($columns - 1) * $step) / 2}]
set y0 [expr {([$die dy] - ($rows - 1) * $step) / 2}]
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set sources [dict create VDD {} VSS {}]
set bumps [open $::reports/bumps.txt w]
puts $bumps "net x_um y_um points"
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $step}]
        set y [expr {$y0 + $row * $step}]
        set points {}
        foreach strap [dict get $straps $net] {
            if {abs($strap - $x) > $pad / 2 - [dbu 0.8]} continue
            foreach offset {-3 -1 1 3} {
                lappend points [list $strap [expr {$y + $offset * $pad / 8}]]
            }
        }
        if {![llength $points]} {
            flow_failure "bump at ([microns $x], [microns $y]) covers no M9 strap of $net"
        }
        dict lappend sources $net $points
        puts $bumps [format "%s %.3f %.3f %d" $net [microns $x] [microns $y] [llength $points]]
    }
}
close $bumps

# The same points for sign-off's configuration, a bump a line, and for the
# grid analysis
set fragment [open $::results/power_sources.toml w]
puts $fragment "\[power\]"
dict for {net bump_points} $sources {
    puts $fragment "sources.$net = \["
    foreach points $bump_points {
        set entries [lmap point $points {
            format {["M9", %.3f, %.3f]} [microns [lindex $point 0]] [microns [lindex $point 1]]
        }]
        puts $fragment "    [join $entries {, }],"
    }
    puts $fragment "\]"
    set volts [expr {$net eq "VDD" ? $typical_supply : 0.0}]
    set vsrc [open $::results/bumps_$net.vsrc w]
    foreach point [concat {*}$bump_points] {
        puts $vsrc [format "%.3f, %.3f, 1.6, %.2f" [microns [lindex $point 0]] [microns [lindex $point 1]] $volts]
    }
    close $vsrc
}
close $fragment
puts "bumps: [expr {$columns * $rows}] on a [microns $step] um checkerboard"
