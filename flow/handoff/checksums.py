import hashlib
import pathlib
import sys

handoff = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff")
files = sorted(path for pattern in ("*/*.gds", "*/*.spef") for path in handoff.glob(pattern))
if not files:
    sys.exit(f"checksums: no GDS or SPEF under {handoff}")

rows = []
for path in files:
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    rows.append((str(path.relative_to(handoff)), f"{path.stat().st_size:,}", digest.hexdigest()))

# a reStructuredText table, ready for the release notes
widths = [max(len(row[column]) for row in rows + [("file", "bytes", "sha256")]) for column in range(3)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(heading.ljust(width) for heading, width in zip(("file", "bytes", "sha256"), widths)))
print(rule)
for row in rows:
    print("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2]]))
print(rule)
