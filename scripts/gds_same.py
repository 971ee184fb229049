"""Tell whether two GDS files hold the same layout.

The GDS writer stamps the library and each cell with the time of writing,
and the fill script inserts its boxes in the order in which its processes
finish, so two streams of one layout differ byte for byte. This compares
each file's elements (boundaries, paths, references, texts, with the name
of their cell) as a multiset, with the time stamps left out. It exits 0
when both hold the same elements, 1 when they differ, 2 on an unreadable
file.
"""

import collections
import hashlib
import sys

BGNLIB, BGNSTR, STRNAME, ENDEL, ENDSTR = b"\x01\x02", b"\x05\x02", b"\x06\x06", b"\x11\x00", b"\x07\x00"


def elements(path):
    with open(path, "rb") as handle:
        data = handle.read()
    counts = collections.Counter()
    record, position, cell = [], 0, b""
    while position < len(data):
        size = int.from_bytes(data[position:position + 2], "big")
        if size < 4 or position + size > len(data):
            raise ValueError(f"{path}: bad record at byte {position}")
        kind = data[position + 2:position + 4]
        body = kind if kind in (BGNLIB, BGNSTR) else data[position:position + size]
        if kind == STRNAME:
            cell = body
        record.append(body)
        if kind in (ENDEL, ENDSTR):
            counts[hashlib.sha1(cell + b"".join(record)).digest()] += 1
            record = []
        position += size
        if kind == b"\x04\x00":  # ENDLIB
            break
    else:
        raise ValueError(f"{path}: no end of library")
    return counts


def main():
    if len(sys.argv) != 3:
        print("usage: gds_same.py FIRST.gds SECOND.gds")
        return 2
    try:
        first, second = (elements(path) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"gds_same FAIL: {error}")
        return 2
    only_first, only_second = sum((first - second).values()), sum((second - first).values())
    print(f"{sum(first.values())} and {sum(second.values())} elements; "
          f"{only_first} only in the first, {only_second} only in the second")
    if only_first or only_second:
        print("gds_same FAIL: the layouts differ")
        return 1
    print("gds_same PASS: the same layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
