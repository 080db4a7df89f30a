include = "signoff/plf_top.limits.toml"
design = "design.json"

[vars]
build = "build/plf_top"
layout = "$build/8_final"
link = "build/plf_link"

[files]
synth = "$build/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Hardened partition, placed four times
[[macro]]
name = "plf_link"
lef = "$link/plf_link.lef"
gds = "$link/8_final.gds"
lib = { slow = "$link/plf_link_slow.lib", typical = "$link/plf_link_typ.lib", fast = "$link/plf_link_fast.lib" }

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
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, released once through the gate control's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lnk_rst_n*"]
to = ["u_link*.lnk_rst_n"]
reason = "asynchronous link resets pass straight to the partitions, whose own reset synchronizers release them and whose crossing check covers them"

[[crossing]]
scheme = "other"
from = ["u_gates.reset_stage_n", "u_gates.u_reset_sync.stage[1]"]
to = ["u_link*.core_rst_n"]
reason = "each partition's core reset, released on core_clk, also enters that partition's link reset synchronizers, which its own crossing check covers"

[[crossing]]
scheme = "static"
from = ["u_link*.cfg_rdata"]
to = ["u_regs.reg_rdata"]
reason = "the upper 16 bits of each partition's read data are tied low inside it, so its view gives them no clock"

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
