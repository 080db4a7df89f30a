# Top sign-off, shared by the frozen layout and its ECO
include = "signoff/plf_top.limits.toml"
# The top holds four partitions: give its tools four times their time
patience = 4

# Memories, in the partitions and the output buffer
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/plf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plf_top.shift.sdc"]

# Power over the steady window of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Port budgets
# The functional budgets hold in shift mode too, at the same absolute values.
[[timing.port]]
name = "lnk*_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rec_ready"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "time_base*"
modes = ["shift"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.6]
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
driver = "sg13g2_buf_2"
load_ff = 20

# Crossings
# Every reset synchronizer passes its reset pin straight through while
# scan_en is high, so the functional reset entries hold in mode func only and
# shift has an entry of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released once through the gate control's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n*"]
to = ["u_link*.lnk_rst_n"]
modes = ["func"]
reason = "asynchronous link resets pass straight to the partitions, whose own reset synchronizers release them and whose crossing check covers them"

[[crossing]]
scheme = "other"
from = ["u_gates.reset_stage_n*.u_stage.stage"]
to = ["u_link*.core_rst_n"]
modes = ["func"]
reason = "each partition's core reset, released on core_clk by its distribution stage, also enters that partition's link reset synchronizers, which its own crossing check covers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lnk_rst_n*"]
modes = ["shift"]
reason = "in scan shift every reset synchronizer passes its reset pin straight through to the asynchronous resets behind it, and the reset pins are held high for the whole shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_link*/gate_wake"]
to = ["u_gates.u_wake_sync.*"]
reason = "wake flags, registered on each link clock and held until the region reads its FIFO"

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
reason = "the formatter keeps at most two sends of a partition open, the record being drained and the next one, which it takes two slots before the current record's last, so a command finds at most one send queued and the last slot is never loaded"

[[coverage.exclude]]
module = "packet_decoder"
text = ["if (stamp_apply && target_started_next) begin"]
reason = "the wake stamp crosses through as many synchronizer stages as the write pointer and reaches the decoder about two cycles after the tagged start word is read, while the header needs three more words at the link rate, so the stamp always finds its packet still open (the gating run sweeps a register access over 25 offsets against the start word without reaching this line)"

[[coverage.exclude]]
module = "replay_filter"
text = ["end else if (commit && !dec_start && read_live && (packet_addr == read_addr)) begin"]
reason = "a packet's filter write is requested at most six cycles after its dec_start and two after its dec_end, while the next packet's dec_start comes at least six cycles after that dec_start and four after that dec_end, because six words lie between the two header ends; the write therefore meets the next read in the cycle of the read (the branch above) or before it as the pending write, never while that read is in flight"

[[coverage.exclude]]
module = "reg_block"
text = ["default: begin"]
reason = "the request state register is reset to ST_IDLE and every arm assigns one of its three coded states, so the unused code never occurs"

[[coverage.exclude]]
module = "reg_block"
text = ["end else if (check_wait != 3'd7) begin"]
reason = "check_wait serves only the acknowledge assertion; a partition acknowledges within four cycles of cfg_req, so the count never reaches its saturation at 7"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register of the block holds more than 16 bits, and the partitions' register data is 16 bits, so the upper write data is ignored"

# Spare gates
# The spare gates (spare_*) have their inputs tied and their outputs open, so
# the structure check finds no constant output in them and lists none here. An
# [[allow]] entry for them would match no finding and fail.
