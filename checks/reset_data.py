import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TIES = ("test_mode", "scan_en")
MACROS = ("fakeram_256x64", "pucch_head")

# Bit values are 0, 1 or None for unknown.
X = None


class CheckError(Exception):
    pass


# NETLIST
def elaborate(design, out_dir):
    with open(os.path.join(ROOT, design)) as handle:
        config = json.load(handle)
    top = config["top"]
    for path in config["files"]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CheckError(f"{path} not found")

    libraries = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    liberty = [os.path.join(libraries, name) for name in
               ("asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "fakeram_256x64.lib")]
    for path in liberty:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")

    # Blocks of the level below stay black boxes, as in synthesis.
    blocks = [f"--blackboxed-module {name}" for name in MACROS if name != top and name in config.get("macros", [])]
    netlist = os.path.join(out_dir, f"reset_data_{top}.json")
    script = "; ".join([
        f"read_liberty -lib {' '.join(liberty)}",
        f"read_slang --top {top} --ignore-assertions {' '.join(blocks)} {' '.join(config['files'])}",
        "setattr -unset init",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "memory_map",
        "delete -port " + " ".join(f"w:{name}" for name in TIES),
        *[f"connect -set {name} 1'b0" for name in TIES],
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = os.path.join(out_dir, f"reset_data_{top}_yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise CheckError(f"Yosys failed on {top}, see {log}")
    try:
        with open(netlist) as handle:
            module = json.load(handle)["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"netlist of {top} unreadable: {error}")

    resets = [config["reset"]] + config.get("more_resets", [])
    return top, module, resets


# TERNARY EVALUATION
def extend(values, width, signed):
    values = list(values[:width])
    fill = values[-1] if signed and values else 0
    return values + [fill] * (width - len(values))


def to_int(values, signed):
    if X in values:
        return X
    number = sum(bit << index for index, bit in enumerate(values))
    if signed and values and values[-1]:
        number -= 1 << len(values)
    return number


def from_int(number, width):
    if number is X:
        return [X] * width
    return [(number >> index) & 1 for index in range(width)]


def merge(first, second):
    return [a if a == b else X for a, b in zip(first, second)]


def logic_and(values):
    return 0 if 0 in values else (X if X in values else 1)


def logic_or(values):
    return 1 if 1 in values else (X if X in values else 0)


def logic_xor(values):
    return X if X in values else sum(values) & 1


def select(options, index_bits):
    """Word of options picked by index_bits, or the common bits of every candidate."""
    index = to_int(index_bits, False)
    if index is not X:
        return options[index] if index < len(options) else [X] * len(options[0])
    result = options[0]
    for option in options[1:]:
        result = merge(result, option)
    return result


def shift(values, amount, width, fill):
    result = []
    for index in range(width):
        source = index + amount
        result.append(values[source] if 0 <= source < len(values) else fill)
    return result


def arithmetic(kind, a, b):
    if a is X or b is X:
        return X
    if kind == "$add":
        return a + b
    if kind == "$sub":
        return a - b
    if kind == "$mul":
        return a * b
    if kind == "$pow":
        return a ** b if b >= 0 else X
    if b == 0:
        return X
    if kind == "$div":
        return abs(a) // abs(b) * (1 if (a < 0) == (b < 0) else -1)
    if kind == "$mod":
        return a - b * arithmetic("$div", a, b)
    if kind == "$divfloor":
        return a // b
    if kind == "$modfloor":
        return a % b
    raise CheckError(f"no evaluation for {kind}")


COMPARE = {
    "$lt": lambda a, b: a < b,
    "$le": lambda a, b: a <= b,
    "$gt": lambda a, b: a > b,
    "$ge": lambda a, b: a >= b,
}
BITWISE = {"$and": logic_and, "$or": logic_or, "$xor": logic_xor,
           "$xnor": lambda pair: X if X in pair else 1 - logic_xor(pair)}
REDUCE = {"$reduce_and": logic_and, "$reduce_or": logic_or, "$reduce_bool": logic_or,
          "$reduce_xor": logic_xor, "$reduce_xnor": lambda bits: X if X in bits else 1 - logic_xor(bits)}


def evaluate(cell, value):
    kind = cell["type"]
    parameters = {name: int(text, 2) if set(text) <= {"0", "1"} else text
                  for name, text in cell["parameters"].items()}
    port = {name: [value(bit) for bit in bits] for name, bits in cell["connections"].items()
            if cell["port_directions"][name] == "input"}
    width = parameters.get("Y_WIDTH", parameters.get("WIDTH"))
    signed = parameters.get("A_SIGNED", 0) and parameters.get("B_SIGNED", 1)

    if kind in BITWISE:
        a = extend(port["A"], width, signed)
        b = extend(port["B"], width, signed)
        return [BITWISE[kind]((x, y)) for x, y in zip(a, b)]
    if kind == "$not":
        return [X if bit is X else 1 - bit for bit in extend(port["A"], width, parameters["A_SIGNED"])]
    if kind == "$pos":
        return extend(port["A"], width, parameters["A_SIGNED"])
    if kind == "$neg":
        return from_int(arithmetic("$sub", 0, to_int(port["A"], parameters["A_SIGNED"])), width)
    if kind in REDUCE:
        return extend([REDUCE[kind](port["A"])], width, False)
    if kind == "$logic_not":
        return extend([logic_and([X if bit is X else 1 - bit for bit in port["A"]])], width, False)
    if kind in ("$logic_and", "$logic_or"):
        pair = [logic_or(port["A"]), logic_or(port["B"])]
        return extend([logic_and(pair) if kind == "$logic_and" else logic_or(pair)], width, False)
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(len(port["A"]), len(port["B"]))
        pairs = list(zip(extend(port["A"], size, signed), extend(port["B"], size, signed)))
        if any(x is not X and y is not X and x != y for x, y in pairs):
            equal = 0
        elif any(x is X or y is X for x, y in pairs):
            equal = X
        else:
            equal = 1
        if kind in ("$ne", "$nex") and equal is not X:
            equal = 1 - equal
        return extend([equal], width, False)
    if kind in COMPARE:
        a, b = to_int(port["A"], signed), to_int(port["B"], signed)
        return extend([X if X in (a, b) else int(COMPARE[kind](a, b))], width, False)
    if kind in ("$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow"):
        return from_int(arithmetic(kind, to_int(port["A"], signed), to_int(port["B"], signed)), width)
    if kind in ("$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx"):
        amount = to_int(port["B"], parameters["B_SIGNED"] and kind in ("$shift", "$shiftx"))
        if amount is X:
            return [X] * width
        a = port["A"]
        if kind in ("$shl", "$sshl"):
            amount = -amount
        a = extend(a, max(len(a), width), parameters["A_SIGNED"])
        fill = a[-1] if kind == "$sshr" and parameters["A_SIGNED"] else (X if kind == "$shiftx" else 0)
        return shift(a, amount, width, fill)
    if kind == "$mux":
        if port["S"][0] is X:
            return merge(port["A"], port["B"])
        return port["B"] if port["S"][0] else port["A"]
    if kind == "$bwmux":
        return [(a if a == b else X) if s is X else (b if s else a)
                for a, b, s in zip(port["A"], port["B"], port["S"])]
    if kind == "$pmux":
        cases = [port["B"][index * width:(index + 1) * width] for index in range(len(port["S"]))]
        candidates = [case for case, s in zip(cases, port["S"]) if s != 0]
        if 1 not in port["S"]:
            candidates.append(port["A"])
        return select(candidates, [X])
    if kind == "$bmux":
        count = 1 << len(port["S"])
        return select([port["A"][index * width:(index + 1) * width] for index in range(count)], port["S"])
    if kind == "$demux":
        count = 1 << len(port["S"])
        words = []
        for index in range(count):
            words.append([0] * width * index + port["A"] + [0] * width * (count - index - 1))
        return select(words, port["S"])
    raise CheckError(f"unknown cell type {kind}")


LOGIC = set(COMPARE) | set(BITWISE) | set(REDUCE) | {
    "$not", "$pos", "$neg", "$logic_not", "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$sshl", "$shr", "$sshr", "$shift", "$shiftx", "$mux", "$bwmux", "$pmux", "$bmux", "$demux"}


# FLOPS
# No opt_dff runs, so every synchronous reset and enable is still a mux in front of D.
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def active(cell, pin, level):
    polarity = int(cell["parameters"].get(f"{pin}_POLARITY", "1"), 2)
    return X if level is X else int(level == polarity)


def asynchronous(cell, index, value):
    """Value forced at once on bit index, X if it may or may not be, or 'free' if none."""
    kind, pins = cell["type"], cell["connections"]
    if "ARST" in pins:
        forced = active(cell, "ARST", value(pins["ARST"][0]))
        level = int(cell["parameters"]["ARST_VALUE"][::-1][index])
    elif "ALOAD" in pins:
        forced = active(cell, "ALOAD", value(pins["ALOAD"][0]))
        level = value(pins["AD"][index])
    elif kind in ("$dffsr", "$dffsre"):
        clear = active(cell, "CLR", value(pins["CLR"][index]))
        preset = active(cell, "SET", value(pins["SET"][index]))
        forced = logic_or([clear, preset])
        level = 0 if clear == 1 else (1 if preset == 1 else X)
    else:
        return "free"
    if forced == 0:
        return "free"
    return level if forced == 1 else X


def enabled(cell, value, gates):
    pins = cell["connections"]
    enables = [active(cell, "EN", value(pins["EN"][0]))] if "EN" in pins else []
    enables += [logic_or([value(bit) for bit in gate]) for gate in gates]
    return logic_and(enables) if enables else 1


def next_state(cell, index, value, gates):
    """Value of bit index after its next clock edge."""
    pins = cell["connections"]
    forced = asynchronous(cell, index, value)
    if forced != "free":
        return forced
    enable = enabled(cell, value, gates)
    data = value(pins["D"][index])
    own = value(pins["Q"][index])
    return data if enable == 1 else (own if enable == 0 else merge([data], [own])[0])


# LEVEL
class Level:
    def __init__(self, top, module):
        self.top = top
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.readers = defaultdict(list)
        self.flops = {}
        logic = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                continue
            if "port_directions" not in cell:
                raise CheckError(f"cell {name} of type {kind} has no port directions")
            if kind in FLOPS:
                self.flops[name] = cell
            elif kind in LOGIC:
                logic.append(name)
            elif kind.startswith("$") or not (kind.startswith("ICG") or kind in MACROS):
                raise CheckError(f"unknown cell type {kind} ({name})")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if cell["port_directions"][pin] == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))
        self.logic = set(logic)
        self.order = self.sort_logic()
        self.names = self.bit_names(module["netnames"])
        self.domains = {}
        self.gates = {}
        for name, cell in self.flops.items():
            self.domains[name], self.gates[name] = self.clock(cell["connections"]["CLK"][0], name)
        self.bits = {(name, index): bit for name, cell in self.flops.items()
                     for index, bit in enumerate(cell["connections"]["Q"])}
        self.keys = {bit: key for key, bit in self.bits.items()}

    def flop_of(self, bit):
        name, index = self.keys[bit]
        return self.flops[name], index

    def sort_logic(self):
        pending = {}
        waiting = defaultdict(list)
        for name in self.logic:
            cell = self.cells[name]
            sources = {self.driver[bit][0] for pin, bits in cell["connections"].items()
                       if cell["port_directions"][pin] == "input"
                       for bit in bits if bit in self.driver and self.driver[bit][0] in self.logic}
            pending[name] = len(sources)
            for source in sources:
                waiting[source].append(name)
        ready = sorted(name for name, count in pending.items() if count == 0)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for reader in waiting[name]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(order) != len(self.logic):
            raise CheckError(f"combinational loop in {self.top}")
        return order

    def bit_names(self, netnames):
        # Name a flop bit after its own register where Yosys kept that name.
        registers = {bit: re.sub(r"(\[\d+\])+$", "", name.replace("$driver$", ""))
                     for name, cell in self.flops.items() for bit in cell["connections"]["Q"]}
        names = {}
        ranked = sorted(netnames.items(), key=lambda item: (item[1]["hide_name"], len(item[0])))
        for name, net in ranked:
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in names or name == registers.get(bit)):
                    names[bit] = (name, index + offset, len(net["bits"]) > 1)
        return names

    def clock(self, bit, flop):
        gates = []
        while True:
            for name, port in self.ports.items():
                if bit in port["bits"]:
                    return name, gates
            if bit not in self.driver:
                raise CheckError(f"clock of {flop} has no driver")
            name, _, _ = self.driver[bit]
            cell = self.cells[name]
            pins = cell["connections"]
            if cell["type"] == "$mux" and pins["S"][0] in ("0", "1"):
                bit = pins["B" if pins["S"][0] == "1" else "A"][0]
                continue
            if not cell["type"].startswith("ICG"):
                raise CheckError(f"clock of {flop} passes {cell['type']} {name}, which the check cannot trace")
            gates.append(pins["ENA"] + pins["SE"])
            bit = pins["CLK"][0]

    def simulate(self, known):
        values = dict(known)

        def value(bit):
            if bit in ("0", "1"):
                return int(bit)
            return values.get(bit, X) if isinstance(bit, int) else X

        for name in self.order:
            cell = self.cells[name]
            for bit, level in zip(cell["connections"]["Y"], evaluate(cell, value)):
                if level is not X and isinstance(bit, int):
                    values[bit] = level
        return value

    def fanout(self, start):
        """Bits reached from start through combinational cells only."""
        reached = {start}
        stack = [start]
        while stack:
            bit = stack.pop()
            for name, _, _ in self.readers[bit]:
                if name in self.logic:
                    for out in self.cells[name]["connections"]["Y"]:
                        if isinstance(out, int) and out not in reached:
                            reached.add(out)
                            stack.append(out)
        return reached

    def ports_at(self, port, level):
        return {bit: level for bit in self.ports[port]["bits"]}

    def at_once(self, port, level):
        """Flop bits that the port clears or presets at once, directly or through other such flops."""
        # A synchronizer cleared from a copy (sync2 on core_rst_n) clears at once too
        known = self.ports_at(port, level)
        copies = {}
        added = True
        while added:
            value = self.simulate(known)
            added = False
            for key, bit in self.bits.items():
                forced = asynchronous(self.flops[key[0]], key[1], value)
                if forced in (0, 1) and key not in copies:
                    copies[key] = known[bit] = forced
                    added = True
        return copies

    def reset_tree(self, ports):
        """Flop bits whose data are functions of the reset ports alone, the synchronizer stages."""
        tree = {bit for port in ports for bit in self.ports[port]["bits"]}
        added = True
        while added:
            memo = {}

            def only_resets(bit):
                if not isinstance(bit, int) or bit in tree:
                    return True
                if bit not in memo:
                    memo[bit] = False
                    if bit in self.driver and self.driver[bit][0] in self.logic:
                        cell = self.cells[self.driver[bit][0]]
                        memo[bit] = all(only_resets(source) for pin, bits in cell["connections"].items()
                                        if cell["port_directions"][pin] == "input" for source in bits)
                return memo[bit]

            added = False
            for (name, index), bit in self.bits.items():
                if bit not in tree and only_resets(self.flops[name]["connections"]["D"][index]):
                    tree.add(bit)
                    added = True
        return tree

    def cleared(self, port, level, tree):
        """Flop bits that the port's reset tree, held asserted, sets to a constant at the next edge."""
        known = self.ports_at(port, level)
        added = True
        while added:
            value = self.simulate(known)
            added = False
            for key, bit in self.bits.items():
                if bit in known:
                    continue
                # Only the synchronizer stages carry the reset on from one edge to the next
                state = next_state(self.flops[key[0]], key[1], value, self.gates[key[0]])
                if state is not X and (bit in tree or asynchronous(self.flops[key[0]], key[1], value) != "free"):
                    known[bit] = state
                    added = True
        return {bit for bit in self.bits.values()
                if next_state(*self.flop_of(bit), value, self.gates[self.keys[bit][0]]) is not X}

    def copies_reset(self, bit, value, copies, seen):
        """True if bit carries a reset copy's own value through inverters or mux data inputs."""
        if bit in copies:
            return True
        if bit not in self.driver or bit in seen:
            return False
        seen.add(bit)
        name, _, index = self.driver[bit]
        cell = self.cells[name]
        pins = cell["connections"]
        if cell["type"] in ("$not", "$pos"):
            sources = [pins["A"][index]] if index < len(pins["A"]) else []
        elif cell["type"] == "$mux":
            choice = value(pins["S"][0])
            sources = [pins["A"][index], pins["B"][index]] if choice is X else [pins["B" if choice else "A"][index]]
        elif cell["type"] == "$pmux":
            width = len(pins["A"])
            sources = [pins["A"][index]] + [pins["B"][case * width + index]
                                            for case, bit in enumerate(pins["S"]) if value(bit) != 0]
        else:
            return False
        return any(self.copies_reset(source, value, copies, seen) for source in sources)

    def label(self, bits):
        groups = defaultdict(list)
        for bit in bits:
            name, index, wide = self.names.get(bit, (str(bit), 0, False))
            groups[name].append(index if wide else None)
        parts = []
        for name, indices in sorted(groups.items()):
            indices = sorted(index for index in indices if index is not None)
            if not indices:
                parts.append(name)
            elif len(indices) > 1 and indices == list(range(indices[0], indices[-1] + 1)):
                parts.append(f"{name}[{indices[-1]}:{indices[0]}]")
            else:
                parts.append(f"{name}[{','.join(map(str, indices))}]")
        return ", ".join(parts)

    def check(self, port, level, with_reset):
        """Flop bits of the copies' domains that take a copy as data, with the copies and how."""
        copies = self.at_once(port, level)
        by_domain = defaultdict(dict)
        for key, forced in copies.items():
            by_domain[self.domains[key[0]]][self.bits[key]] = forced

        violations = []
        for domain, known in sorted(by_domain.items()):
            value = self.simulate(known)
            reach = {bit: self.fanout(bit) for bit in known}
            for name, cell in sorted(self.flops.items()):
                if self.domains[name] != domain:
                    continue
                pins = cell["connections"]
                shared = list(pins.get("EN", [])) + [bit for gate in self.gates[name] for bit in gate]
                for index, q in enumerate(pins["Q"]):
                    # A flop that no reset clears holds data whose value the logic never
                    # relies on after a reset, so an early or late update changes nothing.
                    if (name, index) in copies or q not in with_reset:
                        continue
                    inputs = set(shared + [pins["D"][index]])
                    sources = tuple(sorted(bit for bit in known if inputs & reach[bit]))
                    if not sources:
                        continue
                    # A flop that passes on the copy's own value samples the fall at its own
                    # edge, so it is reported even though it ends at a constant.
                    if next_state(cell, index, value, self.gates[name]) is X:
                        violations.append((q, sources, "takes {} as data"))
                    elif self.copies_reset(pins["D"][index], value, known, set()):
                        violations.append((q, sources, "samples {}"))

        # The macros' own registers cannot be judged, so any copy at their inputs is reported
        every = {self.bits[key] for key in copies}
        reach = {bit: self.fanout(bit) for bit in every}
        for name, cell in sorted(self.cells.items()):
            if cell["type"] not in MACROS:
                continue
            for pin, bits in sorted(cell["connections"].items()):
                sources = tuple(sorted(bit for bit in every if set(bits) & reach[bit]))
                if sources and cell["port_directions"][pin] == "input":
                    violations.append((f"{name}/{pin}", sources, "is a macro input reached by {}"))
        return copies, violations


def run(args):
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    top, module, resets = elaborate(args.design, out_dir)
    level = Level(top, module)

    asserted = []
    for reset in resets:
        if reset["port"] not in level.ports:
            raise CheckError(f"reset {reset['port']} is not a port of {top}")
        asserted.append((reset["port"], 0 if reset["active"] == "low" else 1))
    tree = level.reset_tree([port for port, _ in asserted])
    with_reset = set()
    for port, polarity in asserted:
        with_reset |= level.cleared(port, polarity, tree)

    lines = []
    failures = 0
    for port, polarity in asserted:
        copies, violations = level.check(port, polarity, with_reset)
        grouped = defaultdict(list)
        for q, sources, kind in violations:
            grouped[(level.names.get(q, (q,))[0], sources, kind)].append(q)
        lines.append(f"{port}: {len(copies)} flop bits cleared at once, {len(grouped)} violations")
        for (_, sources, kind), bits in sorted(grouped.items()):
            lines.append(f"  VIOLATION {top} {level.label(bits)} {kind.format(level.label(sources))} ({port})")
        failures += len(grouped)

    lines.append(f"{top}: {failures} violations, {'FAIL' if failures else 'PASS'}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design JSON of the level")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--log")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        lines, failures = run(args)
        status = 1 if failures else 0
    except (CheckError, OSError, KeyError, ValueError) as error:
        lines, status = [f"ERROR {error}", "FAIL (the check did not run)"], 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.log:
        with open(args.log, "w") as handle:
            handle.write(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
