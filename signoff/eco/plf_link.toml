# Revision 3 of the partition as a metal-only ECO on release 2.0
# The design file is the patched copy that make eco writes, so the bench,
# coverage, mutants and the check against the RTL judge revision 3.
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

# Frozen against release 2.0
# Every cell of release 2.0 stays where it is, fill and tie cells included,
# and only wires and vias change. The layers named here must stay as they
# are. The partition's routing layers may change:
#   Metal1      the used spares' input pins leave their tie cells' nets,
#               and the short wires on the cell pins change with them
#   Via1..Via4  the new connections climb from the cell pins to the tracks
#   Metal2..Metal5  the new wires from logic nets to the spares' inputs and
#               from the spares' outputs to their loads
# Metal5 also carries the horizontal supply straps, which the route keeps.
[frozen]
start = "build/plf_link/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# Nothing above Metal5 changes. TopMetal1 holds the vertical straps and the
# supply pins that the top's grid lands on, and the partition draws nothing
# above it.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 3 is made on the release 2.0 base masks with spare gates and new wires and vias on Metal1 to Metal5, so every cell, the partition's ports, pins, outline and clock tree, and its supply straps and pins on TopMetal1 stay as released"

# The ECO's own targets
# A metal-only change adds, removes, moves and resizes no cell. The nets
# that the router touches are recorded.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
