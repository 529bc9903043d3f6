import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from gds import split_joined_paths  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts first, then the partition's stream")
    parser.add_argument("--empty", nargs="*", default=[], help="macros with no layout of their own")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file} has no cell {args.top}")
    joined, segments = split_joined_paths(layout, top)
    print(f"{joined} joined wire paths split into {segments} segments")

    # CELL LAYOUTS
    # The partition's stream holds the standard cells and vias that it uses, under
    # the same names as the kit's and the top's. Read with the default merge, each
    # such cell got both copies of its shapes in the 1.0 top, so every file is read
    # with cells that already have a layout kept as they are. Ghost cells from the
    # DEF, the partition among them, are filled whatever the mode.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        before = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
        layout.read(gds, merge)
        source = db.Layout()
        source.read(gds)
        skipped = sorted(cell.name for cell in source.each_cell() if cell.name in before)
        print(f"{gds}: {source.cells()} cells, {len(skipped)} kept from earlier files")

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.empty:
            cell.ghost_cell = False
        elif cell.is_ghost_cell() or cell.is_empty():
            missing.append(cell.name)
    if missing:
        raise SystemExit(f"cells without a layout: {' '.join(sorted(missing))}")

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    layout.write(args.out)
    print(f"{args.out}: {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
