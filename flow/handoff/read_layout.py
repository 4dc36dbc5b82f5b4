import sys

import klayout.db as db

handoff = sys.argv[1]
failed = False


def fail(text):
    global failed
    failed = True
    print(f"handoff: FAIL {text}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def content(layout, cell):
    # shapes by GDS layer and the child cells' names, of the cell itself
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, children


# abstracts: one macro each, the size that the read-back in OpenROAD printed
for level in ("message_slice", "clownfish_gs"):
    layout = read(f"{handoff}/{level}/{level}.lef")
    cell = layout.cell(level)
    if cell is None:
        fail(f"{level}.lef holds no cell {level}")
        continue
    box = cell.dbbox()
    print(f"handoff: KLayout reads {level}.lef, {level} {box.width():.3f} x {box.height():.3f} um")

# slice layout: one top cell, the slice
slice_layout = read(f"{handoff}/message_slice/message_slice.gds")
tops = [cell.name for cell in slice_layout.top_cells()]
if tops != ["message_slice"]:
    fail(f"message_slice.gds has {len(tops)} top cells, first {', '.join(tops[:3])}")
slice_cell = slice_layout.cell("message_slice")
if slice_cell is not None:
    box = slice_cell.dbbox()
    print(f"handoff: message_slice.gds top cell message_slice {box.width():.3f} x {box.height():.3f} um, "
          f"{slice_layout.cells()} cells")

# top layout: the slice's cell merged in, with the slice layout's own content, four times
top_layout = read(f"{handoff}/clownfish_gs/clownfish_gs.gds")
tops = [cell.name for cell in top_layout.top_cells()]
if tops != ["clownfish_gs"]:
    fail(f"clownfish_gs.gds has {len(tops)} top cells, first {', '.join(tops[:3])}")
names = sorted(cell.name for cell in top_layout.each_cell())
print(f"handoff: clownfish_gs.gds top cells {tops}, {len(names)} cells, message_slice listed: {'message_slice' in names}")
merged = top_layout.cell("message_slice")
if merged is None:
    fail("clownfish_gs.gds has no cell message_slice")
elif slice_cell is not None:
    if merged.is_empty() or str(merged.dbbox()) != str(slice_cell.dbbox()):
        fail(f"message_slice in clownfish_gs.gds is {merged.dbbox()}, in message_slice.gds {slice_cell.dbbox()}")
    same = content(top_layout, merged) == content(slice_layout, slice_cell)
    if not same:
        fail("message_slice in clownfish_gs.gds differs from message_slice.gds in shapes or child cells")
    top = top_layout.cell("clownfish_gs")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "message_slice") if top else 0
    shapes, children = content(top_layout, merged)
    print(f"handoff: message_slice in clownfish_gs.gds placed {placed} times, "
          f"{sum(shapes.values())} shapes on {len(shapes)} layers, {len(children)} child instances, "
          f"equal to message_slice.gds: {'yes' if same else 'no'}")
    if placed != 4:
        fail(f"clownfish_gs.gds places message_slice {placed} times, not 4")

print("handoff: done")
sys.exit(1 if failed else 0)
