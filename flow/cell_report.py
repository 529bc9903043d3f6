#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB\dx|TIEHI|TIELO)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main(out, level, *values):
    stat = Path(out, "reports", "synth_stat.txt").read_text()
    block = stat[stat.index(f"=== {level} ==="):]
    counts = Counter()
    areas = Counter()
    for count, area, cell in re.findall(r"^\s+(\d+)\s+([\d.E+]+|-)\s+(\S+)$", block, re.M):
        if cell in ("cells", "wires", "bits", "ports", "memories"):
            continue
        counts[cell] += int(count)
        areas[cell] += float(area) if area != "-" else 0.0

    macros = {cell for cell in counts if not FLAVOUR.search(cell)}
    lef = Path(os.environ["SRAM_LEF"]).read_text()
    for macro in macros:
        size = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
        areas[macro] = counts[macro] * float(size.group(1)) * float(size.group(2)) if size else 0.0
    cells = {cell for cell in counts if cell not in macros}
    flavour = Counter()
    for cell in cells:
        flavour[FLAVOUR.search(cell).group(1)] += counts[cell]

    total = sum(counts[cell] for cell in cells)
    rows = [
        ("level", level),
        *[tuple(value.split("=", 1)) for value in values],
        ("instances", sum(counts.values())),
        ("standard cells", total),
        ("logic cells (no buffers or ties)", sum(counts[c] for c in cells if not BUFFER.match(c))),
        ("flops", sum(counts[c] for c in cells if FLOP.match(c))),
        ("cell area um2", f"{sum(areas[c] for c in cells):.1f}"),
        ("macros", " ".join(f"{counts[m]} x {m}" for m in sorted(macros)) or "none"),
        ("macro area um2", f"{sum(areas[m] for m in macros):.1f}"),
        *[(f"{name}VT share", f"{100.0 * flavour[name] / max(total, 1):.1f} %") for name in ("L", "R", "SL")],
    ]
    width = max(len(str(name)) for name, _ in rows)
    text = "".join(f"{name:<{width}}  {value}\n" for name, value in rows)
    Path(out, "reports", "cells.txt").write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
