# ECO 1 of the partition on its release 1.1 layout
# The design file is the patched copy that make eco writes, so the bench,
# coverage, mutants and the check against the RTL judge revision 2.
include = "signoff/plf_link.common.toml"
name = "plf_link_eco"
design = "$src/designs/plf_link.json"

[vars]
src = "build/eco/src"
build = "build/eco/plf_link"
layout = "$build/8_final"

[files]
synth = "$build/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Top bench, patched
[[extra_bench]]
top = "plf_tb"
files = ["$src/rtl/top/merge_window.sv", "$src/rtl/top/record_formatter.sv", "$src/rtl/top/output_buffer.sv", "$src/rtl/top/reg_block.sv", "$src/rtl/top/gate_control.sv", "$src/rtl/top/plf_top.sv", "$src/tb/plf_ref.sv", "$src/tb/plf_scoreboard.sv", "$src/tb/plf_tb.sv"]
plusargs = ["+test=workload", "+test=phase", "+test=short", "+test=replay", "+test=alternate", "+test=order", "+test=link_reset", "+test=resets", "+test=gating", "+test=idle", "+test=random +seed=2"]

# Frozen against release 1.1
[frozen]
start = "build/plf_link/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change is inside the partition's register logic, so its ports, pins, outline and clock tree stay as released"


# The ECO's own targets
# No kept cell moves, and the change stays within the cones of the changed
# registers and the repair that they need. The netlist take changes 5 nets
# and adds 1 gates, so at most 10 cells are added and 10 resized, and none is
# removed. The nets that the router touches are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
