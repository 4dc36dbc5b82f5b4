import argparse
import sys

import klayout.db as db

# ASAP7 routes from M2, so the base is every GDS layer but the routing metals M2 to M9 and the cuts
# V1 to V9 (the kit's layer map: M2 20, V1 21, V2 25, M3 30, and on by fives to V9 95). M1 (19),
# V0 (18), the local interconnects, gate, fin, active, implants, threshold and well layers are base.
# Each layer is compared as the merged, flattened shapes of every cell but the vias.
# A V1 via draws its own M1 enclosure, which reaches up to 11 nm past the end of a cell's M1 pin, so
# an ECO that connects a pin changes M1 there. The router cannot keep the via inside the pin (with
# -via_in_pin on M1, 22 of the top's pins had no access point), so the vias' M1 is routing, and its
# differences are counted apart.
ROUTING_LAYERS = {20, 21} | set(range(25, 96, 5))
VIA_ENCLOSURE = (19, 0)
VIA_PREFIX = "VIA_"
TILE = 20.0
SHOWN = 10


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"same_base: {path} cannot be read: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"same_base: {path} has {len(layout.top_cells())} top cells")
    return layout


def base_layers(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())
            if info.layer not in ROUTING_LAYERS}


def references(layout, cell):
    rows = []
    for inst in cell.each_inst():
        name = inst.cell.name
        if name.startswith(VIA_PREFIX):
            continue
        array = inst.cell_inst
        place = str(inst.dtrans)
        if array.is_regular_array():
            place += f" array {array.na} x {array.nb} by {array.a} and {array.b}"
        rows.append((name, place))
    return sorted(rows)


def texts(layout, cell, layers):
    rows = []
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            rows.append((layer, datatype, shape.text.string, str(shape.dtext.trans)))
    return sorted(rows)


# every cell that is no via: the top, a hardened block inside it and the library cells
def compare_references(first, second):
    differ = 0
    layers = base_layers(first) | base_layers(second)
    for cell in first.each_cell():
        if cell.name.startswith(VIA_PREFIX):
            continue
        other = second.cell(cell.name)
        if other is None:
            print(f"cell {cell.name}: missing in the second layout")
            differ += 1
            continue
        for kind, rows, other_rows in (("reference", references(first, cell), references(second, other)),
                                       ("label", texts(first, cell, layers), texts(second, other, layers))):
            missing = sorted(set(rows) - set(other_rows))
            added = sorted(set(other_rows) - set(rows))
            if len(rows) != len(other_rows) and not missing and not added:
                print(f"cell {cell.name}: {len(rows)} {kind}s in the first layout, {len(other_rows)} in the second")
                differ += 1
            for sign, row in [("-", row) for row in missing[:SHOWN]] + [("+", row) for row in added[:SHOWN]]:
                print(f"cell {cell.name}: {kind} {sign} {' '.join(str(item) for item in row)}")
            differ += len(missing) + len(added)
    for cell in second.each_cell():
        if not cell.name.startswith(VIA_PREFIX) and first.cell(cell.name) is None:
            print(f"cell {cell.name}: missing in the first layout")
            differ += 1
    return differ


def shapes(layout, layer, datatype, vias):
    shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), layout.layer(layer, datatype))
    if vias:
        shapes.unselect_all_cells()
        shapes.select_cells(VIA_PREFIX + "*")
    else:
        shapes.unselect_cells(VIA_PREFIX + "*")
    return shapes


def compare_layer(first, second, layer, datatype, threads, vias=False):
    processor = db.TilingProcessor()
    for name, layout in (("a", first), ("b", second)):
        processor.input(name, shapes(layout, layer, datatype, vias))
    difference = db.Region()
    processor.output("x", difference)
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    processor.queue("_output(x, a ^ b)")
    processor.execute(f"same_base {layer}/{datatype}")
    difference.merge()
    return difference


parser = argparse.ArgumentParser(description="compare the base layers and cell references of two GDS files")
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()

first = read(arguments.first)
second = read(arguments.second)
if first.top_cell().name != second.top_cell().name:
    sys.exit(f"same_base: top cells {first.top_cell().name} and {second.top_cell().name}")
if abs(first.dbu - second.dbu) > 1e-12:
    sys.exit(f"same_base: database units {first.dbu} and {second.dbu}")

differ = compare_references(first, second)
layers = sorted(base_layers(first) | base_layers(second))
if not layers:
    sys.exit("same_base: no base layer in either layout")
for layer, datatype in layers:
    difference = compare_layer(first, second, layer, datatype, arguments.threads)
    count = difference.count()
    print(f"{'same' if count == 0 else 'DIFFER':8} {layer}/{datatype}" + (f", {count} areas" if count else ""))
    for polygon in list(difference.each())[:SHOWN]:
        box = polygon.bbox().to_dtype(first.dbu)
        print(f"         at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    differ += count

via_difference = compare_layer(first, second, *VIA_ENCLOSURE, arguments.threads, vias=True).count()
print(f"same_base: {len(layers)} base layers, {'differ' if differ else 'same'}; "
      f"M1 of the V1 vias (routing) differs in {via_difference} areas")
sys.exit(1 if differ else 0)
