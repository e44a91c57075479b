s/\.A1(scan_mode)/.A1(1'b0)/
