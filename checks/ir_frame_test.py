import argparse
import csv
import subprocess
import sys
import tempfile
from pathlib import Path

SUM = Path(__file__).resolve().parent.parent / "flow" / "ir_maps.py"
MIRRORS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}
ORIENTS = {mirrors: orient for orient, mirrors in MIRRORS.items()}
WRONG = {"x": (True, False), "y": (False, True), "both": (True, True)}


def run_sum(folder, out, supply):
    out.mkdir()
    result = subprocess.run([sys.executable, str(SUM), "sum", "--dir", str(folder), "--out", str(out), "--supply", str(supply)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def frame_failures(text):
    return [line for line in text.splitlines() if line.startswith("FAIL ") and ": frame " in line]


def frame_table(text):
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("frame:")), None)
    if start is None:
        return []
    table = []
    for line in lines[start:]:
        if not line:
            break
        table.append(line)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--supply", type=float, default=0.70)
    args = parser.parse_args()

    source = Path(args.dir).resolve()
    placement_file = source / "placements.csv"
    if not placement_file.is_file():
        print(f"FAIL missing {placement_file}")
        print("ir_frame_test: FAIL")
        return 1
    with open(placement_file, newline="") as handle:
        placements = list(csv.DictReader(handle))
    if not placements or any(row.get("orient") not in MIRRORS for row in placements):
        print(f"FAIL {placement_file} gives no orientation that the sum handles")
        print("ir_frame_test: FAIL")
        return 1
    expected = {f"{row['instance']} {net}" for row in placements for net in ("VDD", "VSS")}
    failures = []

    with tempfile.TemporaryDirectory() as work:
        work = Path(work)

        # GIVEN FRAME
        status, text = run_sum(source, work / "given", args.supply)
        table = frame_table(text)
        print(f"given frame: sum exit {status}")
        print("\n".join(f"  {line}" for line in table))
        if "ir_maps: PASS" not in text and "ir_maps: FAIL" not in text:
            failures.append("the sum on the given frame did not finish: " + (text.strip().splitlines() or ["no output"])[-1])
        elif len(table) != len(placements) + 1:
            failures.append("the sum on the given frame printed no frame figure for every placement")
        failures += [f"given frame: {line.removeprefix('FAIL ')}" for line in frame_failures(text)]

        # WRONG FRAMES
        # Every placement gets the same wrong mirror at once, in a folder that
        # links the other files.
        for axis, flip in WRONG.items():
            folder = work / f"wrong_{axis}"
            folder.mkdir()
            for path in source.iterdir():
                if path.name != "placements.csv":
                    (folder / path.name).symlink_to(path)
            rows = []
            for row in placements:
                mirrors = tuple(a != b for a, b in zip(MIRRORS[row["orient"]], flip))
                rows.append({**row, "orient": ORIENTS[mirrors]})
            with open(folder / "placements.csv", "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=list(placements[0]))
                writer.writeheader()
                writer.writerows(rows)

            status, text = run_sum(folder, work / f"wrong_{axis}_out", args.supply)
            caught = frame_failures(text)
            names = {line.removeprefix("FAIL ").split(":")[0] for line in caught}
            frames = ", ".join(f"{row['instance']} {row['orient']}" for row in rows)
            print(f"wrong frame, mirrored in {axis} ({frames}): sum exit {status}")
            print("\n".join(f"  {line}" for line in caught))
            if status != 1:
                failures.append(f"mirrored in {axis}: the sum exited {status}, not 1")
            for name in sorted(expected - names):
                failures.append(f"mirrored in {axis}: {name} not caught")

    for message in failures:
        print(f"FAIL {message}")
    print("ir_frame_test: FAIL" if failures else "ir_frame_test: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
