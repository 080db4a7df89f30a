#!/usr/bin/env python3
"""Merge the macros' layouts into a level's GDS, each cell once.

The level's GDS is written with the standard cells and the wiring, and with
an empty cell for each macro (an SRAM, or the partition at the top). This
script fills each empty cell from the macro's own GDS, with the cells below
it. A cell of the same name that is already in the layout (a standard cell,
a via, or a leaf cell that two SRAMs share) is kept once, after a check that
both copies are the same: the same shapes and instances, or else the same
geometry on every layer once flattened, with the same texts. Two different
cells of one name stop the merge. Adding the second copy of a shared cell
to the first, as a plain read of both files does, would place its shapes
and instances twice, and each level of the SRAMs' hierarchy would double
the instances below it.

usage: merge_gds.py [--allow-empty REGEXP] OUT BASE MACRO.gds...

Exit 0 with the merged GDS written to OUT; exit 1, with nothing written,
when two cells of one name differ, a macro file fills no empty cell, a cell
is still empty and not allowed to be, the layout has other than one top
cell, or a merged cell differs from its source.
"""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def is_empty(cell):
    return cell.is_empty() and cell.child_instances() == 0


def text_key(text):
    """A text by its string and place; alignment and font are presentation only."""
    return f"text {text.string!r} {text.trans}"


def signature(layout, cell):
    """The cell's own content: its shapes layer by layer, and its instances by cell name."""
    shapes = {}
    for index in layout.layer_indexes():
        items = sorted(text_key(shape.text) if shape.is_text() else str(shape)
                       for shape in cell.shapes(index).each())
        if items:
            shapes[str(layout.get_info(index))] = items
    instances = []
    for inst in cell.each_inst():
        array = inst.cell_inst
        instances.append(str((inst.cell.name, str(array.cplx_trans),
                              (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else None)))
    return shapes, sorted(instances)


def geometry(layout, cell):
    """The cell flattened: merged polygons and texts, layer by layer."""
    result = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        iterator = cell.begin_shapes_rec(index)
        iterator.shape_flags = db.Shapes.STexts
        texts = []
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts.append(text_key(text))
            iterator.next()
        if not region.is_empty() or texts:
            result[str(layout.get_info(index))] = (region, sorted(texts))
    return result


def same_cell(layout_a, cell_a, layout_b, cell_b):
    if signature(layout_a, cell_a) == signature(layout_b, cell_b):
        return True
    a, b = geometry(layout_a, cell_a), geometry(layout_b, cell_b)
    if a.keys() != b.keys():
        return False
    return all((a[key][0] ^ b[key][0]).is_empty() and a[key][1] == b[key][1] for key in a)


def copy_tree(target, source, path, roots, created):
    """Copy each root and the cells below it from source to target, keeping cells that are already there."""
    layers = {index: target.layer(source.get_info(index)) for index in source.layer_indexes()}
    names = {}
    needed = set()
    for root in roots:
        needed.add(root.cell_index())
        needed.update(root.called_cells())
    kept = []
    for index in source.each_cell_bottom_up():
        if index not in needed:
            continue
        cell = source.cell(index)
        if target.has_cell(cell.name):
            existing = target.cell(cell.name)
            if not is_empty(existing):
                if not same_cell(target, existing, source, cell):
                    fail(f"cell {cell.name} differs between the layout and {path}")
                names[index] = existing.cell_index()
                kept.append(cell.name)
                continue
        else:
            existing = target.create_cell(cell.name)
            created.add(cell.name)
        names[index] = existing.cell_index()
        existing.ghost_cell = False
        for source_layer, target_layer in layers.items():
            existing.shapes(target_layer).insert(cell.shapes(source_layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = names[inst.cell_index]
            existing.insert(array)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--allow-empty", default="", help="names of cells that may stay empty")
    parser.add_argument("out")
    parser.add_argument("base")
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.base)
    base_tops = [cell.name for cell in layout.top_cells()]
    if len(base_tops) != 1:
        fail(f"{args.base} has {len(base_tops)} top cells")
    sources, created, kept = {}, set(), 0
    for path in args.macros:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {source.dbu} um, the layout {layout.dbu} um")
        roots = [cell for cell in source.each_cell()
                 if layout.has_cell(cell.name) and is_empty(layout.cell(cell.name)) and not is_empty(cell)]
        if not roots:
            fail(f"{path} holds no cell that the layout leaves empty")
        kept += len(copy_tree(layout, source, path, roots, created))
        for root in roots:
            for index in [root.cell_index(), *root.called_cells()]:
                sources[source.cell(index).name] = (source, path, source.cell(index))

    # A source's cell that only a cell kept from an earlier file used is left over
    dropped = []
    for cell in list(layout.top_cells()):
        if cell.name != base_tops[0] and cell.name in created:
            dropped.append(cell.name)
            cell.prune_cell()
    for name in dropped:
        sources.pop(name, None)

    # Each merged cell is its source, once
    for name, (source, path, cell) in sorted(sources.items()):
        if not layout.has_cell(name):
            continue
        if not same_cell(layout, layout.cell(name), source, cell):
            fail(f"cell {name} differs from its copy in {path} after the merge")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the layout has {len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in layout.each_cell()
             if is_empty(cell) and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        fail(f"{len(empty)} cells are still empty: {', '.join(sorted(empty)[:10])}")

    layout.write(args.out)
    print(f"merge_gds: {args.out}: {len(sources)} cells from {len(args.macros)} files, {kept} of them "
          f"already in the layout and the same; {len(dropped)} left unused; "
          f"{sum(1 for _ in layout.each_cell())} cells, "
          f"top cell {tops[0].name}")


if __name__ == "__main__":
    main()
