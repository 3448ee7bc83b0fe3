"""Compare two GDSII streams record by record.

The stream format stamps the library (BGNLIB) and every structure (BGNSTR)
with the time at which it was written, so two builds of one layout differ
there. This script reads both files as records, counts the differing
records by type, and passes only if every difference is such a time stamp.
It prints the counts either way. A file that cannot be read as records
(a bad length, or a missing ENDLIB) fails.

    python scripts/gds_compare.py A.gds B.gds
"""

import struct
import sys

NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS",
         0x04: "ENDLIB", 0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR",
         0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
         0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH",
         0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x19: "STRING",
         0x1A: "STRANS", 0x1C: "ANGLE", 0x13: "COLROW", 0x16: "TEXTTYPE",
         0x17: "PRESENTATION", 0x2A: "NODE", 0x2D: "BOX", 0x2E: "BOXTYPE"}
TIME_STAMPED = {0x01, 0x05}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    out = []
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {index}")
        out.append((kind >> 8, data[index + 4:index + length]))
        index += length
        if kind >> 8 == 0x04:
            return out
    raise ValueError(f"{path}: no ENDLIB record")


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    try:
        first = records(argv[1])
        second = records(argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"records: {len(first)} and {len(second)}")
    counts = {}
    for (kind_a, body_a), (kind_b, body_b) in zip(first, second):
        if kind_a != kind_b:
            counts["record type"] = counts.get("record type", 0) + 1
        elif body_a != body_b:
            name = NAMES.get(kind_a, f"0x{kind_a:02x}")
            if kind_a in TIME_STAMPED:
                # The first 24 bytes are the two time stamps; a structure's
                # name follows in STRNAME, so nothing else may differ here.
                if body_a[24:] != body_b[24:] or len(body_a) != len(body_b):
                    name += " (beyond its time stamps)"
                else:
                    name += " (time stamps)"
            counts[name] = counts.get(name, 0) + 1
    for name, count in sorted(counts.items()):
        print(f"differing {name}: {count}")
    other = {name: count for name, count in counts.items() if not name.endswith("(time stamps)")}
    if len(first) != len(second) or other:
        print("FAIL the streams differ beyond their time stamps")
        return 1
    print("PASS the streams differ at most in their time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
