import argparse
import sys

import klayout.db as db


def cell_content(layout, cell):
    """Placements and merged geometry per layer, so that a shape held twice
    compares equal to the same shape held once."""
    placements = sorted((layout.cell(inst.cell_index).name, str(inst.dcplx_trans)) for inst in cell.each_inst())
    geometry = {}
    shapes = 0
    for layer in layout.layer_indexes():
        if cell.shapes(layer).is_empty():
            continue
        shapes += cell.shapes(layer).size()
        region = db.Region(cell.shapes(layer)).merged()
        info = layout.get_info(layer)
        geometry[(info.layer, info.datatype)] = (region.count(), region.area())
    return placements, geometry, shapes


def cell_tree(layout, cell):
    return {layout.cell(index).name: cell_content(layout, layout.cell(index))
            for index in [cell.cell_index()] + list(cell.called_cells())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outline", nargs=2, type=float, required=True, help="width and height in um")
    parser.add_argument("--empty", nargs="*", default=[], help="cells with no layout of their own")
    parser.add_argument("--block", help="the partition's cell, placed in this layout")
    parser.add_argument("--block-gds", help="the partition's own stream")
    parser.add_argument("--block-x", nargs="*", type=float, default=[])
    parser.add_argument("--block-y", nargs="*", type=float, default=[], help="one y for every copy, or one for each")
    parser.add_argument("--block-orient", nargs="*", choices=["R0", "MX"], default=[], help="R0 for every copy unless given")
    args = parser.parse_args()
    failures = []

    # READ BACK
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{args.gds}: top cells {', '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
    if tops != [args.top]:
        print(f"FAIL top cell {', '.join(tops) or 'none'}, expected {args.top} alone")
        return 1
    top = layout.cell(args.top)

    # OUTLINE
    box = top.dbbox()
    width, height = args.outline
    print(f"extent {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um")
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
        failures.append(f"extent {box} is not the outline 0 0 to {width} {height} um")

    # EMPTY CELLS
    # Only the SRAM has no layout in the kit, and the stream keeps it as an empty cell.
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    print(f"empty cells: {', '.join(empty) or 'none'}")
    for name in empty:
        if name not in args.empty:
            failures.append(f"cell {name} is empty")

    # PARTITION
    # The copies at the floorplan's places, each the partition's own stream. A
    # copy placed MX (KLayout's m0, code 4) has its origin at the top of its outline.
    if args.block:
        block = layout.cell(args.block)
        places = sorted(
            (round(inst.dcplx_trans.disp.x, 3), round(inst.dcplx_trans.disp.y, 3), str(inst.dcplx_trans.rot()), inst.dcplx_trans.is_mirror())
            for inst in top.each_inst() if inst.cell.name == args.block)
        ys = args.block_y * len(args.block_x) if len(args.block_y) == 1 else args.block_y
        orients = args.block_orient or ["R0"] * len(args.block_x)
        block_top = block.dbbox().top if block is not None else 0.0
        expected = sorted((x, round(y + (block_top if orient == "MX" else 0.0), 3), "4" if orient == "MX" else "0", orient == "MX")
                          for x, y, orient in zip(args.block_x, ys, orients))
        print(f"{args.block} placed at {', '.join(f'{x} {y}' for x, y, _, _ in places)}")
        if len(ys) != len(args.block_x) or len(orients) != len(args.block_x) or places != expected:
            failures.append(f"{args.block} placed at {places}, expected {expected}")

        own = db.Layout()
        own.read(args.block_gds)
        own_tops = [cell.name for cell in own.top_cells()]
        if block is None or own_tops != [args.block]:
            failures.append(f"{args.block} missing here or not the only top cell of {args.block_gds} ({', '.join(own_tops)})")
        else:
            here = cell_tree(layout, block)
            there = cell_tree(own, own.cell(args.block))
            differing = sorted(name for name in set(here) | set(there)
                               if name not in here or name not in there or here[name][:2] != there[name][:2])
            repeated = sorted(name for name in set(here) & set(there) if here[name][2] > there[name][2])
            print(f"{args.block}: {len(here)} cells here, {len(there)} in {args.block_gds}, {len(differing)} differ in placements or geometry")
            if repeated:
                print(f"note: {len(repeated)} cells hold more shapes here than in {args.block_gds} with the same geometry, "
                      f"first {repeated[0]} ({here[repeated[0]][2]} against {there[repeated[0]][2]})")
            if differing:
                failures.append(f"{args.block} differs from {args.block_gds} in {len(differing)} cells, first {differing[0]}")

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"check_gds: {args.top}: {len(failures)} failures")
        return 1
    print(f"check_gds: {args.top}: streams back with its top cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
