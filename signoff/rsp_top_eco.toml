# Second revision of the top: the base top's own layout, with the banks of
# the second revision
include = ["signoff/rsp_top.limits.toml", "signoff/rsp_top.common.toml"]
design = "build/eco/designs/design.json"
patience = 3

[files]
synth = "build/rsp_top/synth.v"
def = "build/eco/rsp_top/final.def"
gds = "build/eco/rsp_top/final.gds"

# The bank's LEF is the base one, since the ECO keeps its outline and pins.
[[macro]]
name = "rsp_bank"
lef = "build/rsp_bank/views/rsp_bank.lef"
gds = "build/eco/rsp_bank/final.gds"
lib = { slow = "build/eco/rsp_bank/views/rsp_bank_SS.lib", typical = "build/eco/rsp_bank/views/rsp_bank_TT.lib", fast = "build/eco/rsp_bank/views/rsp_bank_FF.lib" }
report = "build/signoff/rsp_bank_eco/report.json"

# The top's own layout is the base revision's: its DEF is a copy of the
# base top's final DEF. Sign-off refuses a start that equals the final
# layout, so the table holds the copy to the base top's routed database
# before fill, which the final stage changes only by adding fill.
[frozen]
start = "build/rsp_top/detail_route.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "only the banks change in the second revision, and the top's database is the base one"
