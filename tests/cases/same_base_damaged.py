import pathlib
import sys

import klayout.db as db

# two copies of a layout that the base comparison must reject: one with the top cell's first logic
# cell one site (0.054 um) to the east, one with the top cell's first M1 shape half a row
# (0.135 um) to the north
source = sys.argv[1]
target = pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
moved = next((inst for inst in top.each_inst() if inst.cell.name.endswith(("_R", "_L", "_SL"))
              and not inst.cell.name.startswith(("DECAP", "FILLER", "TAPCELL"))), None)
if moved is None:
    sys.exit("same_base_damaged: no logic cell in the top cell")
print(f"same_base_damaged: {moved.cell.name} at {moved.trans} moved")
moved.transform(db.Trans(db.Vector(round(0.054 / layout.dbu), 0)))
layout.write(str(target / "moved_cell.gds"))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal1 = layout.find_layer(19, 0)
shape = next(iter(top.shapes(metal1).each()), None) if metal1 is not None else None
if shape is None:
    sys.exit("same_base_damaged: no M1 shape in the top cell")
print(f"same_base_damaged: M1 shape {shape.bbox()} moved")
shape.transform(db.Trans(db.Vector(0, round(0.135 / layout.dbu))))
layout.write(str(target / "changed_shape.gds"))
