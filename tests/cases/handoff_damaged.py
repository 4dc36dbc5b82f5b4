import pathlib
import re
import shutil
import sys

import klayout.db as db

# a copy of a hand-off set with four faults that the read-back must find: the slice's clock pin
# moved off the spine-facing edge, the slice's typical timing model missing, the parasitics of one
# net left out of the top's slow corner and the slice's cell in the top's layout left empty
source = pathlib.Path(sys.argv[1]).resolve()
target = pathlib.Path(sys.argv[2]).resolve()
shutil.rmtree(target, ignore_errors=True)
for path in source.rglob("*"):
    if path.is_file() and "work" not in path.relative_to(source).parts:
        copy = target / path.relative_to(source)
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.symlink_to(path)

abstract = target / "message_slice" / "message_slice.lef"
text = abstract.read_text()
pin = re.search(r"PIN clk\n(?:.*\n)*?\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text)
if pin is None:
    sys.exit("handoff_damaged: no clock pin to move")
x_low, y_low, x_high, y_high = (float(value) for value in pin.groups())
rectangle = f"{x_low + 50:g} {y_low:g} {x_high + 50:g} {y_high:g} ;"
moved = text[:pin.start(1)] + rectangle + text[pin.end():]
if moved == text:
    sys.exit("handoff_damaged: no clock pin to move")
abstract.unlink()
abstract.write_text(moved)

(target / "message_slice" / "message_slice_typical.lib").unlink()

parasitics = target / "clownfish_gs" / "clownfish_gs_slow.spef"
text = parasitics.read_text()
net = re.search(r"\*D_NET .*?\*END\n", text, re.S)
if net is None:
    sys.exit("handoff_damaged: no net in the parasitics")
parasitics.unlink()
parasitics.write_text(text[:net.start()] + text[net.end():])

layout = db.Layout()
layout.read(str(source / "clownfish_gs" / "clownfish_gs.gds"))
layout.cell("message_slice").clear()
(target / "clownfish_gs" / "clownfish_gs.gds").unlink()
layout.write(str(target / "clownfish_gs" / "clownfish_gs.gds"))
print(f"handoff_damaged: {target} written")
