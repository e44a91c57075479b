# Second revision of the bank: the base layout with the out-of-range ECO
include = ["signoff/rsp_bank.limits.toml", "signoff/rsp_bank.common.toml"]
design = "build/eco/designs/rsp_bank.json"

[files]
synth = "build/eco/rsp_bank/synth_spares.v"
def = "build/eco/rsp_bank/final.def"
gds = "build/eco/rsp_bank/final.gds"

# The ECO is wired from the base layout's spare cells and ties off the gates
# that it no longer needs, so every cell of the base layout, fill and the
# SRAMs included, keeps its master and place, and only metal and vias
# change.
[frozen]
start = "build/rsp_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change: the new logic and register are spare cells of the base layout, and no cell is added, moved, removed or resized"
# Masks that the change leaves as they are: every layer above M4. Every
# net that the ECO does not change is held, the changed nets are routed on
# M2 to M4, and those whose base wires reach higher keep them there.
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
