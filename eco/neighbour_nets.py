"""Lists the untouched nets whose pin-access wiring lies over the ECO's new cells."""
import argparse
import collections

import odb

BIN = 2000


def read_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--layers", default="M1,M2")
    parser.add_argument("--margin", type=float, default=0.1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.db)
    block = db.getChip().getBlock()
    margin = round(args.margin * block.getDbUnitsPerMicron())
    layers = set(args.layers.split(","))
    cells = read_names(args.cells)
    routed = read_names([args.routed])

    # NEW CELLS
    boxes = collections.defaultdict(list)
    found = 0
    for inst in block.getInsts():
        if inst.getName() not in cells:
            continue
        found += 1
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() - margin, box.yMin(), box.xMax() + margin, box.yMax()
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                boxes[(bx, by)].append((x0, y0, x1, y1))
    if found != len(cells):
        raise SystemExit(f"neighbour_nets: {len(cells) - found} listed cells are not in {args.db}")

    # WIRES OVER THEM
    # A wire on these layers, or a via that starts on one, over a new cell takes
    # a track that the cell's pins need, and the router can't move a net that
    # keeps its wires.
    def over(x0, y0, x1, y1):
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                for a, b, c, d in boxes.get((bx, by), ()):
                    if x0 < c and x1 > a and y0 < d and y1 > b:
                        return True
        return False

    neighbours = []
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getName() in routed or net.getSigType() in ("POWER", "GROUND"):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        hit = False
        while not hit and paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None or via.getBottomLayer().getName() not in layers:
                        continue
                elif shape.getTechLayer().getName() not in layers:
                    continue
                if over(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    hit = True
                    break
        if hit:
            neighbours.append(net.getName())

    with open(args.out, "w") as handle:
        for name in sorted(neighbours):
            handle.write(name + "\n")
    print(f"neighbour_nets: {len(neighbours)} nets with {args.layers} wiring over {found} cells")


if __name__ == "__main__":
    main()
