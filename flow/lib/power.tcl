# Supply nets and the power grid

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Rails on M1 and M2 along the rows, straps on M5 and M6, pins on M6. The
# 18 nm rails carry the cells' current only to the next M5 strap, so the M5
# straps stand closer than the M6 ones. The SRAMs' supply pins are M4 bars,
# which M5 straps of their own cross and take down at a finer pitch still:
# with one strap of the core grid over each SRAM, its centre dropped 11 mV.
proc build_power_grid {strap_pitch rail_strap_pitch sram_strap_pitch} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name macros -voltage_domains CORE -macro -default
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_strap_pitch -offset 0.3
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

    pdngen
}
