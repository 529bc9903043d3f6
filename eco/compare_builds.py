import hashlib
import sys
from pathlib import Path

FILES = ["final.v", "final.def", "final.gds", "pucch_head.lef",
         "pucch_head_ss.lib", "pucch_head_tt.lib", "pucch_head_ff.lib"]


def sha(data):
    return hashlib.sha256(data).hexdigest()


# LIBERTY GROUPS IN ANY ORDER
def liberty_items(lines, index):
    items = []
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        if line.endswith("{"):
            children, index = liberty_items(lines, index)
            items.append(line + "\n" + "\n".join(children) + "\n}")
        elif line == "}":
            return sorted(items), index
        else:
            items.append(line)
    return sorted(items), index


def liberty_key(path):
    items, _ = liberty_items(path.read_text().split("\n"), 0)
    return sha("\n".join(items).encode())


# GDS WITHOUT ITS DATES
def gds_key(path):
    data = bytearray(path.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            raise SystemExit(f"{path}: bad record length at byte {offset}")
        # BGNLIB and BGNSTR hold the stream's dates, which change with every run.
        if data[offset + 2:offset + 4] in (b"\x01\x02", b"\x05\x02"):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    if offset != len(data):
        raise SystemExit(f"{path}: stream ends at byte {offset} of {len(data)}")
    return sha(bytes(data))


def compare(name, first, second):
    if first.read_bytes() == second.read_bytes():
        return "same bytes"
    if name.endswith(".lib") and liberty_key(first) == liberty_key(second):
        return "same groups, other order"
    if name.endswith(".gds") and gds_key(first) == gds_key(second):
        return "same apart from the stream's dates"
    return None


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_builds.py BUILD_A BUILD_B")
    first_build, second_build = (Path(arg) / "pucch_head" for arg in sys.argv[1:])
    failed = 0
    for name in FILES:
        first, second = first_build / name, second_build / name
        if not (first.is_file() and second.is_file()):
            print(f"MISSING  {name}")
            failed += 1
            continue
        verdict = compare(name, first, second)
        if verdict is None:
            failed += 1
        print(f"{sha(first.read_bytes())}  {sha(second.read_bytes())}  {name}  {verdict or 'DIFFERENT'}")
    print("COMPARE PASS" if failed == 0 else f"COMPARE FAIL: {failed} of {len(FILES)} files differ or are missing")
    sys.exit(1 if failed else 0)


main()
