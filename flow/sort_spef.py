#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NOTE = "// Written by OpenRCX, with its name map, ports, nets, connections and capacitors in order and without its date, by flow/sort_spef.py"
INDEX = re.compile(r"\*(\d+)\b")
SECTIONS = ("*CONN", "*CAP", "*RES")


def well_formed(section, line):
    fields = line.split()
    if section == "*CONN":
        return len(fields) >= 3 and fields[0] in ("*P", "*I")
    if section == "*CAP":
        return len(fields) in (3, 4) and fields[0].isdigit()
    return len(fields) == 4 and fields[0].isdigit()


def fail(message):
    sys.exit(f"FAIL sort_spef: {message}")


# READ
def read(lines):
    header, names, ports, nets = [], {}, None, []
    position = 0
    while position < len(lines) and lines[position] != "*NAME_MAP":
        header.append(lines[position])
        position += 1
    if position == len(lines):
        fail("no *NAME_MAP")
    position += 1
    while position < len(lines) and lines[position]:
        index, _, name = lines[position].partition(" ")
        if not INDEX.fullmatch(index) or not name or " " in name:
            fail(f"line {position + 1} is no name map entry: {lines[position]}")
        names[index[1:]] = name
        position += 1
    while position < len(lines):
        line = lines[position]
        position += 1
        if not line:
            continue
        if line == "*PORTS" and ports is None:
            ports = []
            while position < len(lines) and lines[position]:
                ports.append(lines[position])
                position += 1
        elif line.startswith("*D_NET "):
            net = {"head": line, "sections": [], "*CONN": [], "*CAP": [], "*RES": []}
            section = None
            while lines[position] != "*END":
                if lines[position] in SECTIONS:
                    section = lines[position]
                    if section in net["sections"]:
                        fail(f"{line} has two {section} sections")
                    net["sections"].append(section)
                elif section is None or not lines[position]:
                    fail(f"line {position + 1} lies outside a section of its net: {lines[position]}")
                elif not well_formed(section, lines[position]):
                    fail(f"line {position + 1} is not parsed in {section}: {lines[position]}")
                else:
                    net[section].append(lines[position])
                position += 1
                if position == len(lines):
                    fail(f"{line} has no *END")
            if not net["sections"]:
                fail(f"{line} has no sections")
            position += 1
            nets.append(net)
        else:
            fail(f"line {position} is not parsed: {line}")
    if not nets:
        fail("no *D_NET")
    return header, names, ports, nets


# The writer numbers nets and instances by their database numbers, which two
# builds of one layout need not share, and the order of a net's coupling
# capacitors follows those numbers too. Nets are numbered first in order of
# name, then the instances with pins on them, then the others (mostly fillers).
def new_numbers(names, nets):
    net_indices = set()
    pin_indices = set()
    for net in nets:
        net_indices.add(net["head"].split()[1][1:])
        for line in net["*CONN"]:
            fields = line.split()
            if fields[0] == "*I":
                pin_indices.add(fields[1].split(":")[0][1:])
    unknown = (net_indices | pin_indices) - names.keys()
    if unknown:
        fail(f"{len(unknown)} numbers are not in the name map, for example *{sorted(unknown)[0]}")
    if net_indices & pin_indices:
        fail(f"*{sorted(net_indices & pin_indices)[0]} names both a net and an instance")

    def kind(index):
        return 0 if index in net_indices else 1 if index in pin_indices else 2

    order = sorted(names, key=lambda index: (kind(index), names[index]))
    return {index: str(number) for number, index in enumerate(order, 1)}


def node_key(token):
    if not token.startswith("*"):
        return (0, token, (0, 0))
    index, _, suffix = token[1:].partition(":")
    return (1, int(index), (0, int(suffix)) if suffix.isdigit() else (1, suffix))


def renumber(line, numbers):
    return INDEX.sub(lambda match: "*" + numbers[match.group(1)], line)


def sort_net(net, numbers):
    head = renumber(net["head"], numbers)
    connections = sorted((renumber(line, numbers) for line in net["*CONN"]),
                         key=lambda line: (line.split()[0], node_key(line.split()[1])))
    capacitors = [renumber(line, numbers).split()[1:] for line in net["*CAP"]]
    capacitors.sort(key=lambda fields: (len(fields), [node_key(node) for node in fields[:-1]], fields[-1]))
    capacitors = [f"{number} {' '.join(fields)}" for number, fields in enumerate(capacitors, 1)]
    resistors = [renumber(line, numbers) for line in net["*RES"]]
    return {"head": head, "sections": net["sections"], "*CONN": connections, "*CAP": capacitors, "*RES": resistors}


# CHECK
# Every net must carry the same connections, capacitors and resistors under
# its names before and after, whatever their numbers and order.
def content(names, ports, nets):
    def resolve(line):
        return INDEX.sub(lambda match: names[match.group(1)], line)

    nets_by_name = {}
    for net in nets:
        name = resolve(net["head"].split()[1])
        if name in nets_by_name:
            fail(f"net {name} appears twice")
        capacitors = Counter(resolve(line).split(" ", 1)[1] for line in net["*CAP"])
        nets_by_name[name] = (resolve(net["head"]), Counter(resolve(line) for line in net["*CONN"]),
                              capacitors, [resolve(line) for line in net["*RES"]])
    return Counter(names.values()), Counter(ports or []), nets_by_name


def write(header, names, ports, nets):
    out = list(header)
    out.append("*NAME_MAP")
    out.extend(f"*{index} {names[index]}" for index in sorted(names, key=int))
    if ports is not None:
        out.append("")
        out.append("*PORTS")
        out.extend(ports)
    for net in nets:
        out.append("")
        out.append(net["head"])
        for section in net["sections"]:
            out.append(section)
            out.extend(net[section])
        out.append("*END")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.spef).read_text()
    if not text.endswith("\n"):
        fail(f"{args.spef} does not end with a line break")
    lines = text.split("\n")[:-1]
    header, names, ports, nets = read(lines)
    if NOTE in header:
        fail(f"{args.spef} is already sorted")
    dates = [number for number, line in enumerate(header) if line.startswith("*DATE ")]
    if len(dates) != 1:
        fail(f"{len(dates)} *DATE lines in the header, expected one")

    # The date is the only field that changes from run to run of one database.
    header[dates[0]] = '*DATE ""'
    header.insert(dates[0] + 1, NOTE)

    numbers = new_numbers(names, nets)
    sorted_names = {numbers[index]: name for index, name in names.items()}
    sorted_nets = sorted((sort_net(net, numbers) for net in nets), key=lambda net: int(net["head"].split()[1][1:]))
    sorted_ports = None if ports is None else sorted(ports, key=lambda line: line.split()[0])
    if content(names, ports, nets) != content(sorted_names, sorted_ports, sorted_nets):
        fail("sorting changed the content of the file")
    out = write(header, sorted_names, sorted_ports, sorted_nets)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: {len(sorted_names)} names, {len(sorted_ports or [])} ports, {len(sorted_nets)} nets in order")


if __name__ == "__main__":
    main()
