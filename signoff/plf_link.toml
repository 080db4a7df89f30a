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

# Coverage exclusions
[[coverage.exclude]]
module = "link_capture"
text = ["default: begin"]
reason = "the flush state register is reset to REQUEST and every arm of the case assigns one of its five coded states, so the three unused codes never occur"

[[coverage.exclude]]
module = "packet_decoder"
text = ["default: begin"]
reason = "the decoder state register is reset to IDLE and every arm assigns one of its six coded states, so the two unused codes never occur"

[[coverage.exclude]]
module = "link_drain"
text = ["header_cut ? 6'(STATUS_TRUNC)"]
reason = "a packet that the decoder starts with dec_hdr_err is ended by its pending end without dec_trunc, and after that end it is no longer open, so no cut or timeout can end it as a truncation"

[[coverage.exclude]]
module = "link_drain"
text = ["if (time_final) begin"]
reason = "this branch is taken only once the packet has ended, because dec_open falls in the cycle in which ended rises, and the lanes give their result in that same cycle, so a packet past its fourth cycle is pushed at once and the queue branch above is taken instead"

[[coverage.exclude]]
module = "link_drain"
text = ["if (send_in && send_tail == 3'(SENDS - 1)) begin"]
reason = "the formatter commands a partition's next record only with the last credit of the current one, which leaves the send queue in the cycle the new send enters, so at most one send is queued and the last slot is never loaded"

[[coverage.exclude]]
module = "packet_decoder"
text = ["if (stamp_apply && target_started_next) begin"]
reason = "the wake stamp crosses through as many synchronizer stages as the write pointer and reaches the decoder about two cycles after the tagged start word is read, while the header needs three more words at the link rate, so the stamp always finds its packet still open (the gating run sweeps a register access over 25 offsets against the start word without reaching this line)"

[[coverage.exclude]]
module = "replay_filter"
text = ["end else if (commit && !dec_start && read_live && (packet_addr == read_addr)) begin"]
reason = "a packet's filter write is requested at most six cycles after its dec_start and two after its dec_end, while the next packet's dec_start comes at least six cycles after that dec_start and four after that dec_end, because six words lie between the two header ends; the write therefore meets the next read in the cycle of the read (the branch above) or before it as the pending write, never while that read is in flight"
