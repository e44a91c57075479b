set "::so::activity(u_gate.u_cell.ENA)" {1.0e+07 0.25}
set "::so::activity(u_gate.u_cell.GCLK)" {6.0e+08 0.125}
set "::so::activity(u_gate.u_cell.CLK)" {2.4e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
