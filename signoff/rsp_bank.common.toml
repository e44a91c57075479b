# rsp_bank: sign-off settings that both revisions share

# The top's testbench runs the whole design, so it needs the other
# partition's SRAM model too.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Every partition port is registered next to its pin, so the partition keeps
# 40% of the period for its side and leaves 60% to the channel and the far
# end, in both modes. The inputs' hold budgets come from the top's layout,
# the largest being 80 ps, within 13% of the functional period.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
input_pct = [13, 60]
output_pct = [0, 60]

[[mode]]
name = "func"
sdc = ["constraints/rsp_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so only the layout drives scan_out and reads scan_in"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode holds the reset synchronizers in test, and the partition has none (its clock gates take their test enable from scan_en): it keeps the port so that every partition offers the top the same scan interface"
