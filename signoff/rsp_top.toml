include = "signoff/rsp_top.limits.toml"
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

[[macro]]
name = "rsp_cseq"
lef = "build/rsp_cseq/views/rsp_cseq.lef"
gds = "build/rsp_cseq/final.gds"
lib = { slow = "build/rsp_cseq/views/rsp_cseq_SS.lib", typical = "build/rsp_cseq/views/rsp_cseq_TT.lib", fast = "build/rsp_cseq/views/rsp_cseq_FF.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Port budgets that the limits leave to the project. Scan ports keep 40% of
# their clock's period in both modes and leave the rest to the wires to the
# partitions, whose scan pins take 60%. In shift the functional ports take
# 60% of the tester's period. The bus reset is timed like the other AHB-Lite
# inputs.
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

[[allow]]
what = "unread_input"
names = [
    "rxd_data[58]", "rxd_data[59]", "rxd_data[60]", "rxd_data[61]", "rxd_data[62]", "rxd_data[63]",
    "rxd_data[64]", "rxd_data[65]", "rxd_data[66]", "rxd_data[67]", "rxd_data[68]", "rxd_data[69]",
    "rxd_data[70]", "rxd_data[71]", "rxd_data[72]", "rxd_data[73]", "rxd_data[74]", "rxd_data[75]",
    "rxd_data[76]", "rxd_data[77]", "rxd_data[78]", "rxd_data[79]", "rxd_data[80]", "rxd_data[81]",
    "rxd_data[82]", "rxd_data[83]", "rxd_data[84]", "rxd_data[85]", "rxd_data[86]", "rxd_data[87]",
    "rxd_data[88]", "rxd_data[89]", "rxd_data[90]", "rxd_data[91]", "rxd_data[92]", "rxd_data[93]",
    "rxd_data[94]", "rxd_data[95]", "post_data[49]", "post_data[50]", "post_data[51]",
    "post_data[52]", "post_data[53]", "post_data[54]", "post_data[55]", "post_data[56]",
    "post_data[57]", "post_data[58]", "post_data[59]", "post_data[60]", "post_data[61]",
    "post_data[62]", "post_data[63]", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
    "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]",
    "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]",
    "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
    "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "The interface specification has the responder ignore descriptor bits 95:58, post bits 63:49, address bits 1:0 and write data bits 31:8, and only HTRANS[1] tells a transfer from IDLE or BUSY."

[[allow]]
what = "constant_output"
names = ["ack_data[126]", "ack_data[127]", "cpl_tlast"]
reason = "ACK bits 127:126 are zero and every completion beat is the last of its packet, as the interface specification fixes them."

[[mode]]
name = "func"
sdc = ["constraints/rsp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own chains are stitched after global placement, and the partitions' chains reach their scan ports through the partitions' layouts."

# resets
# The fabric half's core-down flag catches a reset pulse of any length, so
# it must hold until the fabric half has seen it, and it feeds its own clear
# as well as the synchronizer. A synchroniser entry would refuse that second
# load, so this path is taken on its reason.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_regs.u_fabric.core_down_flag"]
modes = ["func"]
reason = "The raw core reset sets u_regs.u_fabric.core_down_flag asynchronously, and only the two-flop synchronizer u_regs.u_fabric.u_down_sync reads it on fab_clk. The flag's other load is its own clear, which the fabric half raises only after the synchronizer has shown the flag, so while the set releases the flag's next state is 1 whatever it samples, or it is being cleared and only the synchronizer reads it."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The core reset asserts at once and is released by two two-flop synchronizers, u_core_rst_sync, which gates the west ports and resets the core logic, and u_east_rst_sync, which gates ack_valid and cpl_tvalid."

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "In scan mode the reset synchronizer passes the pin straight through and the down flag's set is held off, and the tester holds the pin through shift."

# The four top bits of a released record are zero, tied inside the
# sequencer, so its timing view has no arc for them.
[[crossing]]
scheme = "static"
from = ["u_cseq.rel_data[60]", "u_cseq.rel_data[61]", "u_cseq.rel_data[62]", "u_cseq.rel_data[63]"]
reason = "Record bits 63:60 are constant zero, as the interface specification fixes them."

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_fabric.req"]
reason = "Request of the register handshake, from a fab_clk register into the two-flop synchronizer u_regs.u_core.u_req_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.ack"]
reason = "Acknowledge of the register handshake, from a core_clk register into the two-flop synchronizer u_regs.u_fabric.u_ack_sync."

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.req_addr", "u_regs.u_fabric.req_write", "u_regs.u_fabric.req_wdata"]
reason = "Address, write flag and write data are held while the request is up and are taken only under the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.ack_rdata"]
reason = "Read data is held while the acknowledge is up and is taken only under the synchronized acknowledge."

# Bumps, as points on the M9 straps under each pad, a bump a line
[power]
sources.VDD = [
    ["M9", 13.540, 9.045], ["M9", 13.540, 13.045], ["M9", 13.540, 17.045], ["M9", 13.540, 21.045], ["M9", 21.540, 9.045], ["M9", 21.540, 13.045], ["M9", 21.540, 17.045], ["M9", 21.540, 21.045],
    ["M9", 13.540, 59.045], ["M9", 13.540, 63.045], ["M9", 13.540, 67.045], ["M9", 13.540, 71.045], ["M9", 21.540, 59.045], ["M9", 21.540, 63.045], ["M9", 21.540, 67.045], ["M9", 21.540, 71.045],
    ["M9", 13.540, 109.045], ["M9", 13.540, 113.045], ["M9", 13.540, 117.045], ["M9", 13.540, 121.045], ["M9", 21.540, 109.045], ["M9", 21.540, 113.045], ["M9", 21.540, 117.045], ["M9", 21.540, 121.045],
    ["M9", 13.540, 159.045], ["M9", 13.540, 163.045], ["M9", 13.540, 167.045], ["M9", 13.540, 171.045], ["M9", 21.540, 159.045], ["M9", 21.540, 163.045], ["M9", 21.540, 167.045], ["M9", 21.540, 171.045],
    ["M9", 37.540, 34.045], ["M9", 37.540, 38.045], ["M9", 37.540, 42.045], ["M9", 37.540, 46.045], ["M9", 45.540, 34.045], ["M9", 45.540, 38.045], ["M9", 45.540, 42.045], ["M9", 45.540, 46.045],
    ["M9", 37.540, 84.045], ["M9", 37.540, 88.045], ["M9", 37.540, 92.045], ["M9", 37.540, 96.045], ["M9", 45.540, 84.045], ["M9", 45.540, 88.045], ["M9", 45.540, 92.045], ["M9", 45.540, 96.045],
    ["M9", 37.540, 134.045], ["M9", 37.540, 138.045], ["M9", 37.540, 142.045], ["M9", 37.540, 146.045], ["M9", 45.540, 134.045], ["M9", 45.540, 138.045], ["M9", 45.540, 142.045], ["M9", 45.540, 146.045],
    ["M9", 61.540, 9.045], ["M9", 61.540, 13.045], ["M9", 61.540, 17.045], ["M9", 61.540, 21.045], ["M9", 69.540, 9.045], ["M9", 69.540, 13.045], ["M9", 69.540, 17.045], ["M9", 69.540, 21.045],
    ["M9", 61.540, 59.045], ["M9", 61.540, 63.045], ["M9", 61.540, 67.045], ["M9", 61.540, 71.045], ["M9", 69.540, 59.045], ["M9", 69.540, 63.045], ["M9", 69.540, 67.045], ["M9", 69.540, 71.045],
    ["M9", 61.540, 109.045], ["M9", 61.540, 113.045], ["M9", 61.540, 117.045], ["M9", 61.540, 121.045], ["M9", 69.540, 109.045], ["M9", 69.540, 113.045], ["M9", 69.540, 117.045], ["M9", 69.540, 121.045],
    ["M9", 61.540, 159.045], ["M9", 61.540, 163.045], ["M9", 61.540, 167.045], ["M9", 61.540, 171.045], ["M9", 69.540, 159.045], ["M9", 69.540, 163.045], ["M9", 69.540, 167.045], ["M9", 69.540, 171.045],
    ["M9", 85.540, 34.045], ["M9", 85.540, 38.045], ["M9", 85.540, 42.045], ["M9", 85.540, 46.045], ["M9", 93.540, 34.045], ["M9", 93.540, 38.045], ["M9", 93.540, 42.045], ["M9", 93.540, 46.045],
    ["M9", 85.540, 84.045], ["M9", 85.540, 88.045], ["M9", 85.540, 92.045], ["M9", 85.540, 96.045], ["M9", 93.540, 84.045], ["M9", 93.540, 88.045], ["M9", 93.540, 92.045], ["M9", 93.540, 96.045],
    ["M9", 85.540, 134.045], ["M9", 85.540, 138.045], ["M9", 85.540, 142.045], ["M9", 85.540, 146.045], ["M9", 93.540, 134.045], ["M9", 93.540, 138.045], ["M9", 93.540, 142.045], ["M9", 93.540, 146.045],
    ["M9", 109.540, 9.045], ["M9", 109.540, 13.045], ["M9", 109.540, 17.045], ["M9", 109.540, 21.045], ["M9", 117.540, 9.045], ["M9", 117.540, 13.045], ["M9", 117.540, 17.045], ["M9", 117.540, 21.045],
    ["M9", 109.540, 59.045], ["M9", 109.540, 63.045], ["M9", 109.540, 67.045], ["M9", 109.540, 71.045], ["M9", 117.540, 59.045], ["M9", 117.540, 63.045], ["M9", 117.540, 67.045], ["M9", 117.540, 71.045],
    ["M9", 109.540, 109.045], ["M9", 109.540, 113.045], ["M9", 109.540, 117.045], ["M9", 109.540, 121.045], ["M9", 117.540, 109.045], ["M9", 117.540, 113.045], ["M9", 117.540, 117.045], ["M9", 117.540, 121.045],
    ["M9", 109.540, 159.045], ["M9", 109.540, 163.045], ["M9", 109.540, 167.045], ["M9", 109.540, 171.045], ["M9", 117.540, 159.045], ["M9", 117.540, 163.045], ["M9", 117.540, 167.045], ["M9", 117.540, 171.045],
    ["M9", 133.540, 34.045], ["M9", 133.540, 38.045], ["M9", 133.540, 42.045], ["M9", 133.540, 46.045], ["M9", 141.540, 34.045], ["M9", 141.540, 38.045], ["M9", 141.540, 42.045], ["M9", 141.540, 46.045],
    ["M9", 133.540, 84.045], ["M9", 133.540, 88.045], ["M9", 133.540, 92.045], ["M9", 133.540, 96.045], ["M9", 141.540, 84.045], ["M9", 141.540, 88.045], ["M9", 141.540, 92.045], ["M9", 141.540, 96.045],
    ["M9", 133.540, 134.045], ["M9", 133.540, 138.045], ["M9", 133.540, 142.045], ["M9", 133.540, 146.045], ["M9", 141.540, 134.045], ["M9", 141.540, 138.045], ["M9", 141.540, 142.045], ["M9", 141.540, 146.045],
    ["M9", 165.540, 9.045], ["M9", 165.540, 13.045], ["M9", 165.540, 17.045], ["M9", 165.540, 21.045],
    ["M9", 165.540, 59.045], ["M9", 165.540, 63.045], ["M9", 165.540, 67.045], ["M9", 165.540, 71.045],
    ["M9", 165.540, 109.045], ["M9", 165.540, 113.045], ["M9", 165.540, 117.045], ["M9", 165.540, 121.045],
    ["M9", 165.540, 159.045], ["M9", 165.540, 163.045], ["M9", 165.540, 167.045], ["M9", 165.540, 171.045],
    ["M9", 189.540, 34.045], ["M9", 189.540, 38.045], ["M9", 189.540, 42.045], ["M9", 189.540, 46.045], ["M9", 197.540, 34.045], ["M9", 197.540, 38.045], ["M9", 197.540, 42.045], ["M9", 197.540, 46.045],
    ["M9", 189.540, 84.045], ["M9", 189.540, 88.045], ["M9", 189.540, 92.045], ["M9", 189.540, 96.045], ["M9", 197.540, 84.045], ["M9", 197.540, 88.045], ["M9", 197.540, 92.045], ["M9", 197.540, 96.045],
    ["M9", 189.540, 134.045], ["M9", 189.540, 138.045], ["M9", 189.540, 142.045], ["M9", 189.540, 146.045], ["M9", 197.540, 134.045], ["M9", 197.540, 138.045], ["M9", 197.540, 142.045], ["M9", 197.540, 146.045],
    ["M9", 213.540, 9.045], ["M9", 213.540, 13.045], ["M9", 213.540, 17.045], ["M9", 213.540, 21.045], ["M9", 221.540, 9.045], ["M9", 221.540, 13.045], ["M9", 221.540, 17.045], ["M9", 221.540, 21.045],
    ["M9", 213.540, 59.045], ["M9", 213.540, 63.045], ["M9", 213.540, 67.045], ["M9", 213.540, 71.045], ["M9", 221.540, 59.045], ["M9", 221.540, 63.045], ["M9", 221.540, 67.045], ["M9", 221.540, 71.045],
    ["M9", 213.540, 109.045], ["M9", 213.540, 113.045], ["M9", 213.540, 117.045], ["M9", 213.540, 121.045], ["M9", 221.540, 109.045], ["M9", 221.540, 113.045], ["M9", 221.540, 117.045], ["M9", 221.540, 121.045],
    ["M9", 213.540, 159.045], ["M9", 213.540, 163.045], ["M9", 213.540, 167.045], ["M9", 213.540, 171.045], ["M9", 221.540, 159.045], ["M9", 221.540, 163.045], ["M9", 221.540, 167.045], ["M9", 221.540, 171.045],
    ["M9", 237.540, 34.045], ["M9", 237.540, 38.045], ["M9", 237.540, 42.045], ["M9", 237.540, 46.045], ["M9", 245.540, 34.045], ["M9", 245.540, 38.045], ["M9", 245.540, 42.045], ["M9", 245.540, 46.045],
    ["M9", 237.540, 84.045], ["M9", 237.540, 88.045], ["M9", 237.540, 92.045], ["M9", 237.540, 96.045], ["M9", 245.540, 84.045], ["M9", 245.540, 88.045], ["M9", 245.540, 92.045], ["M9", 245.540, 96.045],
    ["M9", 237.540, 134.045], ["M9", 237.540, 138.045], ["M9", 237.540, 142.045], ["M9", 237.540, 146.045], ["M9", 245.540, 134.045], ["M9", 245.540, 138.045], ["M9", 245.540, 142.045], ["M9", 245.540, 146.045],
    ["M9", 261.540, 9.045], ["M9", 261.540, 13.045], ["M9", 261.540, 17.045], ["M9", 261.540, 21.045], ["M9", 269.540, 9.045], ["M9", 269.540, 13.045], ["M9", 269.540, 17.045], ["M9", 269.540, 21.045],
    ["M9", 261.540, 59.045], ["M9", 261.540, 63.045], ["M9", 261.540, 67.045], ["M9", 261.540, 71.045], ["M9", 269.540, 59.045], ["M9", 269.540, 63.045], ["M9", 269.540, 67.045], ["M9", 269.540, 71.045],
    ["M9", 261.540, 109.045], ["M9", 261.540, 113.045], ["M9", 261.540, 117.045], ["M9", 261.540, 121.045], ["M9", 269.540, 109.045], ["M9", 269.540, 113.045], ["M9", 269.540, 117.045], ["M9", 269.540, 121.045],
    ["M9", 261.540, 159.045], ["M9", 261.540, 163.045], ["M9", 261.540, 167.045], ["M9", 261.540, 171.045], ["M9", 269.540, 159.045], ["M9", 269.540, 163.045], ["M9", 269.540, 167.045], ["M9", 269.540, 171.045],
    ["M9", 285.540, 34.045], ["M9", 285.540, 38.045], ["M9", 285.540, 42.045], ["M9", 285.540, 46.045], ["M9", 293.540, 34.045], ["M9", 293.540, 38.045], ["M9", 293.540, 42.045], ["M9", 293.540, 46.045],
    ["M9", 285.540, 84.045], ["M9", 285.540, 88.045], ["M9", 285.540, 92.045], ["M9", 285.540, 96.045], ["M9", 293.540, 84.045], ["M9", 293.540, 88.045], ["M9", 293.540, 92.045], ["M9", 293.540, 96.045],
    ["M9", 285.540, 134.045], ["M9", 285.540, 138.045], ["M9", 285.540, 142.045], ["M9", 285.540, 146.045], ["M9", 293.540, 134.045], ["M9", 293.540, 138.045], ["M9", 293.540, 142.045], ["M9", 293.540, 146.045],
]
sources.VSS = [
    ["M9", 9.540, 34.045], ["M9", 9.540, 38.045], ["M9", 9.540, 42.045], ["M9", 9.540, 46.045], ["M9", 17.540, 34.045], ["M9", 17.540, 38.045], ["M9", 17.540, 42.045], ["M9", 17.540, 46.045],
    ["M9", 9.540, 84.045], ["M9", 9.540, 88.045], ["M9", 9.540, 92.045], ["M9", 9.540, 96.045], ["M9", 17.540, 84.045], ["M9", 17.540, 88.045], ["M9", 17.540, 92.045], ["M9", 17.540, 96.045],
    ["M9", 9.540, 134.045], ["M9", 9.540, 138.045], ["M9", 9.540, 142.045], ["M9", 9.540, 146.045], ["M9", 17.540, 134.045], ["M9", 17.540, 138.045], ["M9", 17.540, 142.045], ["M9", 17.540, 146.045],
    ["M9", 33.540, 9.045], ["M9", 33.540, 13.045], ["M9", 33.540, 17.045], ["M9", 33.540, 21.045], ["M9", 41.540, 9.045], ["M9", 41.540, 13.045], ["M9", 41.540, 17.045], ["M9", 41.540, 21.045],
    ["M9", 33.540, 59.045], ["M9", 33.540, 63.045], ["M9", 33.540, 67.045], ["M9", 33.540, 71.045], ["M9", 41.540, 59.045], ["M9", 41.540, 63.045], ["M9", 41.540, 67.045], ["M9", 41.540, 71.045],
    ["M9", 33.540, 109.045], ["M9", 33.540, 113.045], ["M9", 33.540, 117.045], ["M9", 33.540, 121.045], ["M9", 41.540, 109.045], ["M9", 41.540, 113.045], ["M9", 41.540, 117.045], ["M9", 41.540, 121.045],
    ["M9", 33.540, 159.045], ["M9", 33.540, 163.045], ["M9", 33.540, 167.045], ["M9", 33.540, 171.045], ["M9", 41.540, 159.045], ["M9", 41.540, 163.045], ["M9", 41.540, 167.045], ["M9", 41.540, 171.045],
    ["M9", 65.540, 34.045], ["M9", 65.540, 38.045], ["M9", 65.540, 42.045], ["M9", 65.540, 46.045],
    ["M9", 65.540, 84.045], ["M9", 65.540, 88.045], ["M9", 65.540, 92.045], ["M9", 65.540, 96.045],
    ["M9", 65.540, 134.045], ["M9", 65.540, 138.045], ["M9", 65.540, 142.045], ["M9", 65.540, 146.045],
    ["M9", 89.540, 9.045], ["M9", 89.540, 13.045], ["M9", 89.540, 17.045], ["M9", 89.540, 21.045], ["M9", 97.540, 9.045], ["M9", 97.540, 13.045], ["M9", 97.540, 17.045], ["M9", 97.540, 21.045],
    ["M9", 89.540, 59.045], ["M9", 89.540, 63.045], ["M9", 89.540, 67.045], ["M9", 89.540, 71.045], ["M9", 97.540, 59.045], ["M9", 97.540, 63.045], ["M9", 97.540, 67.045], ["M9", 97.540, 71.045],
    ["M9", 89.540, 109.045], ["M9", 89.540, 113.045], ["M9", 89.540, 117.045], ["M9", 89.540, 121.045], ["M9", 97.540, 109.045], ["M9", 97.540, 113.045], ["M9", 97.540, 117.045], ["M9", 97.540, 121.045],
    ["M9", 89.540, 159.045], ["M9", 89.540, 163.045], ["M9", 89.540, 167.045], ["M9", 89.540, 171.045], ["M9", 97.540, 159.045], ["M9", 97.540, 163.045], ["M9", 97.540, 167.045], ["M9", 97.540, 171.045],
    ["M9", 113.540, 34.045], ["M9", 113.540, 38.045], ["M9", 113.540, 42.045], ["M9", 113.540, 46.045], ["M9", 121.540, 34.045], ["M9", 121.540, 38.045], ["M9", 121.540, 42.045], ["M9", 121.540, 46.045],
    ["M9", 113.540, 84.045], ["M9", 113.540, 88.045], ["M9", 113.540, 92.045], ["M9", 113.540, 96.045], ["M9", 121.540, 84.045], ["M9", 121.540, 88.045], ["M9", 121.540, 92.045], ["M9", 121.540, 96.045],
    ["M9", 113.540, 134.045], ["M9", 113.540, 138.045], ["M9", 113.540, 142.045], ["M9", 113.540, 146.045], ["M9", 121.540, 134.045], ["M9", 121.540, 138.045], ["M9", 121.540, 142.045], ["M9", 121.540, 146.045],
    ["M9", 137.540, 9.045], ["M9", 137.540, 13.045], ["M9", 137.540, 17.045], ["M9", 137.540, 21.045], ["M9", 145.540, 9.045], ["M9", 145.540, 13.045], ["M9", 145.540, 17.045], ["M9", 145.540, 21.045],
    ["M9", 137.540, 59.045], ["M9", 137.540, 63.045], ["M9", 137.540, 67.045], ["M9", 137.540, 71.045], ["M9", 145.540, 59.045], ["M9", 145.540, 63.045], ["M9", 145.540, 67.045], ["M9", 145.540, 71.045],
    ["M9", 137.540, 109.045], ["M9", 137.540, 113.045], ["M9", 137.540, 117.045], ["M9", 137.540, 121.045], ["M9", 145.540, 109.045], ["M9", 145.540, 113.045], ["M9", 145.540, 117.045], ["M9", 145.540, 121.045],
    ["M9", 137.540, 159.045], ["M9", 137.540, 163.045], ["M9", 137.540, 167.045], ["M9", 137.540, 171.045], ["M9", 145.540, 159.045], ["M9", 145.540, 163.045], ["M9", 145.540, 167.045], ["M9", 145.540, 171.045],
    ["M9", 161.540, 34.045], ["M9", 161.540, 38.045], ["M9", 161.540, 42.045], ["M9", 161.540, 46.045], ["M9", 169.540, 34.045], ["M9", 169.540, 38.045], ["M9", 169.540, 42.045], ["M9", 169.540, 46.045],
    ["M9", 161.540, 84.045], ["M9", 161.540, 88.045], ["M9", 161.540, 92.045], ["M9", 161.540, 96.045], ["M9", 169.540, 84.045], ["M9", 169.540, 88.045], ["M9", 169.540, 92.045], ["M9", 169.540, 96.045],
    ["M9", 161.540, 134.045], ["M9", 161.540, 138.045], ["M9", 161.540, 142.045], ["M9", 161.540, 146.045], ["M9", 169.540, 134.045], ["M9", 169.540, 138.045], ["M9", 169.540, 142.045], ["M9", 169.540, 146.045],
    ["M9", 185.540, 9.045], ["M9", 185.540, 13.045], ["M9", 185.540, 17.045], ["M9", 185.540, 21.045], ["M9", 193.540, 9.045], ["M9", 193.540, 13.045], ["M9", 193.540, 17.045], ["M9", 193.540, 21.045],
    ["M9", 185.540, 59.045], ["M9", 185.540, 63.045], ["M9", 185.540, 67.045], ["M9", 185.540, 71.045], ["M9", 193.540, 59.045], ["M9", 193.540, 63.045], ["M9", 193.540, 67.045], ["M9", 193.540, 71.045],
    ["M9", 185.540, 109.045], ["M9", 185.540, 113.045], ["M9", 185.540, 117.045], ["M9", 185.540, 121.045], ["M9", 193.540, 109.045], ["M9", 193.540, 113.045], ["M9", 193.540, 117.045], ["M9", 193.540, 121.045],
    ["M9", 185.540, 159.045], ["M9", 185.540, 163.045], ["M9", 185.540, 167.045], ["M9", 185.540, 171.045], ["M9", 193.540, 159.045], ["M9", 193.540, 163.045], ["M9", 193.540, 167.045], ["M9", 193.540, 171.045],
    ["M9", 209.540, 34.045], ["M9", 209.540, 38.045], ["M9", 209.540, 42.045], ["M9", 209.540, 46.045], ["M9", 217.540, 34.045], ["M9", 217.540, 38.045], ["M9", 217.540, 42.045], ["M9", 217.540, 46.045],
    ["M9", 209.540, 84.045], ["M9", 209.540, 88.045], ["M9", 209.540, 92.045], ["M9", 209.540, 96.045], ["M9", 217.540, 84.045], ["M9", 217.540, 88.045], ["M9", 217.540, 92.045], ["M9", 217.540, 96.045],
    ["M9", 209.540, 134.045], ["M9", 209.540, 138.045], ["M9", 209.540, 142.045], ["M9", 209.540, 146.045], ["M9", 217.540, 134.045], ["M9", 217.540, 138.045], ["M9", 217.540, 142.045], ["M9", 217.540, 146.045],
    ["M9", 233.540, 9.045], ["M9", 233.540, 13.045], ["M9", 233.540, 17.045], ["M9", 233.540, 21.045], ["M9", 241.540, 9.045], ["M9", 241.540, 13.045], ["M9", 241.540, 17.045], ["M9", 241.540, 21.045],
    ["M9", 233.540, 59.045], ["M9", 233.540, 63.045], ["M9", 233.540, 67.045], ["M9", 233.540, 71.045], ["M9", 241.540, 59.045], ["M9", 241.540, 63.045], ["M9", 241.540, 67.045], ["M9", 241.540, 71.045],
    ["M9", 233.540, 109.045], ["M9", 233.540, 113.045], ["M9", 233.540, 117.045], ["M9", 233.540, 121.045], ["M9", 241.540, 109.045], ["M9", 241.540, 113.045], ["M9", 241.540, 117.045], ["M9", 241.540, 121.045],
    ["M9", 233.540, 159.045], ["M9", 233.540, 163.045], ["M9", 233.540, 167.045], ["M9", 233.540, 171.045], ["M9", 241.540, 159.045], ["M9", 241.540, 163.045], ["M9", 241.540, 167.045], ["M9", 241.540, 171.045],
    ["M9", 265.540, 34.045], ["M9", 265.540, 38.045], ["M9", 265.540, 42.045], ["M9", 265.540, 46.045],
    ["M9", 265.540, 84.045], ["M9", 265.540, 88.045], ["M9", 265.540, 92.045], ["M9", 265.540, 96.045],
    ["M9", 265.540, 134.045], ["M9", 265.540, 138.045], ["M9", 265.540, 142.045], ["M9", 265.540, 146.045],
    ["M9", 289.540, 9.045], ["M9", 289.540, 13.045], ["M9", 289.540, 17.045], ["M9", 289.540, 21.045], ["M9", 297.540, 9.045], ["M9", 297.540, 13.045], ["M9", 297.540, 17.045], ["M9", 297.540, 21.045],
    ["M9", 289.540, 59.045], ["M9", 289.540, 63.045], ["M9", 289.540, 67.045], ["M9", 289.540, 71.045], ["M9", 297.540, 59.045], ["M9", 297.540, 63.045], ["M9", 297.540, 67.045], ["M9", 297.540, 71.045],
    ["M9", 289.540, 109.045], ["M9", 289.540, 113.045], ["M9", 289.540, 117.045], ["M9", 289.540, 121.045], ["M9", 297.540, 109.045], ["M9", 297.540, 113.045], ["M9", 297.540, 117.045], ["M9", 297.540, 121.045],
    ["M9", 289.540, 159.045], ["M9", 289.540, 163.045], ["M9", 289.540, 167.045], ["M9", 289.540, 171.045], ["M9", 297.540, 159.045], ["M9", 297.540, 163.045], ["M9", 297.540, 167.045], ["M9", 297.540, 171.045],
]
