import argparse
import sys
from collections import Counter

import klayout.db as db

STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


def structures(path):
    """Names of the stream's structures, as often as each is defined, and the
    names that some reference places. Read from the records, because KLayout
    will not read a stream that defines a name twice."""
    data = open(path, "rb").read()
    defined = Counter()
    placed = set()
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            if kind == STRNAME:
                defined[name] += 1
            else:
                placed.add(name)
        elif kind == ENDLIB:
            return defined, placed
        position += length
    raise SystemExit(f"{path}: no ENDLIB record")


def layer_shapes(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = cell.shapes(layer)
    return shapes


def compare(layout, cell, library, reference):
    """Differences between a cell and its namesake in a library: a layer whose
    shape count or geometry differs. A cell held twice shows twice the shapes."""
    here = layer_shapes(layout, cell)
    there = layer_shapes(library, reference)
    differences = []
    for key in sorted(set(here) | set(there)):
        count_here = here[key].size() if key in here else 0
        count_there = there[key].size() if key in there else 0
        region_here = db.Region(here[key]) if key in here else db.Region()
        region_there = db.Region(there[key]) if key in there else db.Region()
        if count_here != count_there or not (region_here ^ region_there).is_empty():
            differences.append(f"{key[0]}/{key[1]} {count_here} shapes against {count_there}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--library", nargs="*", default=[], help="streams whose cells this one must hold unchanged")
    args = parser.parse_args()
    failures = []

    # STRUCTURES
    defined, placed = structures(args.gds)
    tops = sorted(name for name in defined if name not in placed)
    repeated = sorted(name for name, count in defined.items() if count > 1)
    print(f"{args.gds}: {len(defined)} structures, top {', '.join(tops) or 'none'}")
    if tops != [args.top]:
        failures.append(f"top cells {', '.join(tops) or 'none'}, expected {args.top} alone")
    for name in repeated:
        failures.append(f"structure {name} is defined {defined[name]} times")
    if repeated:
        return report(args.gds, failures)

    # CELLS AGAINST THEIR SOURCE
    # A cell that two sources filled holds both copies of its shapes under one
    # name, so each cell must equal the library's cell of that name.
    layout = db.Layout()
    layout.read(args.gds)
    compared = 0
    differing = []
    for path in args.library:
        library = db.Layout()
        library.read(path)
        for reference in library.each_cell():
            cell = layout.cell(reference.name)
            if cell is None or reference.is_empty():
                continue
            compared += 1
            differences = compare(layout, cell, library, reference)
            if differences:
                differing.append(reference.name)
                failures.append(f"cell {reference.name} differs from {path}: {'; '.join(differences[:3])}")
    print(f"{compared} cells compared with {len(args.library)} libraries, {len(differing)} differ")

    return report(args.gds, failures)


def report(gds, failures):
    shown = failures[:20]
    for message in shown:
        print(f"FAIL {message}")
    if len(failures) > len(shown):
        print(f"FAIL and {len(failures) - len(shown)} more")
    if failures:
        print(f"check_gds_cells: {gds}: {len(failures)} failures")
        return 1
    print(f"check_gds_cells: {gds}: one top cell, every cell defined once and equal to its source")
    return 0


if __name__ == "__main__":
    sys.exit(main())
