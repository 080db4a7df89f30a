# ECO of the partition on its frozen layout
# Run with -D build=build/eco/plf_link, so that files.synth is the
# resynthesized netlist and the layout is the one the ECO stage wrote.
include = "signoff/plf_link.toml"

[frozen]
start = "build/plf_link/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "an ECO changes cells and wires inside the partition, never its ports, pins, outline or clock tree"
