#!/usr/bin/env python3
# GDS summary for the hand-off
"""Summarize a GDS file: top cell, extent, size, checksums and layer use.

Usage: gds_report.py GDS LYP OUT_RST [--run TEXT]
       gds_report.py --sums GDS [GDS ...]

Runs in a Python that has the klayout module. Layer names come from the
kit's layer properties file. Exits 1 if the file cannot be read or is not a
whole GDSII stream, has more than one top cell, or holds a layer that the
properties file does not name.

Two checksums are given. The MD5 sum is that of the file. The content sum
leaves out the dates of the library and its cells, and the order of the
cells and of the elements in each cell, so that the same layout streamed
again gives the same content sum. --sums prints both for each file and
writes no report.
"""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

# GDSII record types
HEADER, BGNLIB, ENDLIB, BGNSTR, ENDSTR, ENDEL = 0x00, 0x01, 0x04, 0x05, 0x07, 0x11
ELEMENTS = {0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF", 0x0C: "TEXT", 0x15: "NODE", 0x2D: "BOX"}
DATES_LENGTH = 24
SUM_MASK = (1 << 128) - 1


class StreamError(Exception):
    pass


def md5_number(data):
    return int.from_bytes(hashlib.md5(data).digest(), "big")


def stream_sums(path, block_size=1 << 20):
    """MD5 of the file, and the content sum of its stream, in one pass.

    The content sum drops the dates of BGNLIB and BGNSTR. Each element (from
    BOUNDARY, PATH, SREF, AREF, TEXT, NODE or BOX to its ENDEL) is hashed on
    its own and the element hashes of a cell are added modulo 2**128, and so
    are the cell hashes, so neither the order of elements in a cell nor the
    order of cells counts.
    """
    plain = hashlib.md5()
    library = hashlib.md5()
    cell = None
    cells_sum = 0
    elements_sum = 0
    element_start = None
    pending = b""
    resume = 0
    offset = 0
    records = 0
    ended = False
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(block_size), b""):
            plain.update(block)
            if ended:
                library.update(block)
                continue
            data = pending + block
            position = resume
            end = len(data)
            while position + 4 <= end:
                length = (data[position] << 8) | data[position + 1]
                kind = data[position + 2]
                where = offset + position
                if records == 0 and kind != HEADER:
                    raise StreamError("the first record is not a HEADER, so this is not a GDSII stream")
                if length < 4 or length % 2:
                    raise StreamError(f"record length {length} at byte {where}")
                if position + length > end:
                    break
                start = position
                position += length
                records += 1

                # Library level: keep the order, zero the dates
                if cell is None:
                    if kind == BGNSTR:
                        if length != 4 + DATES_LENGTH:
                            raise StreamError(f"BGNSTR of {length} bytes at byte {where}")
                        cell = hashlib.md5()
                        elements_sum = 0
                    elif kind == BGNLIB:
                        if length != 4 + DATES_LENGTH:
                            raise StreamError(f"BGNLIB of {length} bytes at byte {where}")
                        library.update(data[start:start + 4] + bytes(DATES_LENGTH))
                    elif kind in ELEMENTS or kind in (ENDSTR, ENDEL):
                        raise StreamError(f"record type 0x{kind:02x} outside a cell at byte {where}")
                    else:
                        library.update(data[start:position])
                        if kind == ENDLIB:
                            ended = True
                            break
                    continue

                # Cell level: elements in any order, other records in order
                if element_start is not None:
                    if kind == ENDEL:
                        elements_sum = (elements_sum + md5_number(data[element_start:position])) & SUM_MASK
                        element_start = None
                    elif kind in ELEMENTS or kind in (BGNSTR, ENDSTR, ENDLIB):
                        raise StreamError(f"record type 0x{kind:02x} inside an element at byte {where}")
                elif kind in ELEMENTS:
                    element_start = start
                elif kind == ENDSTR:
                    cell.update(data[start:position] + elements_sum.to_bytes(16, "big"))
                    cells_sum = (cells_sum + int.from_bytes(cell.digest(), "big")) & SUM_MASK
                    cell = None
                elif kind in (BGNSTR, ENDLIB, ENDEL):
                    raise StreamError(f"record type 0x{kind:02x} out of place in a cell at byte {where}")
                else:
                    cell.update(data[start:position])

            # Keep an element that runs on into the next block whole
            keep = element_start if element_start is not None else position
            if ended:
                library.update(data[position:])
                pending = b""
            else:
                pending = data[keep:]
                resume = position - keep
                if element_start is not None:
                    element_start -= keep
            offset += keep
    if not ended:
        raise StreamError(f"no ENDLIB after {records} records, the stream is cut short")
    library.update(cells_sum.to_bytes(16, "big"))
    return plain.hexdigest(), library.hexdigest()


def layer_names(lyp):
    with open(lyp) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    return names


def print_sums(paths):
    failed = 0
    for path in paths:
        try:
            plain, content = stream_sums(path)
        except (OSError, StreamError) as error:
            print(f"gds sums FAIL: {path}: {error}")
            failed += 1
            continue
        print(f"gds sums: md5 {plain} content {content} {path}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sums", nargs="+", metavar="GDS")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("lyp", nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    if args.sums:
        if args.gds:
            parser.error("--sums takes no report arguments")
        return print_sums(args.sums)
    if not args.out:
        parser.error("GDS, LYP and OUT_RST are needed")

    print(f"gds report: reading {args.gds}")
    names = layer_names(args.lyp)
    if not names:
        print(f"gds report FAIL: no layer names in {args.lyp}")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds report FAIL: {len(tops)} top cells")
        return 1
    top = tops[0]
    box = top.dbbox()
    try:
        plain, content = stream_sums(args.gds)
    except StreamError as error:
        print(f"gds report FAIL: {error}")
        return 1
    print(f"gds report: md5 {plain}, content sum {content}")

    # count the shapes of every layer over the whole hierarchy
    rows = []
    unnamed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count == 0:
            continue
        key = (info.layer, info.datatype)
        if key not in names:
            unnamed.append(f"{info.layer}/{info.datatype}")
        rows.append((info.layer, info.datatype, names.get(key, "unnamed"), count))
    rows.sort()
    if unnamed:
        print(f"gds report FAIL: layers without a name in the kit: {', '.join(unnamed)}")
        return 1

    lines = [
        "GDS of the signed layout",
        "========================",
        "",
        ".. Generated by make gds-report (scripts/gds_report.py); do not edit it by hand.",
        "",
        f"The GDS ``{os.path.basename(args.gds)}`` holds one top cell, ``{top.name}``, of "
        f"{box.width():,.2f} x {box.height():,.2f} um, with {layout.cells():,} cells in all. "
        f"The file has {os.path.getsize(args.gds) / 1e6:,.1f} MB, the MD5 sum ``{plain}`` and the content sum ``{content}``."
        + (f" {args.run}" if args.run else ""),
        "",
        "The MD5 sum changes with every stream of the same layout, because the GDS holds the date and time at "
        "which the library and each cell were written, and the fill is written in the order in which its tiles "
        "finish. The content sum leaves out the dates and the order of the cells and of the elements in each "
        "cell, so you can compare it across rebuilds. Any change to a shape, an instance, a name or a property changes it.",
        "",
        "Shapes are counted over the whole hierarchy, the kit's cells included.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - layer",
        "     - GDS number",
        "     - shapes",
    ]
    for layer, datatype, name, count in rows:
        lines += [f"   * - {name}", f"     - {layer}/{datatype}", f"     - {count:,}"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"gds report: {top.name}, {box.width():.2f} x {box.height():.2f} um, {len(rows)} layers, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
