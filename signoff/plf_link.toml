include = "signoff/plf_link.common.toml"
design = "designs/plf_link.json"

[vars]
build = "build/plf_link"
layout = "$build/8_final"

[files]
synth = "$build/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Top bench
# It tests the partition where it stands, as dut.u_link0 of the top.
[[extra_bench]]
top = "plf_tb"
files = ["rtl/top/merge_window.sv", "rtl/top/record_formatter.sv", "rtl/top/output_buffer.sv", "rtl/top/reg_block.sv", "rtl/top/gate_control.sv", "rtl/top/plf_top.sv", "tb/plf_ref.sv", "tb/plf_scoreboard.sv", "tb/plf_tb.sv"]
plusargs = ["+test=workload", "+test=phase", "+test=short", "+test=replay", "+test=alternate", "+test=order", "+test=banks", "+test=link_reset", "+test=resets", "+test=gating", "+test=idle", "+test=random +seed=2"]
