import hashlib
import pathlib
import struct
import sys

# GDS library and structure records carry the time of writing, and SPEF its *DATE line, so two
# builds of one layout differ there alone
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    digest = hashlib.sha256()
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        size, record = struct.unpack(">HH", data[offset:offset + 4])
        if size < 4:
            sys.exit(f"same_layout: {path} has a record of {size} bytes at {offset}")
        body = data[offset:offset + size]
        if record in DATED_RECORDS:
            body = body[:4] + bytes(size - 4)
        digest.update(body)
        offset += size
    return digest.hexdigest()


def spef_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def file_digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


first, second = (pathlib.Path(argument) for argument in sys.argv[1:3])
files = sorted(path.relative_to(first) for level in ("message_slice", "clownfish_gs")
               for path in (first / level).glob("*") if path.is_file())
if not any(name.suffix == ".gds" for name in files):
    sys.exit(f"same_layout: no GDS under {first}")

differ = 0
for name in files:
    if not (second / name).exists():
        print(f"missing  {name}")
        differ += 1
        continue
    read = {".gds": gds_digest, ".spef": spef_digest}.get(name.suffix, file_digest)
    same = read(first / name) == read(second / name)
    print(f"{'same' if same else 'DIFFER':8} {name}")
    differ += not same
sys.exit(1 if differ else 0)
