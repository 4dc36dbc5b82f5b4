import argparse
import datetime
import hashlib
import re
import struct
import sys

# Compares a rebuilt GDS or SPEF file with an earlier build known only by its SHA-256 checksum,
# which was taken with that build's dates in it. The file's dates are set to each second of a time
# window in turn, and the file matches if one of them gives the checksum. Every date field of the
# file must hold the same time, as the flow writes them, and the rest of the file is compared byte
# for byte. A window without a match fails.

GDS_DATED = {(0x01, 0x02), (0x05, 0x02)}  # BGNLIB, BGNSTR
SPEF_FORMATS = ("%H:%M:%S %A %B %d, %Y", "%a %b %d %H:%M:%S %Y")  # OpenROAD's, and C's asctime


def gds_dates(data):
    offsets = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit("dated_match: GDS record header cut off")
        length, kind, datatype = struct.unpack_from(">HBB", data, position)
        if length < 4:
            sys.exit(f"dated_match: GDS record of length {length} at byte {position}")
        if (kind, datatype) in GDS_DATED:
            if length != 28:
                sys.exit(f"dated_match: date record of length {length} at byte {position}")
            offsets.append(position + 4)
        if kind == 0x04:  # ENDLIB
            break
        position += length
    if not offsets:
        sys.exit("dated_match: no date record in the GDS file")
    fields = {bytes(data[offset:offset + 24]) for offset in offsets}
    if len(fields) != 1:
        sys.exit(f"dated_match: the GDS file holds {len(fields)} different dates, not one")
    values = struct.unpack(">12h", fields.pop())
    if values[:6] != values[6:]:
        sys.exit("dated_match: the GDS file's modification and access dates differ")
    return offsets


# A year is written in full or from 1900, and a file without dates does not tell which, so both are tried.
def gds_candidates(data, offsets, times):
    buffer = bytearray(data)
    for moment, full_year in [(moment, full_year) for moment in times for full_year in (True, False)]:
        year = moment.year if full_year else moment.year - 1900
        field = struct.pack(">6h", year, moment.month, moment.day, moment.hour, moment.minute, moment.second) * 2
        for offset in offsets:
            buffer[offset:offset + 24] = field
        yield moment, buffer


def spef_candidates(data, times):
    match = re.search(rb'^\*DATE "([^"]*)"', data[:4096], re.MULTILINE)
    if not match:
        sys.exit("dated_match: no *DATE line in the SPEF header")
    text = match[1].decode()
    # a file written without dates has an empty *DATE, for which each form is tried
    forms = []
    for form in SPEF_FORMATS:
        try:
            parsed = datetime.datetime.strptime(text, form) if text else None
        except ValueError:
            continue
        if parsed is None or parsed.strftime(form) == text:
            forms.append(form)
    if not forms:
        sys.exit(f"dated_match: *DATE {text!r} is in none of the forms {SPEF_FORMATS}")
    head = data[:match.start(1)]
    tail = data[match.end(1):]
    prefix = hashlib.sha256(head)
    for moment, form in [(moment, form) for moment in times for form in forms]:
        digest = prefix.copy()
        digest.update(moment.strftime(form).encode())
        digest.update(tail)
        yield moment, digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file")
    parser.add_argument("sha256")
    parser.add_argument("start", help="first second of the window, YYYY-MM-DDTHH:MM:SS")
    parser.add_argument("end", help="last second of the window")
    args = parser.parse_args()
    start = datetime.datetime.fromisoformat(args.start)
    end = datetime.datetime.fromisoformat(args.end)
    if end < start:
        sys.exit("dated_match: the window ends before it starts")
    times = [start + datetime.timedelta(seconds=second) for second in range(int((end - start).total_seconds()) + 1)]
    with open(args.file, "rb") as stream:
        data = stream.read()
    want = args.sha256.lower()
    if data[:4] == b"\x00\x06\x00\x02":  # HEADER record
        offsets = gds_dates(data)
        for moment, buffer in gds_candidates(data, offsets, times):
            if hashlib.sha256(buffer).hexdigest() == want:
                print(f"dated_match: {args.file} matches {want[:16]} with its {len(offsets)} dates at {moment}")
                return 0
        kind = f"GDS file with {len(offsets)} dates"
    else:
        for moment, digest in spef_candidates(data, times):
            if digest.hexdigest() == want:
                print(f"dated_match: {args.file} matches {want[:16]} with its date at {moment}")
                return 0
        kind = "SPEF file"
    print(f"dated_match: FAIL: {args.file} ({kind}) matches {want[:16]} at no second from {start} to {end}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
