set "::so::activity(u_gate.u_cell.GCLK)" {6.0e+08 0.125}
set "::so::activity(u_gate.u_cell.CLK)" {2.4e+09 0.5}
