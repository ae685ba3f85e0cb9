"""GDS layers that differ between two layouts of one block: the masks that a change re-cuts.

The two files are compared cell by cell without flattening. The top cell's own shapes are
compared layer by layer, its instances as a list of cell and placement, and every cell that
both files hold by its shapes on each layer. A layer differs when any of these differs on it;
an instance that only one file holds makes every layer of its cell differ. Exits 1 when the
files can't be read or hold no such top cell, and 2 when a layer that no metal or cut name
maps (a base layer) differs."""

import argparse
import collections
import re
import sys

import klayout.db as db


def layer_names(lyt):
    """Layer names from the platform's layer map (NAME : LAYER/DATATYPE)."""
    text = open(lyt).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def shapes_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            found[(info.layer, info.datatype)] = shapes
    return found


def instances(layout, cell):
    listed = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        for trans in ([instance.trans] if not instance.is_regular_array() else
                      [instance.trans * db.Trans(instance.a * i + instance.b * j)
                       for i in range(instance.na) for j in range(instance.nb)]):
            listed[(name, str(trans))] += 1
    return listed


def cell_layers(layout, name):
    """Layers that a cell and its children draw on."""
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for layer names")
    parser.add_argument("--routing", default=r"^(M\d|V\d)(\.|$)",
                        help="layer names that a metal-only change may touch (regular expression)")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    if not names:
        sys.exit(f"{args.lyt}: no layer map")
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"{path}: no cell {args.top}")
        layouts.append(layout)
    before, after = layouts

    differing = collections.defaultdict(list)

    # The top cell's own shapes
    top_before = shapes_by_layer(before, before.cell(args.top))
    top_after = shapes_by_layer(after, after.cell(args.top))
    for key in sorted(set(top_before) | set(top_after)):
        old, new = top_before.get(key, []), top_after.get(key, [])
        if old != new:
            changed = len(set(old) ^ set(new))
            differing[key].append(f"{changed} shapes of the top cell")

    # The top cell's instances
    listed_before = instances(before, before.cell(args.top))
    listed_after = instances(after, after.cell(args.top))
    changed_cells = collections.Counter()
    for (name, trans), count in (listed_before - listed_after).items():
        changed_cells[name] += count
    for (name, trans), count in (listed_after - listed_before).items():
        changed_cells[name] += count
    for name, count in changed_cells.items():
        layout = after if after.cell(name) is not None else before
        for key in cell_layers(layout, name):
            differing[key].append(f"{count} placements of {name}")

    # Cells that both hold
    for cell in after.each_cell():
        if cell.name == args.top or before.cell(cell.name) is None:
            continue
        old = shapes_by_layer(before, before.cell(cell.name))
        new = shapes_by_layer(after, cell)
        for key in sorted(set(old) | set(new)):
            if old.get(key) != new.get(key):
                differing[key].append(f"cell {cell.name}")

    routing = re.compile(args.routing)
    base = []
    print(f"{'layer':<12} {'gds':<8} what differs")
    for key in sorted(differing):
        name = names.get(key, "")
        reasons = differing[key]
        summary = "; ".join(reasons[:3]) + (f"; and {len(reasons) - 3} more" if len(reasons) > 3 else "")
        print(f"{name or '(unnamed)':<12} {key[0]}/{key[1]:<6} {summary}")
        if not routing.search(name):
            base.append(name or f"{key[0]}/{key[1]}")
    if not differing:
        print("no layer differs")
    if base:
        print(f"FAIL: base layers differ: {', '.join(base)}")
        return 2
    print(f"{len(differing)} layers differ, all of them metal or cut layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
