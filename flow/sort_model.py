#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NOTE = "/* Written by write_timing_model, with its timing groups in order and its area from flow/model_area.tcl, by flow/sort_model.py */"


def fail(message):
    sys.exit(f"FAIL sort_model: {message}")


# GROUP TREE
def parse(lines):
    root = {"head": None, "body": [], "tail": None}
    stack = [root]
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.endswith("{"):
            group = {"head": line, "body": [], "tail": None}
            stack[-1]["body"].append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                fail(f"line {number} closes a group that was never opened")
            stack.pop()["tail"] = line
        elif "{" in text or "}" in text:
            fail(f"line {number} is not one statement: {text}")
        else:
            stack[-1]["body"].append(line)
    if len(stack) != 1:
        fail(f"{len(stack) - 1} groups are not closed at the end of the file")
    return root


def flatten(group, out):
    if group["head"] is not None:
        out.append(group["head"])
    for item in group["body"]:
        if isinstance(item, dict):
            flatten(item, out)
        else:
            out.append(item)
    if group["tail"] is not None:
        out.append(group["tail"])
    return out


def is_timing(item):
    return isinstance(item, dict) and item["head"].strip() == "timing() {"


def attribute(group, name):
    for item in group["body"]:
        if isinstance(item, str):
            key, _, value = item.partition(":")
            if key.strip() == name:
                return value.strip().rstrip(";").strip('"')
    return ""


# The writer takes the clocks of a pin's checks and clock-to-output arcs from
# a map keyed by their addresses, so their order changes from session to
# session. Every run of timing groups is put in order of related pin and type,
# and the text decides between groups that share both.
def timing_key(group):
    return (attribute(group, "related_pin"), attribute(group, "timing_type"), "\n".join(flatten(group, [])))


def sort_groups(group):
    body = group["body"]
    start = 0
    while start < len(body):
        if not is_timing(body[start]):
            if isinstance(body[start], dict):
                sort_groups(body[start])
            start += 1
            continue
        end = start
        while end < len(body) and is_timing(body[end]):
            end += 1
        body[start:end] = sorted(body[start:end], key=timing_key)
        start = end


# AREA
AREA = re.compile(r"^(\s*area : )(\S+)( ?)$")


def replace_area(root, value):
    cells = [item for item in root["body"][0]["body"] if isinstance(item, dict) and item["head"].strip().startswith("cell (")]
    if len(cells) != 1:
        fail(f"{len(cells)} cell groups in the library, expected one")
    body = cells[0]["body"]
    matches = [index for index, item in enumerate(body) if isinstance(item, str) and AREA.match(item)]
    if len(matches) != 1:
        fail(f"{len(matches)} area lines in the cell, expected one")
    match = AREA.match(body[matches[0]])
    body[matches[0]] = f"{match.group(1)}{value}{match.group(3)}"
    return match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--area-file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.model).read_text()
    if not text.endswith("\n"):
        fail(f"{args.model} does not end with a line break")
    lines = text.split("\n")[:-1]
    if lines and lines[0] == NOTE:
        fail(f"{args.model} is already sorted")
    root = parse(lines)
    libraries = [item for item in root["body"] if isinstance(item, dict)]
    if len(libraries) != 1 or not libraries[0]["head"].startswith("library ("):
        fail(f"{args.model} holds {len(libraries)} top groups, expected one library")
    before = Counter(flatten(root, []))

    if not Path(args.area_file).is_file():
        fail(f"no area file {args.area_file}")
    area_lines = Path(args.area_file).read_text().split()
    if len(area_lines) != 2 or area_lines[0] != "area" or not re.fullmatch(r"\d+\.\d{3}", area_lines[1]):
        fail(f"{args.area_file} does not hold one area figure")
    old_area = replace_area(root, area_lines[1])
    timing_count = sum(1 for line in lines if line.strip() == "timing() {")
    sort_groups(root)

    # Sorting may move lines but never change one, and only the area may differ.
    out = flatten(root, [])
    after = Counter(out)
    changed = (before - after) + (after - before)
    if sum(changed.values()) > 2 or any(not AREA.match(line) for line in changed):
        fail("sorting changed lines other than the area")
    Path(args.out).write_text(NOTE + "\n" + "\n".join(out) + "\n")
    print(f"{args.out}: {timing_count} timing groups in order, area {old_area} written as {area_lines[1]}")


if __name__ == "__main__":
    main()
