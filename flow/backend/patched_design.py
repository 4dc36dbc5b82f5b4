import json
import sys

# The design file of a patched copy: its RTL, bench and model paths under rtl/ and tb/ point into
# the copy's folder, and every other path (the specification, the flow's files) stays as it is.
# A third argument names a file of further bench runs, one line of plusargs each.
design_path, folder = sys.argv[1:3]
with open(design_path) as stream:
    design = json.load(stream)


def moved(path):
    return f"{folder}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if len(sys.argv) > 3:
    with open(sys.argv[3]) as stream:
        runs = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"patched_design: no bench run in {sys.argv[3]}")
    design["bench"]["plusargs"] += runs
json.dump(design, sys.stdout, indent=2)
print()
