# rsp_cseq: settings of the clock stage, which follows placement

# The clock stage builds the core_clk tree on the placed design, then reads
# the functional SDC again behind the tree (read_constraints_behind_tree),
# so that the port budgets count from the mean arrival at the registers, and
# repairs setup and hold at the slow and fast corners. This file will give
# it the tree's buffer and wire layer, the skew bound, the SRAM clock pins
# to hang on the register tree once it is built, and the hold margin. That
# stage also opens the pin-access strips to the hold buffers on the SRAM
# inputs.
