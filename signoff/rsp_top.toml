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
    ["M9", 13.540, 5.295], ["M9", 13.540, 9.295], ["M9", 13.540, 13.295], ["M9", 13.540, 17.295],
    ["M9", 13.540, 40.295], ["M9", 13.540, 44.295], ["M9", 13.540, 48.295], ["M9", 13.540, 52.295],
    ["M9", 13.540, 75.295], ["M9", 13.540, 79.295], ["M9", 13.540, 83.295], ["M9", 13.540, 87.295],
    ["M9", 13.540, 110.295], ["M9", 13.540, 114.295], ["M9", 13.540, 118.295], ["M9", 13.540, 122.295],
    ["M9", 13.540, 145.295], ["M9", 13.540, 149.295], ["M9", 13.540, 153.295], ["M9", 13.540, 157.295],
    ["M9", 29.540, 22.795], ["M9", 29.540, 26.795], ["M9", 29.540, 30.795], ["M9", 29.540, 34.795], ["M9", 37.540, 22.795], ["M9", 37.540, 26.795], ["M9", 37.540, 30.795], ["M9", 37.540, 34.795],
    ["M9", 29.540, 57.795], ["M9", 29.540, 61.795], ["M9", 29.540, 65.795], ["M9", 29.540, 69.795], ["M9", 37.540, 57.795], ["M9", 37.540, 61.795], ["M9", 37.540, 65.795], ["M9", 37.540, 69.795],
    ["M9", 29.540, 92.795], ["M9", 29.540, 96.795], ["M9", 29.540, 100.795], ["M9", 29.540, 104.795], ["M9", 37.540, 92.795], ["M9", 37.540, 96.795], ["M9", 37.540, 100.795], ["M9", 37.540, 104.795],
    ["M9", 29.540, 127.795], ["M9", 29.540, 131.795], ["M9", 29.540, 135.795], ["M9", 29.540, 139.795], ["M9", 37.540, 127.795], ["M9", 37.540, 131.795], ["M9", 37.540, 135.795], ["M9", 37.540, 139.795],
    ["M9", 29.540, 162.795], ["M9", 29.540, 166.795], ["M9", 29.540, 170.795], ["M9", 29.540, 174.795], ["M9", 37.540, 162.795], ["M9", 37.540, 166.795], ["M9", 37.540, 170.795], ["M9", 37.540, 174.795],
    ["M9", 45.540, 5.295], ["M9", 45.540, 9.295], ["M9", 45.540, 13.295], ["M9", 45.540, 17.295], ["M9", 53.540, 5.295], ["M9", 53.540, 9.295], ["M9", 53.540, 13.295], ["M9", 53.540, 17.295],
    ["M9", 45.540, 40.295], ["M9", 45.540, 44.295], ["M9", 45.540, 48.295], ["M9", 45.540, 52.295], ["M9", 53.540, 40.295], ["M9", 53.540, 44.295], ["M9", 53.540, 48.295], ["M9", 53.540, 52.295],
    ["M9", 45.540, 75.295], ["M9", 45.540, 79.295], ["M9", 45.540, 83.295], ["M9", 45.540, 87.295], ["M9", 53.540, 75.295], ["M9", 53.540, 79.295], ["M9", 53.540, 83.295], ["M9", 53.540, 87.295],
    ["M9", 45.540, 110.295], ["M9", 45.540, 114.295], ["M9", 45.540, 118.295], ["M9", 45.540, 122.295], ["M9", 53.540, 110.295], ["M9", 53.540, 114.295], ["M9", 53.540, 118.295], ["M9", 53.540, 122.295],
    ["M9", 45.540, 145.295], ["M9", 45.540, 149.295], ["M9", 45.540, 153.295], ["M9", 45.540, 157.295], ["M9", 53.540, 145.295], ["M9", 53.540, 149.295], ["M9", 53.540, 153.295], ["M9", 53.540, 157.295],
    ["M9", 61.540, 22.795], ["M9", 61.540, 26.795], ["M9", 61.540, 30.795], ["M9", 61.540, 34.795], ["M9", 69.540, 22.795], ["M9", 69.540, 26.795], ["M9", 69.540, 30.795], ["M9", 69.540, 34.795],
    ["M9", 61.540, 57.795], ["M9", 61.540, 61.795], ["M9", 61.540, 65.795], ["M9", 61.540, 69.795], ["M9", 69.540, 57.795], ["M9", 69.540, 61.795], ["M9", 69.540, 65.795], ["M9", 69.540, 69.795],
    ["M9", 61.540, 92.795], ["M9", 61.540, 96.795], ["M9", 61.540, 100.795], ["M9", 61.540, 104.795], ["M9", 69.540, 92.795], ["M9", 69.540, 96.795], ["M9", 69.540, 100.795], ["M9", 69.540, 104.795],
    ["M9", 61.540, 127.795], ["M9", 61.540, 131.795], ["M9", 61.540, 135.795], ["M9", 61.540, 139.795], ["M9", 69.540, 127.795], ["M9", 69.540, 131.795], ["M9", 69.540, 135.795], ["M9", 69.540, 139.795],
    ["M9", 61.540, 162.795], ["M9", 61.540, 166.795], ["M9", 61.540, 170.795], ["M9", 61.540, 174.795], ["M9", 69.540, 162.795], ["M9", 69.540, 166.795], ["M9", 69.540, 170.795], ["M9", 69.540, 174.795],
    ["M9", 77.540, 5.295], ["M9", 77.540, 9.295], ["M9", 77.540, 13.295], ["M9", 77.540, 17.295], ["M9", 85.540, 5.295], ["M9", 85.540, 9.295], ["M9", 85.540, 13.295], ["M9", 85.540, 17.295],
    ["M9", 77.540, 40.295], ["M9", 77.540, 44.295], ["M9", 77.540, 48.295], ["M9", 77.540, 52.295], ["M9", 85.540, 40.295], ["M9", 85.540, 44.295], ["M9", 85.540, 48.295], ["M9", 85.540, 52.295],
    ["M9", 77.540, 75.295], ["M9", 77.540, 79.295], ["M9", 77.540, 83.295], ["M9", 77.540, 87.295], ["M9", 85.540, 75.295], ["M9", 85.540, 79.295], ["M9", 85.540, 83.295], ["M9", 85.540, 87.295],
    ["M9", 77.540, 110.295], ["M9", 77.540, 114.295], ["M9", 77.540, 118.295], ["M9", 77.540, 122.295], ["M9", 85.540, 110.295], ["M9", 85.540, 114.295], ["M9", 85.540, 118.295], ["M9", 85.540, 122.295],
    ["M9", 77.540, 145.295], ["M9", 77.540, 149.295], ["M9", 77.540, 153.295], ["M9", 77.540, 157.295], ["M9", 85.540, 145.295], ["M9", 85.540, 149.295], ["M9", 85.540, 153.295], ["M9", 85.540, 157.295],
    ["M9", 93.540, 22.795], ["M9", 93.540, 26.795], ["M9", 93.540, 30.795], ["M9", 93.540, 34.795], ["M9", 101.540, 22.795], ["M9", 101.540, 26.795], ["M9", 101.540, 30.795], ["M9", 101.540, 34.795],
    ["M9", 93.540, 57.795], ["M9", 93.540, 61.795], ["M9", 93.540, 65.795], ["M9", 93.540, 69.795], ["M9", 101.540, 57.795], ["M9", 101.540, 61.795], ["M9", 101.540, 65.795], ["M9", 101.540, 69.795],
    ["M9", 93.540, 92.795], ["M9", 93.540, 96.795], ["M9", 93.540, 100.795], ["M9", 93.540, 104.795], ["M9", 101.540, 92.795], ["M9", 101.540, 96.795], ["M9", 101.540, 100.795], ["M9", 101.540, 104.795],
    ["M9", 93.540, 127.795], ["M9", 93.540, 131.795], ["M9", 93.540, 135.795], ["M9", 93.540, 139.795], ["M9", 101.540, 127.795], ["M9", 101.540, 131.795], ["M9", 101.540, 135.795], ["M9", 101.540, 139.795],
    ["M9", 93.540, 162.795], ["M9", 93.540, 166.795], ["M9", 93.540, 170.795], ["M9", 93.540, 174.795], ["M9", 101.540, 162.795], ["M9", 101.540, 166.795], ["M9", 101.540, 170.795], ["M9", 101.540, 174.795],
    ["M9", 117.540, 5.295], ["M9", 117.540, 9.295], ["M9", 117.540, 13.295], ["M9", 117.540, 17.295],
    ["M9", 117.540, 40.295], ["M9", 117.540, 44.295], ["M9", 117.540, 48.295], ["M9", 117.540, 52.295],
    ["M9", 117.540, 75.295], ["M9", 117.540, 79.295], ["M9", 117.540, 83.295], ["M9", 117.540, 87.295],
    ["M9", 117.540, 110.295], ["M9", 117.540, 114.295], ["M9", 117.540, 118.295], ["M9", 117.540, 122.295],
    ["M9", 117.540, 145.295], ["M9", 117.540, 149.295], ["M9", 117.540, 153.295], ["M9", 117.540, 157.295],
    ["M9", 133.540, 22.795], ["M9", 133.540, 26.795], ["M9", 133.540, 30.795], ["M9", 133.540, 34.795], ["M9", 141.540, 22.795], ["M9", 141.540, 26.795], ["M9", 141.540, 30.795], ["M9", 141.540, 34.795],
    ["M9", 133.540, 57.795], ["M9", 133.540, 61.795], ["M9", 133.540, 65.795], ["M9", 133.540, 69.795], ["M9", 141.540, 57.795], ["M9", 141.540, 61.795], ["M9", 141.540, 65.795], ["M9", 141.540, 69.795],
    ["M9", 133.540, 92.795], ["M9", 133.540, 96.795], ["M9", 133.540, 100.795], ["M9", 133.540, 104.795], ["M9", 141.540, 92.795], ["M9", 141.540, 96.795], ["M9", 141.540, 100.795], ["M9", 141.540, 104.795],
    ["M9", 133.540, 127.795], ["M9", 133.540, 131.795], ["M9", 133.540, 135.795], ["M9", 133.540, 139.795], ["M9", 141.540, 127.795], ["M9", 141.540, 131.795], ["M9", 141.540, 135.795], ["M9", 141.540, 139.795],
    ["M9", 133.540, 162.795], ["M9", 133.540, 166.795], ["M9", 133.540, 170.795], ["M9", 133.540, 174.795], ["M9", 141.540, 162.795], ["M9", 141.540, 166.795], ["M9", 141.540, 170.795], ["M9", 141.540, 174.795],
    ["M9", 149.540, 5.295], ["M9", 149.540, 9.295], ["M9", 149.540, 13.295], ["M9", 149.540, 17.295], ["M9", 157.540, 5.295], ["M9", 157.540, 9.295], ["M9", 157.540, 13.295], ["M9", 157.540, 17.295],
    ["M9", 149.540, 40.295], ["M9", 149.540, 44.295], ["M9", 149.540, 48.295], ["M9", 149.540, 52.295], ["M9", 157.540, 40.295], ["M9", 157.540, 44.295], ["M9", 157.540, 48.295], ["M9", 157.540, 52.295],
    ["M9", 149.540, 75.295], ["M9", 149.540, 79.295], ["M9", 149.540, 83.295], ["M9", 149.540, 87.295], ["M9", 157.540, 75.295], ["M9", 157.540, 79.295], ["M9", 157.540, 83.295], ["M9", 157.540, 87.295],
    ["M9", 149.540, 110.295], ["M9", 149.540, 114.295], ["M9", 149.540, 118.295], ["M9", 149.540, 122.295], ["M9", 157.540, 110.295], ["M9", 157.540, 114.295], ["M9", 157.540, 118.295], ["M9", 157.540, 122.295],
    ["M9", 149.540, 145.295], ["M9", 149.540, 149.295], ["M9", 149.540, 153.295], ["M9", 149.540, 157.295], ["M9", 157.540, 145.295], ["M9", 157.540, 149.295], ["M9", 157.540, 153.295], ["M9", 157.540, 157.295],
    ["M9", 165.540, 22.795], ["M9", 165.540, 26.795], ["M9", 165.540, 30.795], ["M9", 165.540, 34.795], ["M9", 173.540, 22.795], ["M9", 173.540, 26.795], ["M9", 173.540, 30.795], ["M9", 173.540, 34.795],
    ["M9", 165.540, 57.795], ["M9", 165.540, 61.795], ["M9", 165.540, 65.795], ["M9", 165.540, 69.795], ["M9", 173.540, 57.795], ["M9", 173.540, 61.795], ["M9", 173.540, 65.795], ["M9", 173.540, 69.795],
    ["M9", 165.540, 92.795], ["M9", 165.540, 96.795], ["M9", 165.540, 100.795], ["M9", 165.540, 104.795], ["M9", 173.540, 92.795], ["M9", 173.540, 96.795], ["M9", 173.540, 100.795], ["M9", 173.540, 104.795],
    ["M9", 165.540, 127.795], ["M9", 165.540, 131.795], ["M9", 165.540, 135.795], ["M9", 165.540, 139.795], ["M9", 173.540, 127.795], ["M9", 173.540, 131.795], ["M9", 173.540, 135.795], ["M9", 173.540, 139.795],
    ["M9", 165.540, 162.795], ["M9", 165.540, 166.795], ["M9", 165.540, 170.795], ["M9", 165.540, 174.795], ["M9", 173.540, 162.795], ["M9", 173.540, 166.795], ["M9", 173.540, 170.795], ["M9", 173.540, 174.795],
    ["M9", 181.540, 5.295], ["M9", 181.540, 9.295], ["M9", 181.540, 13.295], ["M9", 181.540, 17.295], ["M9", 189.540, 5.295], ["M9", 189.540, 9.295], ["M9", 189.540, 13.295], ["M9", 189.540, 17.295],
    ["M9", 181.540, 40.295], ["M9", 181.540, 44.295], ["M9", 181.540, 48.295], ["M9", 181.540, 52.295], ["M9", 189.540, 40.295], ["M9", 189.540, 44.295], ["M9", 189.540, 48.295], ["M9", 189.540, 52.295],
    ["M9", 181.540, 75.295], ["M9", 181.540, 79.295], ["M9", 181.540, 83.295], ["M9", 181.540, 87.295], ["M9", 189.540, 75.295], ["M9", 189.540, 79.295], ["M9", 189.540, 83.295], ["M9", 189.540, 87.295],
    ["M9", 181.540, 110.295], ["M9", 181.540, 114.295], ["M9", 181.540, 118.295], ["M9", 181.540, 122.295], ["M9", 189.540, 110.295], ["M9", 189.540, 114.295], ["M9", 189.540, 118.295], ["M9", 189.540, 122.295],
    ["M9", 181.540, 145.295], ["M9", 181.540, 149.295], ["M9", 181.540, 153.295], ["M9", 181.540, 157.295], ["M9", 189.540, 145.295], ["M9", 189.540, 149.295], ["M9", 189.540, 153.295], ["M9", 189.540, 157.295],
    ["M9", 205.540, 22.795], ["M9", 205.540, 26.795], ["M9", 205.540, 30.795], ["M9", 205.540, 34.795],
    ["M9", 205.540, 57.795], ["M9", 205.540, 61.795], ["M9", 205.540, 65.795], ["M9", 205.540, 69.795],
    ["M9", 205.540, 92.795], ["M9", 205.540, 96.795], ["M9", 205.540, 100.795], ["M9", 205.540, 104.795],
    ["M9", 205.540, 127.795], ["M9", 205.540, 131.795], ["M9", 205.540, 135.795], ["M9", 205.540, 139.795],
    ["M9", 205.540, 162.795], ["M9", 205.540, 166.795], ["M9", 205.540, 170.795], ["M9", 205.540, 174.795],
    ["M9", 221.540, 5.295], ["M9", 221.540, 9.295], ["M9", 221.540, 13.295], ["M9", 221.540, 17.295], ["M9", 229.540, 5.295], ["M9", 229.540, 9.295], ["M9", 229.540, 13.295], ["M9", 229.540, 17.295],
    ["M9", 221.540, 40.295], ["M9", 221.540, 44.295], ["M9", 221.540, 48.295], ["M9", 221.540, 52.295], ["M9", 229.540, 40.295], ["M9", 229.540, 44.295], ["M9", 229.540, 48.295], ["M9", 229.540, 52.295],
    ["M9", 221.540, 75.295], ["M9", 221.540, 79.295], ["M9", 221.540, 83.295], ["M9", 221.540, 87.295], ["M9", 229.540, 75.295], ["M9", 229.540, 79.295], ["M9", 229.540, 83.295], ["M9", 229.540, 87.295],
    ["M9", 221.540, 110.295], ["M9", 221.540, 114.295], ["M9", 221.540, 118.295], ["M9", 221.540, 122.295], ["M9", 229.540, 110.295], ["M9", 229.540, 114.295], ["M9", 229.540, 118.295], ["M9", 229.540, 122.295],
    ["M9", 221.540, 145.295], ["M9", 221.540, 149.295], ["M9", 221.540, 153.295], ["M9", 221.540, 157.295], ["M9", 229.540, 145.295], ["M9", 229.540, 149.295], ["M9", 229.540, 153.295], ["M9", 229.540, 157.295],
    ["M9", 237.540, 22.795], ["M9", 237.540, 26.795], ["M9", 237.540, 30.795], ["M9", 237.540, 34.795], ["M9", 245.540, 22.795], ["M9", 245.540, 26.795], ["M9", 245.540, 30.795], ["M9", 245.540, 34.795],
    ["M9", 237.540, 57.795], ["M9", 237.540, 61.795], ["M9", 237.540, 65.795], ["M9", 237.540, 69.795], ["M9", 245.540, 57.795], ["M9", 245.540, 61.795], ["M9", 245.540, 65.795], ["M9", 245.540, 69.795],
    ["M9", 237.540, 92.795], ["M9", 237.540, 96.795], ["M9", 237.540, 100.795], ["M9", 237.540, 104.795], ["M9", 245.540, 92.795], ["M9", 245.540, 96.795], ["M9", 245.540, 100.795], ["M9", 245.540, 104.795],
    ["M9", 237.540, 127.795], ["M9", 237.540, 131.795], ["M9", 237.540, 135.795], ["M9", 237.540, 139.795], ["M9", 245.540, 127.795], ["M9", 245.540, 131.795], ["M9", 245.540, 135.795], ["M9", 245.540, 139.795],
    ["M9", 237.540, 162.795], ["M9", 237.540, 166.795], ["M9", 237.540, 170.795], ["M9", 237.540, 174.795], ["M9", 245.540, 162.795], ["M9", 245.540, 166.795], ["M9", 245.540, 170.795], ["M9", 245.540, 174.795],
    ["M9", 253.540, 5.295], ["M9", 253.540, 9.295], ["M9", 253.540, 13.295], ["M9", 253.540, 17.295], ["M9", 261.540, 5.295], ["M9", 261.540, 9.295], ["M9", 261.540, 13.295], ["M9", 261.540, 17.295],
    ["M9", 253.540, 40.295], ["M9", 253.540, 44.295], ["M9", 253.540, 48.295], ["M9", 253.540, 52.295], ["M9", 261.540, 40.295], ["M9", 261.540, 44.295], ["M9", 261.540, 48.295], ["M9", 261.540, 52.295],
    ["M9", 253.540, 75.295], ["M9", 253.540, 79.295], ["M9", 253.540, 83.295], ["M9", 253.540, 87.295], ["M9", 261.540, 75.295], ["M9", 261.540, 79.295], ["M9", 261.540, 83.295], ["M9", 261.540, 87.295],
    ["M9", 253.540, 110.295], ["M9", 253.540, 114.295], ["M9", 253.540, 118.295], ["M9", 253.540, 122.295], ["M9", 261.540, 110.295], ["M9", 261.540, 114.295], ["M9", 261.540, 118.295], ["M9", 261.540, 122.295],
    ["M9", 253.540, 145.295], ["M9", 253.540, 149.295], ["M9", 253.540, 153.295], ["M9", 253.540, 157.295], ["M9", 261.540, 145.295], ["M9", 261.540, 149.295], ["M9", 261.540, 153.295], ["M9", 261.540, 157.295],
    ["M9", 269.540, 22.795], ["M9", 269.540, 26.795], ["M9", 269.540, 30.795], ["M9", 269.540, 34.795], ["M9", 277.540, 22.795], ["M9", 277.540, 26.795], ["M9", 277.540, 30.795], ["M9", 277.540, 34.795],
    ["M9", 269.540, 57.795], ["M9", 269.540, 61.795], ["M9", 269.540, 65.795], ["M9", 269.540, 69.795], ["M9", 277.540, 57.795], ["M9", 277.540, 61.795], ["M9", 277.540, 65.795], ["M9", 277.540, 69.795],
    ["M9", 269.540, 92.795], ["M9", 269.540, 96.795], ["M9", 269.540, 100.795], ["M9", 269.540, 104.795], ["M9", 277.540, 92.795], ["M9", 277.540, 96.795], ["M9", 277.540, 100.795], ["M9", 277.540, 104.795],
    ["M9", 269.540, 127.795], ["M9", 269.540, 131.795], ["M9", 269.540, 135.795], ["M9", 269.540, 139.795], ["M9", 277.540, 127.795], ["M9", 277.540, 131.795], ["M9", 277.540, 135.795], ["M9", 277.540, 139.795],
    ["M9", 269.540, 162.795], ["M9", 269.540, 166.795], ["M9", 269.540, 170.795], ["M9", 269.540, 174.795], ["M9", 277.540, 162.795], ["M9", 277.540, 166.795], ["M9", 277.540, 170.795], ["M9", 277.540, 174.795],
    ["M9", 293.540, 5.295], ["M9", 293.540, 9.295], ["M9", 293.540, 13.295], ["M9", 293.540, 17.295],
    ["M9", 293.540, 40.295], ["M9", 293.540, 44.295], ["M9", 293.540, 48.295], ["M9", 293.540, 52.295],
    ["M9", 293.540, 75.295], ["M9", 293.540, 79.295], ["M9", 293.540, 83.295], ["M9", 293.540, 87.295],
    ["M9", 293.540, 110.295], ["M9", 293.540, 114.295], ["M9", 293.540, 118.295], ["M9", 293.540, 122.295],
    ["M9", 293.540, 145.295], ["M9", 293.540, 149.295], ["M9", 293.540, 153.295], ["M9", 293.540, 157.295],
]
sources.VSS = [
    ["M9", 9.540, 22.795], ["M9", 9.540, 26.795], ["M9", 9.540, 30.795], ["M9", 9.540, 34.795], ["M9", 17.540, 22.795], ["M9", 17.540, 26.795], ["M9", 17.540, 30.795], ["M9", 17.540, 34.795],
    ["M9", 9.540, 57.795], ["M9", 9.540, 61.795], ["M9", 9.540, 65.795], ["M9", 9.540, 69.795], ["M9", 17.540, 57.795], ["M9", 17.540, 61.795], ["M9", 17.540, 65.795], ["M9", 17.540, 69.795],
    ["M9", 9.540, 92.795], ["M9", 9.540, 96.795], ["M9", 9.540, 100.795], ["M9", 9.540, 104.795], ["M9", 17.540, 92.795], ["M9", 17.540, 96.795], ["M9", 17.540, 100.795], ["M9", 17.540, 104.795],
    ["M9", 9.540, 127.795], ["M9", 9.540, 131.795], ["M9", 9.540, 135.795], ["M9", 9.540, 139.795], ["M9", 17.540, 127.795], ["M9", 17.540, 131.795], ["M9", 17.540, 135.795], ["M9", 17.540, 139.795],
    ["M9", 9.540, 162.795], ["M9", 9.540, 166.795], ["M9", 9.540, 170.795], ["M9", 9.540, 174.795], ["M9", 17.540, 162.795], ["M9", 17.540, 166.795], ["M9", 17.540, 170.795], ["M9", 17.540, 174.795],
    ["M9", 25.540, 5.295], ["M9", 25.540, 9.295], ["M9", 25.540, 13.295], ["M9", 25.540, 17.295], ["M9", 33.540, 5.295], ["M9", 33.540, 9.295], ["M9", 33.540, 13.295], ["M9", 33.540, 17.295],
    ["M9", 25.540, 40.295], ["M9", 25.540, 44.295], ["M9", 25.540, 48.295], ["M9", 25.540, 52.295], ["M9", 33.540, 40.295], ["M9", 33.540, 44.295], ["M9", 33.540, 48.295], ["M9", 33.540, 52.295],
    ["M9", 25.540, 75.295], ["M9", 25.540, 79.295], ["M9", 25.540, 83.295], ["M9", 25.540, 87.295], ["M9", 33.540, 75.295], ["M9", 33.540, 79.295], ["M9", 33.540, 83.295], ["M9", 33.540, 87.295],
    ["M9", 25.540, 110.295], ["M9", 25.540, 114.295], ["M9", 25.540, 118.295], ["M9", 25.540, 122.295], ["M9", 33.540, 110.295], ["M9", 33.540, 114.295], ["M9", 33.540, 118.295], ["M9", 33.540, 122.295],
    ["M9", 25.540, 145.295], ["M9", 25.540, 149.295], ["M9", 25.540, 153.295], ["M9", 25.540, 157.295], ["M9", 33.540, 145.295], ["M9", 33.540, 149.295], ["M9", 33.540, 153.295], ["M9", 33.540, 157.295],
    ["M9", 41.540, 22.795], ["M9", 41.540, 26.795], ["M9", 41.540, 30.795], ["M9", 41.540, 34.795], ["M9", 49.540, 22.795], ["M9", 49.540, 26.795], ["M9", 49.540, 30.795], ["M9", 49.540, 34.795],
    ["M9", 41.540, 57.795], ["M9", 41.540, 61.795], ["M9", 41.540, 65.795], ["M9", 41.540, 69.795], ["M9", 49.540, 57.795], ["M9", 49.540, 61.795], ["M9", 49.540, 65.795], ["M9", 49.540, 69.795],
    ["M9", 41.540, 92.795], ["M9", 41.540, 96.795], ["M9", 41.540, 100.795], ["M9", 41.540, 104.795], ["M9", 49.540, 92.795], ["M9", 49.540, 96.795], ["M9", 49.540, 100.795], ["M9", 49.540, 104.795],
    ["M9", 41.540, 127.795], ["M9", 41.540, 131.795], ["M9", 41.540, 135.795], ["M9", 41.540, 139.795], ["M9", 49.540, 127.795], ["M9", 49.540, 131.795], ["M9", 49.540, 135.795], ["M9", 49.540, 139.795],
    ["M9", 41.540, 162.795], ["M9", 41.540, 166.795], ["M9", 41.540, 170.795], ["M9", 41.540, 174.795], ["M9", 49.540, 162.795], ["M9", 49.540, 166.795], ["M9", 49.540, 170.795], ["M9", 49.540, 174.795],
    ["M9", 65.540, 5.295], ["M9", 65.540, 9.295], ["M9", 65.540, 13.295], ["M9", 65.540, 17.295],
    ["M9", 65.540, 40.295], ["M9", 65.540, 44.295], ["M9", 65.540, 48.295], ["M9", 65.540, 52.295],
    ["M9", 65.540, 75.295], ["M9", 65.540, 79.295], ["M9", 65.540, 83.295], ["M9", 65.540, 87.295],
    ["M9", 65.540, 110.295], ["M9", 65.540, 114.295], ["M9", 65.540, 118.295], ["M9", 65.540, 122.295],
    ["M9", 65.540, 145.295], ["M9", 65.540, 149.295], ["M9", 65.540, 153.295], ["M9", 65.540, 157.295],
    ["M9", 81.540, 22.795], ["M9", 81.540, 26.795], ["M9", 81.540, 30.795], ["M9", 81.540, 34.795], ["M9", 89.540, 22.795], ["M9", 89.540, 26.795], ["M9", 89.540, 30.795], ["M9", 89.540, 34.795],
    ["M9", 81.540, 57.795], ["M9", 81.540, 61.795], ["M9", 81.540, 65.795], ["M9", 81.540, 69.795], ["M9", 89.540, 57.795], ["M9", 89.540, 61.795], ["M9", 89.540, 65.795], ["M9", 89.540, 69.795],
    ["M9", 81.540, 92.795], ["M9", 81.540, 96.795], ["M9", 81.540, 100.795], ["M9", 81.540, 104.795], ["M9", 89.540, 92.795], ["M9", 89.540, 96.795], ["M9", 89.540, 100.795], ["M9", 89.540, 104.795],
    ["M9", 81.540, 127.795], ["M9", 81.540, 131.795], ["M9", 81.540, 135.795], ["M9", 81.540, 139.795], ["M9", 89.540, 127.795], ["M9", 89.540, 131.795], ["M9", 89.540, 135.795], ["M9", 89.540, 139.795],
    ["M9", 81.540, 162.795], ["M9", 81.540, 166.795], ["M9", 81.540, 170.795], ["M9", 81.540, 174.795], ["M9", 89.540, 162.795], ["M9", 89.540, 166.795], ["M9", 89.540, 170.795], ["M9", 89.540, 174.795],
    ["M9", 97.540, 5.295], ["M9", 97.540, 9.295], ["M9", 97.540, 13.295], ["M9", 97.540, 17.295], ["M9", 105.540, 5.295], ["M9", 105.540, 9.295], ["M9", 105.540, 13.295], ["M9", 105.540, 17.295],
    ["M9", 97.540, 40.295], ["M9", 97.540, 44.295], ["M9", 97.540, 48.295], ["M9", 97.540, 52.295], ["M9", 105.540, 40.295], ["M9", 105.540, 44.295], ["M9", 105.540, 48.295], ["M9", 105.540, 52.295],
    ["M9", 97.540, 75.295], ["M9", 97.540, 79.295], ["M9", 97.540, 83.295], ["M9", 97.540, 87.295], ["M9", 105.540, 75.295], ["M9", 105.540, 79.295], ["M9", 105.540, 83.295], ["M9", 105.540, 87.295],
    ["M9", 97.540, 110.295], ["M9", 97.540, 114.295], ["M9", 97.540, 118.295], ["M9", 97.540, 122.295], ["M9", 105.540, 110.295], ["M9", 105.540, 114.295], ["M9", 105.540, 118.295], ["M9", 105.540, 122.295],
    ["M9", 97.540, 145.295], ["M9", 97.540, 149.295], ["M9", 97.540, 153.295], ["M9", 97.540, 157.295], ["M9", 105.540, 145.295], ["M9", 105.540, 149.295], ["M9", 105.540, 153.295], ["M9", 105.540, 157.295],
    ["M9", 113.540, 22.795], ["M9", 113.540, 26.795], ["M9", 113.540, 30.795], ["M9", 113.540, 34.795], ["M9", 121.540, 22.795], ["M9", 121.540, 26.795], ["M9", 121.540, 30.795], ["M9", 121.540, 34.795],
    ["M9", 113.540, 57.795], ["M9", 113.540, 61.795], ["M9", 113.540, 65.795], ["M9", 113.540, 69.795], ["M9", 121.540, 57.795], ["M9", 121.540, 61.795], ["M9", 121.540, 65.795], ["M9", 121.540, 69.795],
    ["M9", 113.540, 92.795], ["M9", 113.540, 96.795], ["M9", 113.540, 100.795], ["M9", 113.540, 104.795], ["M9", 121.540, 92.795], ["M9", 121.540, 96.795], ["M9", 121.540, 100.795], ["M9", 121.540, 104.795],
    ["M9", 113.540, 127.795], ["M9", 113.540, 131.795], ["M9", 113.540, 135.795], ["M9", 113.540, 139.795], ["M9", 121.540, 127.795], ["M9", 121.540, 131.795], ["M9", 121.540, 135.795], ["M9", 121.540, 139.795],
    ["M9", 113.540, 162.795], ["M9", 113.540, 166.795], ["M9", 113.540, 170.795], ["M9", 113.540, 174.795], ["M9", 121.540, 162.795], ["M9", 121.540, 166.795], ["M9", 121.540, 170.795], ["M9", 121.540, 174.795],
    ["M9", 129.540, 5.295], ["M9", 129.540, 9.295], ["M9", 129.540, 13.295], ["M9", 129.540, 17.295], ["M9", 137.540, 5.295], ["M9", 137.540, 9.295], ["M9", 137.540, 13.295], ["M9", 137.540, 17.295],
    ["M9", 129.540, 40.295], ["M9", 129.540, 44.295], ["M9", 129.540, 48.295], ["M9", 129.540, 52.295], ["M9", 137.540, 40.295], ["M9", 137.540, 44.295], ["M9", 137.540, 48.295], ["M9", 137.540, 52.295],
    ["M9", 129.540, 75.295], ["M9", 129.540, 79.295], ["M9", 129.540, 83.295], ["M9", 129.540, 87.295], ["M9", 137.540, 75.295], ["M9", 137.540, 79.295], ["M9", 137.540, 83.295], ["M9", 137.540, 87.295],
    ["M9", 129.540, 110.295], ["M9", 129.540, 114.295], ["M9", 129.540, 118.295], ["M9", 129.540, 122.295], ["M9", 137.540, 110.295], ["M9", 137.540, 114.295], ["M9", 137.540, 118.295], ["M9", 137.540, 122.295],
    ["M9", 129.540, 145.295], ["M9", 129.540, 149.295], ["M9", 129.540, 153.295], ["M9", 129.540, 157.295], ["M9", 137.540, 145.295], ["M9", 137.540, 149.295], ["M9", 137.540, 153.295], ["M9", 137.540, 157.295],
    ["M9", 153.540, 22.795], ["M9", 153.540, 26.795], ["M9", 153.540, 30.795], ["M9", 153.540, 34.795],
    ["M9", 153.540, 57.795], ["M9", 153.540, 61.795], ["M9", 153.540, 65.795], ["M9", 153.540, 69.795],
    ["M9", 153.540, 92.795], ["M9", 153.540, 96.795], ["M9", 153.540, 100.795], ["M9", 153.540, 104.795],
    ["M9", 153.540, 127.795], ["M9", 153.540, 131.795], ["M9", 153.540, 135.795], ["M9", 153.540, 139.795],
    ["M9", 153.540, 162.795], ["M9", 153.540, 166.795], ["M9", 153.540, 170.795], ["M9", 153.540, 174.795],
    ["M9", 169.540, 5.295], ["M9", 169.540, 9.295], ["M9", 169.540, 13.295], ["M9", 169.540, 17.295], ["M9", 177.540, 5.295], ["M9", 177.540, 9.295], ["M9", 177.540, 13.295], ["M9", 177.540, 17.295],
    ["M9", 169.540, 40.295], ["M9", 169.540, 44.295], ["M9", 169.540, 48.295], ["M9", 169.540, 52.295], ["M9", 177.540, 40.295], ["M9", 177.540, 44.295], ["M9", 177.540, 48.295], ["M9", 177.540, 52.295],
    ["M9", 169.540, 75.295], ["M9", 169.540, 79.295], ["M9", 169.540, 83.295], ["M9", 169.540, 87.295], ["M9", 177.540, 75.295], ["M9", 177.540, 79.295], ["M9", 177.540, 83.295], ["M9", 177.540, 87.295],
    ["M9", 169.540, 110.295], ["M9", 169.540, 114.295], ["M9", 169.540, 118.295], ["M9", 169.540, 122.295], ["M9", 177.540, 110.295], ["M9", 177.540, 114.295], ["M9", 177.540, 118.295], ["M9", 177.540, 122.295],
    ["M9", 169.540, 145.295], ["M9", 169.540, 149.295], ["M9", 169.540, 153.295], ["M9", 169.540, 157.295], ["M9", 177.540, 145.295], ["M9", 177.540, 149.295], ["M9", 177.540, 153.295], ["M9", 177.540, 157.295],
    ["M9", 185.540, 22.795], ["M9", 185.540, 26.795], ["M9", 185.540, 30.795], ["M9", 185.540, 34.795], ["M9", 193.540, 22.795], ["M9", 193.540, 26.795], ["M9", 193.540, 30.795], ["M9", 193.540, 34.795],
    ["M9", 185.540, 57.795], ["M9", 185.540, 61.795], ["M9", 185.540, 65.795], ["M9", 185.540, 69.795], ["M9", 193.540, 57.795], ["M9", 193.540, 61.795], ["M9", 193.540, 65.795], ["M9", 193.540, 69.795],
    ["M9", 185.540, 92.795], ["M9", 185.540, 96.795], ["M9", 185.540, 100.795], ["M9", 185.540, 104.795], ["M9", 193.540, 92.795], ["M9", 193.540, 96.795], ["M9", 193.540, 100.795], ["M9", 193.540, 104.795],
    ["M9", 185.540, 127.795], ["M9", 185.540, 131.795], ["M9", 185.540, 135.795], ["M9", 185.540, 139.795], ["M9", 193.540, 127.795], ["M9", 193.540, 131.795], ["M9", 193.540, 135.795], ["M9", 193.540, 139.795],
    ["M9", 185.540, 162.795], ["M9", 185.540, 166.795], ["M9", 185.540, 170.795], ["M9", 185.540, 174.795], ["M9", 193.540, 162.795], ["M9", 193.540, 166.795], ["M9", 193.540, 170.795], ["M9", 193.540, 174.795],
    ["M9", 201.540, 5.295], ["M9", 201.540, 9.295], ["M9", 201.540, 13.295], ["M9", 201.540, 17.295], ["M9", 209.540, 5.295], ["M9", 209.540, 9.295], ["M9", 209.540, 13.295], ["M9", 209.540, 17.295],
    ["M9", 201.540, 40.295], ["M9", 201.540, 44.295], ["M9", 201.540, 48.295], ["M9", 201.540, 52.295], ["M9", 209.540, 40.295], ["M9", 209.540, 44.295], ["M9", 209.540, 48.295], ["M9", 209.540, 52.295],
    ["M9", 201.540, 75.295], ["M9", 201.540, 79.295], ["M9", 201.540, 83.295], ["M9", 201.540, 87.295], ["M9", 209.540, 75.295], ["M9", 209.540, 79.295], ["M9", 209.540, 83.295], ["M9", 209.540, 87.295],
    ["M9", 201.540, 110.295], ["M9", 201.540, 114.295], ["M9", 201.540, 118.295], ["M9", 201.540, 122.295], ["M9", 209.540, 110.295], ["M9", 209.540, 114.295], ["M9", 209.540, 118.295], ["M9", 209.540, 122.295],
    ["M9", 201.540, 145.295], ["M9", 201.540, 149.295], ["M9", 201.540, 153.295], ["M9", 201.540, 157.295], ["M9", 209.540, 145.295], ["M9", 209.540, 149.295], ["M9", 209.540, 153.295], ["M9", 209.540, 157.295],
    ["M9", 217.540, 22.795], ["M9", 217.540, 26.795], ["M9", 217.540, 30.795], ["M9", 217.540, 34.795], ["M9", 225.540, 22.795], ["M9", 225.540, 26.795], ["M9", 225.540, 30.795], ["M9", 225.540, 34.795],
    ["M9", 217.540, 57.795], ["M9", 217.540, 61.795], ["M9", 217.540, 65.795], ["M9", 217.540, 69.795], ["M9", 225.540, 57.795], ["M9", 225.540, 61.795], ["M9", 225.540, 65.795], ["M9", 225.540, 69.795],
    ["M9", 217.540, 92.795], ["M9", 217.540, 96.795], ["M9", 217.540, 100.795], ["M9", 217.540, 104.795], ["M9", 225.540, 92.795], ["M9", 225.540, 96.795], ["M9", 225.540, 100.795], ["M9", 225.540, 104.795],
    ["M9", 217.540, 127.795], ["M9", 217.540, 131.795], ["M9", 217.540, 135.795], ["M9", 217.540, 139.795], ["M9", 225.540, 127.795], ["M9", 225.540, 131.795], ["M9", 225.540, 135.795], ["M9", 225.540, 139.795],
    ["M9", 217.540, 162.795], ["M9", 217.540, 166.795], ["M9", 217.540, 170.795], ["M9", 217.540, 174.795], ["M9", 225.540, 162.795], ["M9", 225.540, 166.795], ["M9", 225.540, 170.795], ["M9", 225.540, 174.795],
    ["M9", 233.540, 5.295], ["M9", 233.540, 9.295], ["M9", 233.540, 13.295], ["M9", 233.540, 17.295], ["M9", 241.540, 5.295], ["M9", 241.540, 9.295], ["M9", 241.540, 13.295], ["M9", 241.540, 17.295],
    ["M9", 233.540, 40.295], ["M9", 233.540, 44.295], ["M9", 233.540, 48.295], ["M9", 233.540, 52.295], ["M9", 241.540, 40.295], ["M9", 241.540, 44.295], ["M9", 241.540, 48.295], ["M9", 241.540, 52.295],
    ["M9", 233.540, 75.295], ["M9", 233.540, 79.295], ["M9", 233.540, 83.295], ["M9", 233.540, 87.295], ["M9", 241.540, 75.295], ["M9", 241.540, 79.295], ["M9", 241.540, 83.295], ["M9", 241.540, 87.295],
    ["M9", 233.540, 110.295], ["M9", 233.540, 114.295], ["M9", 233.540, 118.295], ["M9", 233.540, 122.295], ["M9", 241.540, 110.295], ["M9", 241.540, 114.295], ["M9", 241.540, 118.295], ["M9", 241.540, 122.295],
    ["M9", 233.540, 145.295], ["M9", 233.540, 149.295], ["M9", 233.540, 153.295], ["M9", 233.540, 157.295], ["M9", 241.540, 145.295], ["M9", 241.540, 149.295], ["M9", 241.540, 153.295], ["M9", 241.540, 157.295],
    ["M9", 257.540, 22.795], ["M9", 257.540, 26.795], ["M9", 257.540, 30.795], ["M9", 257.540, 34.795],
    ["M9", 257.540, 57.795], ["M9", 257.540, 61.795], ["M9", 257.540, 65.795], ["M9", 257.540, 69.795],
    ["M9", 257.540, 92.795], ["M9", 257.540, 96.795], ["M9", 257.540, 100.795], ["M9", 257.540, 104.795],
    ["M9", 257.540, 127.795], ["M9", 257.540, 131.795], ["M9", 257.540, 135.795], ["M9", 257.540, 139.795],
    ["M9", 257.540, 162.795], ["M9", 257.540, 166.795], ["M9", 257.540, 170.795], ["M9", 257.540, 174.795],
    ["M9", 273.540, 5.295], ["M9", 273.540, 9.295], ["M9", 273.540, 13.295], ["M9", 273.540, 17.295], ["M9", 281.540, 5.295], ["M9", 281.540, 9.295], ["M9", 281.540, 13.295], ["M9", 281.540, 17.295],
    ["M9", 273.540, 40.295], ["M9", 273.540, 44.295], ["M9", 273.540, 48.295], ["M9", 273.540, 52.295], ["M9", 281.540, 40.295], ["M9", 281.540, 44.295], ["M9", 281.540, 48.295], ["M9", 281.540, 52.295],
    ["M9", 273.540, 75.295], ["M9", 273.540, 79.295], ["M9", 273.540, 83.295], ["M9", 273.540, 87.295], ["M9", 281.540, 75.295], ["M9", 281.540, 79.295], ["M9", 281.540, 83.295], ["M9", 281.540, 87.295],
    ["M9", 273.540, 110.295], ["M9", 273.540, 114.295], ["M9", 273.540, 118.295], ["M9", 273.540, 122.295], ["M9", 281.540, 110.295], ["M9", 281.540, 114.295], ["M9", 281.540, 118.295], ["M9", 281.540, 122.295],
    ["M9", 273.540, 145.295], ["M9", 273.540, 149.295], ["M9", 273.540, 153.295], ["M9", 273.540, 157.295], ["M9", 281.540, 145.295], ["M9", 281.540, 149.295], ["M9", 281.540, 153.295], ["M9", 281.540, 157.295],
    ["M9", 289.540, 22.795], ["M9", 289.540, 26.795], ["M9", 289.540, 30.795], ["M9", 289.540, 34.795], ["M9", 297.540, 22.795], ["M9", 297.540, 26.795], ["M9", 297.540, 30.795], ["M9", 297.540, 34.795],
    ["M9", 289.540, 57.795], ["M9", 289.540, 61.795], ["M9", 289.540, 65.795], ["M9", 289.540, 69.795], ["M9", 297.540, 57.795], ["M9", 297.540, 61.795], ["M9", 297.540, 65.795], ["M9", 297.540, 69.795],
    ["M9", 289.540, 92.795], ["M9", 289.540, 96.795], ["M9", 289.540, 100.795], ["M9", 289.540, 104.795], ["M9", 297.540, 92.795], ["M9", 297.540, 96.795], ["M9", 297.540, 100.795], ["M9", 297.540, 104.795],
    ["M9", 289.540, 127.795], ["M9", 289.540, 131.795], ["M9", 289.540, 135.795], ["M9", 289.540, 139.795], ["M9", 297.540, 127.795], ["M9", 297.540, 131.795], ["M9", 297.540, 135.795], ["M9", 297.540, 139.795],
    ["M9", 289.540, 162.795], ["M9", 289.540, 166.795], ["M9", 289.540, 170.795], ["M9", 289.540, 174.795], ["M9", 297.540, 162.795], ["M9", 297.540, 166.795], ["M9", 297.540, 170.795], ["M9", 297.540, 174.795],
]
