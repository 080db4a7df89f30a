#!/usr/bin/env python3
"""GDS layers against a base release.

usage: gds_layers.py [--may-change LAYER...] [--report FILE] LEVEL BASE.gds NEW.gds

Exit 0 when only the layers that may change differ, 1 when a base layer
differs or a layout can't be compared.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Datatypes of a metal that go with its mask or its pins and labels
CHANGEABLE_PURPOSES = ("drawing", "pin", "label", "text")


def fail(message):
    print(f"gds-layers: FAIL  {message}", flush=True)
    sys.exit(1)


def kit_layer_names(path):
    """{(layer, datatype): name} from the kit's KLayout layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source") or "")
        name = properties.findtext("name")
        if match and name:
            names.setdefault((int(match[1]), int(match[2])), name.strip())
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def layer_index(layout, key):
    found = layout.find_layer(db.LayerInfo(*key))
    return found if found is not None else layout.layer(db.LayerInfo(*key))


def holders(layout, index):
    """Cells with shapes on one layer, in themselves or below."""
    found = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if not cell.shapes(index).is_empty() or any(child in found for child in cell.each_child_cell()):
            found.add(cell_index)
    return found


def placements(layout, top):
    """{cell name: [(child cell name, placement in words, instance)]} under top, read once."""
    found = {}
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        found[cell.name] = [(inst.cell.name, str((str(inst.cell_inst.cplx_trans), str(inst.cell_inst.a), str(inst.cell_inst.b),
                                                  inst.cell_inst.na, inst.cell_inst.nb)), inst)
                            for inst in cell.each_inst()]
    return found


class Side:
    """One layout's cells, placements and layer under comparison."""

    def __init__(self, layout, top, placed, key):
        self.layout, self.top, self.placed = layout, top, placed
        self.index = layer_index(layout, key)
        self.holding = {layout.cell(index).name for index in holders(layout, self.index)}

    def shapes(self, name):
        return {str(shape): shape.bbox() for shape in self.layout.cell(self.layout.cell_by_name(name)).shapes(self.index).each()}

    def children(self, name):
        return {(child, words): inst for child, words, inst in self.placed.get(name, []) if child in self.holding}

    def whole(self, name):
        cell = self.layout.cell(self.layout.cell_by_name(name))
        return db.Region(cell.bbox_per_layer(self.index))


def changed_area(base, new, name, memo):
    """The area of a cell, in its own coordinates, outside which both sides are the same on the layer.
    It holds the shapes and placements that one side has and the other lacks, and the changed area
    of each cell that both place alike."""
    if name in memo:
        return memo[name]
    inside = [side for side in (base, new) if name in side.holding]
    area = db.Region()
    if len(inside) == 1:
        area = inside[0].whole(name)
    elif inside:
        base_shapes, new_shapes = base.shapes(name), new.shapes(name)
        for words in base_shapes.keys() ^ new_shapes.keys():
            area.insert(base_shapes.get(words) or new_shapes.get(words))
        base_children, new_children = base.children(name), new.children(name)
        for placement in base_children.keys() ^ new_children.keys():
            area.insert((base_children.get(placement) or new_children.get(placement)).bbox())
        for placement in base_children.keys() & new_children.keys():
            below = changed_area(base, new, placement[0], memo)
            if not below.is_empty():
                for trans in base_children[placement].cell_inst.each_cplx_trans():
                    area += below.transformed(trans)
        area.merge()
    memo[name] = area
    return area


def flat_difference(side, other, area):
    """The XOR of both sides' shapes within the area, and the texts there that differ."""
    regions, texts = [], []
    for one in (side, other):
        shapes = db.RecursiveShapeIterator(one.layout, one.top, one.index, area, False)
        regions.append(db.Region(shapes) & area)
        shapes = db.RecursiveShapeIterator(one.layout, one.top, one.index, area, False)
        shapes.shape_flags = db.Shapes.STexts
        found = set()
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found.add((text.string, text.x, text.y))
            shapes.next()
        texts.append(found)
    difference = regions[0] ^ regions[1]
    difference.merge()
    return difference, len(texts[0] ^ texts[1])


def main():
    parser = argparse.ArgumentParser(description="GDS layers against a base release")
    parser.add_argument("level")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--may-change", nargs="*", default=[], metavar="LAYER",
                        help="kit layers whose drawing, pin and label datatypes may differ")
    parser.add_argument("--report")
    parser.add_argument("--layer-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    options = parser.parse_args()

    # Layer names and the datatypes that may change
    if not os.path.isfile(options.layer_table):
        fail(f"no layer table {options.layer_table}")
    names = kit_layer_names(options.layer_table)
    kit_layers = {name.split(".")[0] for name in names.values()}
    unknown = [layer for layer in options.may_change if layer not in kit_layers]
    if unknown:
        fail(f"no such kit layer: {' '.join(unknown)}")
    changeable = {key for key, name in names.items()
                  if name.split(".")[0] in options.may_change and name.split(".")[-1] in CHANGEABLE_PURPOSES}

    # Both layouts
    started = time.time()
    print(f"gds-layers: {options.level}: reading {options.base} and {options.new}", flush=True)
    base, new = read(options.base), read(options.new)
    if base[0].dbu != new[0].dbu:
        fail(f"database units differ: {base[0].dbu} and {new[0].dbu} um")
    base_placed, new_placed = placements(*base), placements(*new)
    read_seconds = time.time() - started
    print(f"gds-layers: {options.level}: top cells {base[1].name} and {new[1].name}, read in {read_seconds:.1f} s", flush=True)

    # Compare layer by layer
    keys = sorted({(info.layer, info.datatype) for layout, _ in (base, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    rows = []
    for key in keys:
        layer_started = time.time()
        name = names.get(key, "unnamed")
        kind = "may change" if key in changeable else "base"

        # Flatten only where the cells or their placements differ, because
        # flattening a whole layer of the top takes minutes.
        base_side, new_side = Side(*base, base_placed, key), Side(*new, new_placed, key)
        area = changed_area(base_side, new_side, base[1].name, {})
        if base[1].name != new[1].name:
            area = base_side.whole(base[1].name) + new_side.whole(new[1].name)
        if area.is_empty():
            differs, detail = False, "same cells and placements"
        else:
            difference, text_changes = flat_difference(base_side, new_side, area)
            differs = not difference.is_empty() or text_changes > 0
            area_um2 = area.area() * base[0].dbu ** 2
            if differs:
                box = difference.bbox()
                where = (f" within {box.left * base[0].dbu:.2f} {box.bottom * base[0].dbu:.2f} "
                         f"{box.right * base[0].dbu:.2f} {box.top * base[0].dbu:.2f}" if not difference.is_empty() else "")
                detail = (f"{difference.count()} polygons of {difference.area() * base[0].dbu ** 2:.3f} um2{where}, "
                          f"{text_changes} texts differ ({area_um2:.1f} um2 flattened)")
            else:
                detail = f"same when flattened ({area_um2:.1f} um2 flattened)"
        seconds = time.time() - layer_started
        rows.append((key, name, kind, differs, detail, seconds))
        print(f"gds-layers: {options.level}: {name:20} {key[0]:3d}/{key[1]:<2d} {kind:10} {detail} ({seconds:.1f} s)", flush=True)

    # Verdict and report
    base_changes = [row for row in rows if row[3] and row[2] == "base"]
    masks = [row for row in rows if row[3] and row[2] != "base"]
    seconds = time.time() - started
    lines = [f"GDS layers of {options.level}: {options.new} against {options.base}",
             f"may change: {' '.join(options.may_change) or 'nothing'} ({', '.join(CHANGEABLE_PURPOSES)})",
             "",
             f"{'layer':20} {'gds':7} {'kind':10} result"]
    lines += [f"{name:20} {key[0]:3d}/{key[1]:<3d} {kind:10} {detail}" for key, name, kind, _, detail, _ in rows]
    lines += ["",
              f"layers that differ: {' '.join(row[1] for row in rows if row[3]) or 'none'}",
              f"layers that are the same: {len(rows) - len(masks) - len(base_changes)} of {len(rows)}",
              f"time: {seconds:.1f} s on one thread ({read_seconds:.1f} s reading)"]
    if base_changes:
        lines.append("check: FAIL  base layers differ: " + " ".join(f"{row[1]} {row[0][0]}/{row[0][1]}" for row in base_changes))
    else:
        lines.append(f"check: ok    no base layer differs, {len(masks)} of the layers that may change do")
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    for line in lines[-4:]:
        print(f"gds-layers: {options.level}: {line}", flush=True)
    sys.exit(1 if base_changes else 0)


if __name__ == "__main__":
    main()
