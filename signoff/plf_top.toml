include = "signoff/plf_top.common.toml"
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
