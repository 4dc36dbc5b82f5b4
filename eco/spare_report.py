import re
import sys
from collections import Counter, defaultdict

# The spares that a metal-only change used, each with its distance from its nets' centre as the
# stage printed it, and the spares left in each group, from the hand-off set's spare list.
if len(sys.argv) != 3:
    sys.exit("usage: spare_report.py METAL_ECO_LOG SPARE_LIST")
log_path, list_path = sys.argv[1:]

used = []
with open(log_path) as stream:
    for line in stream:
        match = re.match(r"metal_eco: (\S+) \((\S+)\) on (\S+) \((\S+)\), ([0-9.]+) um from its nets' centre", line)
        if match:
            used.append((match[1], match[3], match[4], float(match[5])))
if not used:
    sys.exit(f"spare_report: no spare mapping in {log_path}")

left = defaultdict(Counter)
kinds = set()
marked = set()
with open(list_path) as stream:
    header = stream.readline().split()
    if header[-1] != "use":
        sys.exit(f"spare_report: {list_path} has no use column")
    for line in stream:
        instance, master, _, _, _, use = line.split()
        group, kind = re.match(r"(spare_\d+_\d+)_([a-z0-9]+)", instance).groups()
        if use == "tie":
            continue
        counts = left[group]
        kinds.add(kind)
        if use == "used":
            marked.add(instance)
        else:
            counts[kind] += 1
if marked != {spare for _, spare, _, _ in used}:
    sys.exit("spare_report: the spare list's used cells differ from the stage's mapping")

print(f"{len(used)} spares used, {sum(distance for *_, distance in used) / len(used):.1f} um from their nets' centre on average")
print()
width = max(len(name) for name, *_ in used)
print(f"{'cell':{width}}  {'spare':18}  {'master':22}  distance_um")
for name, spare, master, distance in used:
    print(f"{name:{width}}  {spare:18}  {master:22}  {distance:11.1f}")
print()
kinds = sorted(kinds)
print(f"{'group':12}  " + "  ".join(f"{kind:>5}" for kind in kinds))
for group in sorted(left, key=lambda name: [int(number) for number in name.split("_")[1:]]):
    print(f"{group:12}  " + "  ".join(f"{left[group][kind]:5d}" for kind in kinds))
totals = Counter()
for counts in left.values():
    totals.update(counts)
print(f"{'left':12}  " + "  ".join(f"{totals[kind]:5d}" for kind in kinds))
