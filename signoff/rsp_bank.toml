include = ["signoff/rsp_bank.limits.toml", "signoff/rsp_bank.common.toml"]
design = "designs/rsp_bank.json"

[files]
synth = "build/rsp_bank/synth.v"
def = "build/rsp_bank/final.def"
gds = "build/rsp_bank/final.gds"
