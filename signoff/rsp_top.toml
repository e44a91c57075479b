include = ["signoff/rsp_top.limits.toml", "signoff/rsp_top.common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "final"

[files]
synth = "build/rsp_top/synth.v"
def = "build/rsp_top/$layout.def"
gds = "build/rsp_top/$layout.gds"

# hardened partitions
[[macro]]
name = "rsp_bank"
lef = "build/rsp_bank/views/rsp_bank.lef"
gds = "build/rsp_bank/final.gds"
lib = { slow = "build/rsp_bank/views/rsp_bank_SS.lib", typical = "build/rsp_bank/views/rsp_bank_TT.lib", fast = "build/rsp_bank/views/rsp_bank_FF.lib" }
