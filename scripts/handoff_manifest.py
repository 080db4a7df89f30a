#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import pathlib
import subprocess

SCALED = "capacitance scaled from the typical extraction, an estimate"

# File, view, corner or mode, source, what it rests on
VIEWS = {
    "plf_link": [
        ("plf_link.gds", "GDS", "-", "8_final.gds",
         "router's GDS with the SRAMs' own GDS merged, each shared cell once"),
        ("plf_link.lef", "LEF", "-", "8_final.odb",
         "abstract: pins, supply pins on TopMetal1, Metal1 to Metal5 blocked; no antenna areas"),
        ("plf_link_slow.lib", "Liberty", "slow", "8_final.odb, 8_final_slow.spef",
         "own session; wires from the slow SPEF, " + SCALED),
        ("plf_link_typ.lib", "Liberty", "typical", "8_final.odb, 8_final_typ.spef",
         "own session; typical extraction with the kit's one rule set"),
        ("plf_link_fast.lib", "Liberty", "fast", "8_final.odb, 8_final_fast.spef",
         "own session; wires from the fast SPEF, " + SCALED + "; SRAM model at -55 C"),
    ],
    "plf_top": [
        ("plf_top.gds", "GDS", "-", "8_final.gds",
         "router's GDS with the output SRAM's and the partition's merged GDS, each shared cell once"),
        ("plf_top.lef", "LEF", "-", "8_final.odb", "outline and pins, every used layer blocked"),
        ("trunk.rpt", "trunk report", "slow, fast", "8_final.v and the partition's 8_final.v",
         "flat timing of the four partitions' netlists; slow and fast on " + SCALED),
        ("idle_power.rpt", "idle power", "typical", "8_final.v of both levels",
         "routed netlists, typical extraction, activity of the idle and workload runs; SRAMs excluded"),
    ],
}

COMMON = [
    ("{level}.v", "netlist", "-", "8_final.odb", "without supply pins, fill left out"),
    ("{level}_pg.v", "netlist", "-", "8_final.odb", "with supply pins, fill left out"),
    ("{level}_slow.spef", "SPEF", "slow", "8_final_slow.spef", SCALED + " (x 1.12), resistance nominal"),
    ("{level}_typ.spef", "SPEF", "typical", "8_final_typ.spef", "extracted with the kit's one rule set"),
    ("{level}_fast.spef", "SPEF", "fast", "8_final_fast.spef", SCALED + " (x 0.88), resistance nominal"),
    ("{level}.func.sdc", "SDC", "func", "8_final.odb, 8_final_slow.spef",
     "clocks propagated; port budgets from the register nearest the mean arrival"),
    ("{level}.shift.sdc", "SDC", "shift", "8_final.odb, 8_final_slow.spef",
     "clocks propagated; scan_en held at 1, every regional gate open"),
]

TOP_NOTE = ("Timing at the top reads each partition through its Liberty view, so every "
            "figure of the top that crosses a partition is an estimate.")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--layouts", help="folder of the level's final layout")
    parser.add_argument("--design", default="design.json", help="design file of the layout's sources")
    parser.add_argument("--patch", action="append", default=[], help="ECO patch applied to the sources")
    args = parser.parse_args()
    layouts = (args.layouts or f"build/{args.level}").rstrip("/")

    rows = VIEWS[args.level] + [tuple(item.format(level=args.level) for item in row) for row in COMMON]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    lines = [
        f"Hand-off views of {args.level}",
        "",
        f"Written by make handoff (scripts/handoff.mk) at commit {commit or 'unknown'}, "
        f"from {layouts}/. Slow is 1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -40 C.",
    ]
    if args.patch:
        lines.append(f"The layouts are the ECO's, built from the sources that {args.design} names, "
                     "which are the frozen ones with these patches applied:")
        lines += [f"  {patch}  sha256 {digest(patch)}" for patch in args.patch]
    else:
        lines.append(f"The layouts are the frozen ones, built from the sources that {args.design} names.")
    if args.level == "plf_top":
        lines.append(TOP_NOTE)
    lines.append("")
    missing = 0
    header = ("file", "view", "corner", "made from", "sha256", "rests on")
    table = [header]
    for name, view, corner, source, basis in rows:
        path = args.folder / name
        if path.exists():
            table.append((name, view, corner, source, digest(path), basis))
        else:
            missing += 1
            table.append((name, view, corner, source, "MISSING", basis))
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    (args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {args.level} manifest lists {len(rows)} views, {missing} missing")
    return 1 if missing else 0


if __name__ == "__main__":
    raise SystemExit(main())
