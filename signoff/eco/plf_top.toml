# ECO of the top on its frozen layout
# Run with -D build=build/eco/plf_top -D link=build/eco/plf_link, so that the
# top is judged with the partition that the same ECO left.
include = "signoff/plf_top.toml"

[frozen]
start = "build/plf_top/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "an ECO changes cells and wires inside the top, never its ports, pins, outline or clock tree"
