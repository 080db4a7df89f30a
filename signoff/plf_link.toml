include = "signoff/plf_link.limits.toml"
design = "designs/plf_link.json"

[vars]
build = "build/plf_link"
layout = "$build/8_final"

[files]
synth = "$build/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/plf_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plf_link.shift.sdc"]

# Power over the steady window of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Port budgets
# The link pins take the top's 4.5 ns and 0.5 ns of wire to the partition's
# north edge. Every port to the top is registered on both sides, and the top's
# register and the channel take 5 ns of the core period.
[[timing.port]]
name = "lnk_*"
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Crossings
[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
reason = "asynchronous link reset, released through the link side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_capture.u_link_reset.*", "u_capture.u_core_reset.*"]
reason = "the core reset also resets the link side, through its own reset synchronizers on lnk_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray*", "u_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes a write or a read"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.flush_request*", "u_decoder.flush_done*"]
reason = "flush request and acknowledgement, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.store*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

# Constant and unread register bits
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]", "desc_status[6]", "desc_status[7]"]
reason = "partition registers are 16 bits wide and status bits 6 and 7 are reserved, so these read 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register holds more than 16 bits, so the upper write data is ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
