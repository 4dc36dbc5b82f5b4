import re
import struct
import sys
from pathlib import Path

# The hand-off set's GDS and SPEF without the dates of the build that wrote them, so that their
# checksums identify the files from build to build. GDS keeps its dates in the BGNLIB and BGNSTR
# records, twelve 2-byte fields each, which become 0; SPEF keeps one *DATE line, which becomes "".
DATED_RECORDS = {0x0102, 0x0502}


def gds(path):
    data = bytearray(path.read_bytes())
    offset = 0
    cleared = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if record in DATED_RECORDS:
            if length != 28:
                sys.exit(f"no_dates: {path}: a dated record of {length} bytes at {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            cleared += 1
        offset += length
    if not cleared:
        sys.exit(f"no_dates: {path} has no BGNLIB or BGNSTR record")
    path.write_bytes(bytes(data))
    return cleared


def spef(path):
    text = path.read_text()
    text, count = re.subn(r'^\*DATE\s+"[^"\n]*"', '*DATE ""', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no_dates: {path} has no *DATE line")
    path.write_text(text)
    return count


for name in sys.argv[1:]:
    path = Path(name)
    if path.suffix == ".gds":
        print(f"no_dates: {path}: {gds(path)} records cleared")
    elif path.suffix == ".spef":
        spef(path)
        print(f"no_dates: {path}: *DATE cleared")
    else:
        sys.exit(f"no_dates: {path} is neither GDS nor SPEF")
