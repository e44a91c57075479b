# Second revision of the bank: the base layout with the out-of-range ECO
include = ["signoff/rsp_bank.limits.toml", "signoff/rsp_bank.common.toml"]
design = "build/eco/designs/rsp_bank.json"

[files]
synth = "build/eco/rsp_bank/synth.v"
def = "build/eco/rsp_bank/final.def"
gds = "build/eco/rsp_bank/final.gds"

# The ECO adds gates and one flop to the signed-off base layout and
# reroutes the nets it touches. The outline, the pins and their order,
# the ports, the clock tree and every cell of the base layout, the SRAMs
# included, stay as they were, but for the new flop on the tree and the two
# gates and three ties that fed the old out-of-range flag of the ACK FIFO,
# which the ECO removes (their names come from synthesis, and the ECO's log
# lists them).
[frozen]
start = "build/rsp_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_ctx.m_out_of_range*", "_11040_", "_11041_", "u_ack_fifo.g_entry*.data*123*_DFF_P__*"]
reason = "u_ctx.m_out_of_range is the ECO's new register, which joins the gated clock leaf of m_qualified; the two gates and the three ties drove the ACK FIFO's out-of-range flag, which the base design held at zero and the ECO rebuilds"
# Masks that the change leaves as they are: every layer above M4. Every
# net that the ECO does not change is held, the changed nets are routed on
# M2 to M4, and those whose base wires reach higher keep them there.
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 200
