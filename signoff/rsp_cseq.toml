include = "signoff/rsp_cseq.limits.toml"
design = "designs/rsp_cseq.json"

[files]
synth = "build/rsp_cseq/synth.v"
def = "build/rsp_cseq/final.def"
gds = "build/rsp_cseq/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Every partition port is registered next to its pin, so the partition keeps
# 40% of the period for its side and leaves 60% to the channel and the far
# end, in both modes.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
input_pct = [0, 60]
output_pct = [0, 60]

[[mode]]
name = "func"
sdc = ["constraints/rsp_cseq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_cseq.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so only the layout drives scan_out and reads scan_in"
