# ECO 1 of the top on its release 1.1 layout
# The top is judged with the partition that the same ECO left, and its design
# file is the patched copy that make eco writes.
include = "signoff/plf_top.common.toml"
name = "plf_top_eco"
design = "$src/design.json"

[vars]
src = "build/eco/src"
build = "build/eco/plf_top"
layout = "$build/8_final"
link = "build/eco/plf_link"

[files]
synth = "$build/1_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Hardened partition after its ECO, placed four times
[[macro]]
name = "plf_link"
lef = "$link/plf_link.lef"
gds = "$link/8_final.gds"
lib = { slow = "$link/plf_link_slow.lib", typical = "$link/plf_link_typ.lib", fast = "$link/plf_link_fast.lib" }
report = "build/signoff/plf_link_eco/report.json"

# Frozen against release 1.1
[frozen]
start = "build/plf_top/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the change is inside the register block and the partitions, so the top's ports, pins, outline and clock tree stay as released"


# The ECO's own targets
# No kept cell moves, and the change stays within the cones of the changed
# registers and the repair that they need. The netlist take changes 13 nets
# and adds 6 gates, so at most 30 cells are added and 30 resized, and none is
# removed. The nets that the router touches are recorded.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
