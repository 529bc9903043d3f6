import argparse
import csv
import json
import re
import sys
import zlib
import struct
from pathlib import Path

import numpy as np

HEADS = 4
MACRO = "fakeram_256x64"


def read_rows(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL missing {path}")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_rows(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        writer.writerows(rows)


# SCALING
# One factor on every standard cell of both levels brings the strip to the
# workload's total, and the macros keep their Liberty power.
def scale(args):
    levels = {name: read_rows(Path(args.dir, f"{name}_power.csv")) for name in ("pucch_head", "pucch_top")}
    logic = {}
    macros = {}
    for name, rows in levels.items():
        logic[name] = sum(float(row["power"]) for row in rows if row["master"] not in (MACRO, "pucch_head"))
        macros[name] = sum(float(row["power"]) for row in rows if row["master"] == MACRO)
    target = args.target_mw * 1e-3
    fixed = HEADS * macros["pucch_head"] + macros["pucch_top"]
    factor = (target - fixed) / (HEADS * logic["pucch_head"] + logic["pucch_top"])
    if factor <= 0:
        sys.exit(f"FAIL the macros alone draw {fixed * 1e3:.1f} mW, over the {args.target_mw} mW workload")

    for name, rows in levels.items():
        scaled = []
        for row in rows:
            power = float(row["power"]) * (1.0 if row["master"] == MACRO else factor)
            scaled.append([row["instance"], row["master"], row["x"], row["y"], f"{power:.6e}"])
        write_rows(Path(args.dir, f"{name}_scaled.csv"), ["instance", "master", "x", "y", "power"], scaled)

    # Partition power in bins, in the partition's own coordinates
    rows = levels["pucch_head"]
    bins = {}
    for row in rows:
        power = float(row["power"]) * (1.0 if row["master"] == MACRO else factor)
        key = (int(float(row["x"]) // args.bin), int(float(row["y"]) // args.bin))
        bins[key] = bins.get(key, 0.0) + power
    write_rows(Path(args.dir, "pucch_head_bins.csv"), ["x", "y", "power"],
               [[f"{(i + 0.5) * args.bin:.3f}", f"{(j + 0.5) * args.bin:.3f}", f"{p:.6e}"] for (i, j), p in sorted(bins.items())])

    head = factor * logic["pucch_head"] + macros["pucch_head"]
    top = factor * logic["pucch_top"] + macros["pucch_top"]
    lines = [
        f"scale factor on standard cells {factor:.4f}",
        f"pucch_head {head * 1e3:.2f} mW ({logic['pucch_head'] * 1e3:.2f} mW of cells before scaling, macros {macros['pucch_head'] * 1e3:.2f} mW)",
        f"pucch_top {top * 1e3:.2f} mW ({logic['pucch_top'] * 1e3:.2f} mW of cells before scaling, macros {macros['pucch_top'] * 1e3:.2f} mW)",
        f"strip {(HEADS * head + top) * 1e3:.2f} mW",
    ]
    Path(args.dir, "power.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# SOURCES
def sources(args):
    text = Path(args.bumps).read_text()
    for net, voltage in (("VDD", args.supply), ("VSS", 0.0)):
        found = re.search(rf"^sources\.{net} = (\[.*\])$", text, re.M)
        if not found:
            sys.exit(f"FAIL no sources for {net} in {args.bumps}")
        points = json.loads(found.group(1))
        lines = [f"{x}, {y}, {args.size}, {voltage}\n" for layer, x, y in points if layer == "M9"]
        if not lines:
            sys.exit(f"FAIL no M9 points for {net}")
        Path(args.dir, f"{net}.vsrc").write_text("".join(lines))


# PICTURES
def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red at the budget; white above it.
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    result = stops[low] * (1 - weight) + stops[low + 1] * weight
    result[fraction > 1] = 255
    return result


def raster(x, y, drop, width, height, pixel):
    columns = int(np.ceil(width / pixel))
    rows = int(np.ceil(height / pixel))
    grid = np.full((rows, columns), np.nan)
    i = np.clip((x / pixel).astype(int), 0, columns - 1)
    j = np.clip((y / pixel).astype(int), 0, rows - 1)
    order = np.argsort(drop)
    grid[j[order], i[order]] = drop[order]
    return grid[::-1]


# SUM
# Mirrored axes (x, y) of each orientation
MIRRORS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}


# Partition coordinates to the die's axes, measured from the placement's
# south-west corner. R0 returns the values untouched, so that a strip's sums and
# pictures stay bit for bit those of the partition's own frame.
def placed(placement, x, y):
    orient = placement.get("orient")
    if orient not in MIRRORS:
        sys.exit(f"FAIL {placement['instance']} is placed {orient}, and the IR map handles R0, MX, MY and R180 only")
    mirror_x, mirror_y = MIRRORS[orient]
    width = float(placement["x1"]) - float(placement["x0"])
    height = float(placement["y1"]) - float(placement["y0"])
    return (width - x if mirror_x else x), (height - y if mirror_y else y)


def closest(x, y, landing_x, landing_y):
    nearest = np.empty(len(x), dtype=int)
    for start in range(0, len(x), 4096):
        stop = start + 4096
        distance = np.abs(x[start:stop, None] - landing_x[None, :]) + np.abs(y[start:stop, None] - landing_y[None, :])
        nearest[start:stop] = distance.argmin(axis=1)
    return nearest


def drops(path, supply, prefix=None):
    rows = read_rows(path)
    values = []
    for row in rows:
        if prefix and not row["Instance"].startswith(prefix):
            continue
        voltage = float(row["Voltage"])
        values.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                       supply - voltage if "VDD" in Path(path).name else voltage))
    return values


def summed(args):
    supply = args.supply
    percent = 100.0 / supply
    placements = read_rows(Path(args.dir, "placements.csv"))
    landings = read_rows(Path(args.dir, "landings.csv"))
    bins = read_rows(Path(args.dir, "pucch_head_bins.csv"))
    bin_x = np.array([float(row["x"]) for row in bins])
    bin_y = np.array([float(row["y"]) for row in bins])
    bin_power = np.array([float(row["power"]) for row in bins])
    failures = []
    table = []
    figures = {}
    frames = {}
    pictures = {}
    for net in ("VDD", "VSS"):
        head = drops(Path(args.dir, f"pucch_head_{net}.csv"), supply)
        if not head:
            failures.append(f"no partition nodes on {net}")
            continue
        head_x = np.array([row[1] for row in head])
        head_y = np.array([row[2] for row in head])
        head_drop = np.array([row[3] for row in head])
        top = drops(Path(args.dir, f"pucch_top_{net}.csv"), supply)
        top_cells = [row[3] for row in top if not row[0].startswith("ir_sink_")]
        sinks = {row[0]: row for row in top if row[0].startswith("ir_sink_")}
        figures[("top", net)] = max(top_cells + [row[3] for row in sinks.values()]) * percent
        figures[("head", net)] = head_drop.max() * percent
        for placement in placements:
            name = placement["instance"]
            index = name.removeprefix("u_head")
            x0 = float(placement["x0"])
            y0 = float(placement["y0"])
            sites = [row for row in landings if row["instance"] == name and row["net"] == net]
            points = [(float(row["x"]), float(row["y"])) for row in sites]
            names = [f"ir_sink_{index}_{net}_{k}" for k in range(len(points))]
            missing = [sink for sink in names if sink not in sinks]
            if not points or missing:
                failures.append(f"{name} {net}: {len(missing)} of {len(points)} landings have no voltage")
                continue
            landing_x = np.array([p[0] for p in points]) - x0
            landing_y = np.array([p[1] for p in points]) - y0
            landing_drop = np.array([sinks[sink][3] for sink in names])
            local_x, local_y = placed(placement, head_x, head_y)
            total = head_drop + landing_drop[closest(local_x, local_y, landing_x, landing_y)]
            worst = total.argmax()
            figures[(name, net)] = (landing_drop.max() * percent, total[worst] * percent, head_x[worst], head_y[worst],
                                    x0 + local_x[worst], y0 + local_y[worst])
            width = float(placement["x1"]) - x0
            height = float(placement["y1"]) - float(placement["y0"])
            pictures.setdefault(name, []).append(raster(local_x, local_y, total * percent / args.budget, width, height, args.pixel))

            # The bins, put on the landings in this frame, must give the
            # currents that the map step placed from odb's orientation. A wrong
            # frame moves most of the power to other landings. A power centroid
            # would not do as a test, since this partition's lies 0.2 um from
            # its middle in y.
            landing_power = np.array([float(row["power"]) for row in sites])
            frame_x, frame_y = placed(placement, bin_x, bin_y)
            expected = np.bincount(closest(frame_x, frame_y, landing_x, landing_y), weights=bin_power, minlength=len(points))
            moved = np.abs(expected - landing_power).sum() / 2 / bin_power.sum() * 100
            frames[(name, net)] = moved
            if moved > args.frame_limit:
                failures.append(f"{name} {net}: frame {placement['orient']} puts {moved:.1f}% of the partition's power "
                                f"on other landings than the map step did (limit {args.frame_limit}%)")

    lines = [f"static drop, percent of {supply} V, at the workload's power (3% at 1.25 times is the same as {args.budget}% at 1.0)", ""]
    lines.append(f"{'placement':<10} {'orient':<6} {'net':<4} {'partition':>9} {'top':>7} {'sum':>7} {'at 1.25':>8}  "
                 f"{'worst point (partition)':<24} worst point (die)")
    for placement in placements:
        name = placement["instance"]
        for net in ("VDD", "VSS"):
            if (name, net) not in figures:
                continue
            top_drop, total, x, y, die_x, die_y = figures[(name, net)]
            lines.append(f"{name:<10} {placement['orient']:<6} {net:<4} {figures[('head', net)]:9.3f} {top_drop:7.3f} {total:7.3f} "
                         f"{1.25 * total:8.3f}  {f'{x:.1f}, {y:.1f}':<24} {die_x:.1f}, {die_y:.1f}")
            if total > args.budget:
                failures.append(f"{name} {net}: summed drop {total:.3f}% over {args.budget}%")
    lines.append("")
    lines.append(f"frame: partition power on other landings than the map step's, percent (limit {args.frame_limit}%)")
    for placement in placements:
        name = placement["instance"]
        lines.append(f"{name:<10} {placement['orient']:<6} " + "  ".join(
            f"{net} {frames[(name, net)]:.3f}" for net in ("VDD", "VSS") if (name, net) in frames))
    lines.append("")
    for net in ("VDD", "VSS"):
        if ("head", net) in figures:
            lines.append(f"{net}: partition worst {figures[('head', net)]:.3f}% (limit {args.head_limit}%), "
                         f"top worst {figures[('top', net)]:.3f}% (limit {args.top_limit}%)")
            if figures[("head", net)] > args.head_limit:
                failures.append(f"partition {net} drop {figures[('head', net)]:.3f}% over {args.head_limit}%")
            if figures[("top", net)] > args.top_limit:
                failures.append(f"top {net} drop {figures[('top', net)]:.3f}% over {args.top_limit}%")
    lines += [f"FAIL {message}" for message in failures]
    lines.append("ir_maps: FAIL" if failures else "ir_maps: PASS")

    # One picture a placement, VDD on the left and VSS on the right, on a scale
    # from no drop (blue) to the budget (red), white above it.
    for name, panels in pictures.items():
        gap = np.full((panels[0].shape[0], 2), np.nan)
        grid = np.hstack([panels[0], gap, *panels[1:]])
        image = colour(np.nan_to_num(grid, nan=0.0))
        image[np.isnan(grid)] = 60
        scale_bar = colour(np.tile(np.linspace(0, 1, grid.shape[1]), (4, 1)))
        image = np.vstack([image, np.full((2, grid.shape[1], 3), 255.0), scale_bar])
        image = np.repeat(np.repeat(image, args.zoom, axis=0), args.zoom, axis=1)
        write_png(Path(args.out, f"ir_{name}.png"), image)

    report = "\n".join(lines) + "\n"
    Path(args.out, "ir_maps.txt").write_text(Path(args.dir, "power.txt").read_text() + "\n" + report)
    print(report, end="")
    if failures:
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("scale")
command.add_argument("--dir", required=True)
command.add_argument("--target-mw", type=float, required=True)
command.add_argument("--bin", type=float, default=5.4)
command.set_defaults(run=scale)
command = commands.add_parser("sources")
command.add_argument("--dir", required=True)
command.add_argument("--bumps", required=True)
command.add_argument("--supply", type=float, required=True)
command.add_argument("--size", type=float, default=1.6)
command.set_defaults(run=sources)
command = commands.add_parser("sum")
command.add_argument("--dir", required=True)
command.add_argument("--out", required=True)
command.add_argument("--supply", type=float, required=True)
command.add_argument("--budget", type=float, default=2.4)
command.add_argument("--head-limit", type=float, default=0.6)
command.add_argument("--top-limit", type=float, default=1.8)
command.add_argument("--frame-limit", type=float, default=1.0)
command.add_argument("--pixel", type=float, default=1.35)
command.add_argument("--zoom", type=int, default=3)
command.set_defaults(run=summed)
arguments = parser.parse_args()
arguments.run(arguments)
