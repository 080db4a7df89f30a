# Revision 3 of the top as a metal-only ECO on release 2.0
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

# Frozen against release 2.0
# Every cell of release 2.0 stays where it is, fill and tie cells included,
# and only wires and vias change. The layers named here must stay as they
# are. The top's routing layers may change:
#   Metal1      the used spares' input pins leave their tie cells' nets,
#               and the short wires on the cell pins change with them
#   Via1..Via4, TopVia1  the new connections climb from the cell pins
#   Metal2..TopMetal1  the new wires from logic nets to the spares' inputs
#               and from the spares' outputs to their loads, TopMetal1 for
#               the long runs along the strip
# The supply straps on these layers are kept by the route.
[frozen]
start = "build/plf_top/8_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
# TopMetal2 carries power only, joined to the partitions' supply pins.
layers = ["TopVia2", "TopMetal2"]
reason = "revision 3 is made on the release 2.0 base masks with spare gates and new wires and vias on Metal1 to TopMetal1, so every cell, the top's ports, pins, outline and clock tree, and its TopMetal2 supply straps stay as released"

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
