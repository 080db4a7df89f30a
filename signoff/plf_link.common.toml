# Partition sign-off, shared by the frozen layout and its ECO
include = "signoff/plf_link.limits.toml"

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
# Both reset synchronizers pass their reset pin straight through while
# scan_en is high, so the reset entries hold in mode func only and shift has
# an entry of its own.
[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
modes = ["func"]
reason = "asynchronous link reset, released through the link side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_capture.u_link_reset.*", "u_capture.u_core_reset.*"]
modes = ["func"]
reason = "the core reset also resets the link side, through its own reset synchronizers on lnk_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["shift"]
reason = "in scan shift both reset synchronizers pass their reset pin straight through to the asynchronous resets behind them, and the reset pins are held high for the whole shift"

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
module = "packet_decoder"
text = ["if (stamp_apply && target_started_next) begin"]
reason = "the wake stamp crosses through as many synchronizer stages as the write pointer and reaches the decoder about two cycles after the tagged start word is read, while the header needs three more words at the link rate, so the stamp always finds its packet still open (the gating run sweeps a register access over 25 offsets against the start word without reaching this line)"

[[coverage.exclude]]
module = "replay_filter"
text = ["end else if (commit && !dec_start && read_live && (packet_addr == read_addr)) begin"]
reason = "a packet's filter write is requested at most six cycles after its dec_start and two after its dec_end, while the next packet's dec_start comes at least six cycles after that dec_start and four after that dec_end, because six words lie between the two header ends; the write therefore meets the next read in the cycle of the read (the branch above) or before it as the pending write, never while that read is in flight"

# Spare gates
# The spare gates (spare_*) have their inputs tied and their outputs open, so
# the structure check finds no constant output in them and lists none here. An
# [[allow]] entry for them would match no finding and fail.
