import argparse
import sys

import klayout.db as db

# The masks that a metal-only change renews: each routing metal and cut of the kit's layer map
# (M2 20, V1 21, V2 25, M3 30, and on by fives to V9 95) is compared between the base's GDS and the
# changed one as the merged, flattened shapes of every datatype, vias included, and M1 (19) as the
# shapes of the V1 vias' own enclosures. The base layers are compared by same_base.py.
NAMES = {19: "M1 (V1 enclosures)", 20: "M2", 21: "V1"}
for number in range(3, 10):
    NAMES[10 * number] = f"M{number}"
    NAMES[10 * number - 5] = f"V{number - 1}"
NAMES[95] = "V9"
TILE = 20.0


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"changed_masks: {path} cannot be read: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"changed_masks: {path} has {len(layout.top_cells())} top cells")
    return layout


def shapes(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.RecursiveShapeIterator(layout, layout.top_cell(), db.Region())
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index)
    if layer == 19:
        iterator.unselect_all_cells()
        iterator.select_cells("VIA_*")
    return iterator


def difference(first, second, layer, datatype, threads):
    processor = db.TilingProcessor()
    processor.input("a", shapes(first, layer, datatype))
    processor.input("b", shapes(second, layer, datatype))
    result = db.Region()
    processor.output("x", result)
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"changed_masks {layer}/{datatype}")
    result.merge()
    return result


parser = argparse.ArgumentParser(description="list the routing masks that differ between a base GDS and a changed one")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()

base = read(arguments.base)
changed = read(arguments.changed)
if base.top_cell().name != changed.top_cell().name:
    sys.exit(f"changed_masks: top cells {base.top_cell().name} and {changed.top_cell().name}")

renewed = []
for layer in sorted(NAMES):
    datatypes = sorted({info.datatype for layout in (base, changed) for info in
                        (layout.get_info(index) for index in layout.layer_indexes()) if info.layer == layer})
    if not datatypes:
        # a level that routes below the layer has no shape on it in either layout
        print(f"{'same':7} {NAMES[layer]:20} {layer}    in neither layout")
        continue
    areas = 0
    area = 0.0
    for datatype in datatypes:
        result = difference(base, changed, layer, datatype, arguments.threads)
        areas += result.count()
        area += result.area() * base.dbu * base.dbu
    print(f"{'DIFFER' if areas else 'same':7} {NAMES[layer]:20} {layer}/{','.join(map(str, datatypes))}"
          + (f"  {areas} areas, {area:.3f} um2" if areas else ""))
    if areas:
        renewed.append(NAMES[layer].split()[0])
print(f"changed_masks: {len(renewed)} of {len(NAMES)} masks differ: {' '.join(renewed) if renewed else 'none'}")
