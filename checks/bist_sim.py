import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import netlist
import xsim
from netlist import CheckError

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "bist_tb.sv")
INSTANCE_PREFIX = "bist_tb.dut."
RUN_TIMEOUT = 1800

ENGINES = ["u_head0", "u_head1", "u_head2", "u_head3", "top"]
ALL_DONE = 0x1F


def status(busy=0, done=0, fail=0):
    """MBIST_STATUS as the testbench prints it: busy, done per engine, fail per engine."""
    return f"0x{busy | done << 1 | fail << 6:03x}"


def fail_bit(engine):
    return 1 << ENGINES.index(engine)


class Run:
    def __init__(self, name, engine=None, macro=None, address=0, bit=0, value=1, abort=False):
        self.name = name
        self.engine = engine
        self.macro = macro
        self.address = address
        self.bit = bit
        self.value = value
        self.abort = abort
        fail = fail_bit(engine) if engine else 0
        if abort:
            self.expected = {
                "idle": status(),
                "running": status(busy=1, fail=fail),
                "tdo_shift": "1",
                "tdo_trst": "0",
                "ctrl": "0x00",
                "abort": status(fail=fail),
            }
        else:
            self.expected = {"idle": status(), "done": status(done=ALL_DONE, fail=fail)}

    def path(self):
        if self.engine is None:
            return None
        return self.macro if self.engine == "top" else f"{self.engine}.{self.macro}"

    def plusargs(self):
        arguments = ["+abort"] if self.abort else []
        if self.engine:
            arguments += [
                f"+fakeram_stuck={INSTANCE_PREFIX}{self.path()}",
                f"+fakeram_stuck_address={self.address}",
                f"+fakeram_stuck_bit={self.bit}",
                f"+fakeram_stuck_value={self.value}",
            ]
        return arguments

    def fault(self):
        if self.engine is None:
            return "no stuck cell"
        return f"stuck-at-{self.value} at address {self.address} bit {self.bit} of {self.path()}"


# One stuck cell in a different macro of each partition and in each top macro,
# at both ends of the address range and in its middle.
RUNS = [
    Run("clean"),
    Run("head0", "u_head0", "u_corr_buf.g_macro[0].u_sram.u_mem", 0, 0, 1),
    Run("head1", "u_head1", "u_corr_buf.g_macro[1].u_sram.u_mem", 255, 63, 0),
    Run("head2", "u_head2", "u_corr_buf.g_macro[2].u_sram.u_mem", 128, 31, 1),
    Run("head3", "u_head3", "u_corr_buf.g_macro[3].u_sram.u_mem", 77, 40, 0),
    Run("top_queue", "top", "u_rpt_queue.u_sram.u_mem", 3, 17, 1),
    Run("top_sum0", "top", "u_sum_buf.u_sram0.u_mem", 254, 5, 0),
    Run("top_sum1", "top", "u_sum_buf.u_sram1.u_mem", 224, 60, 1),
    Run("abort", abort=True),
    Run("abort_head3", "u_head3", "u_corr_buf.g_macro[2].u_sram.u_mem", 0, 12, 1, abort=True),
]

READ_LINE = re.compile(r"^BIST READ (\w+) (\S+)$")
PLANTED_LINE = re.compile(r"^FAKERAM stuck-at-([01]) cell at address (\d+) bit (\d+) in (\S+)$")
END_LINE = re.compile(r"^BIST END at cycle (\d+)$")
NOTE_LINE = re.compile(r"^BIST NOTE (.+)$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$")


def macros(path, module):
    with open(path) as handle:
        text = handle.read()
    return [name.lstrip("\\") for cell, name, *_ in netlist.instances(text) if cell == module]


def check_netlists(out_dir):
    """The strip has the four partitions and 19 macros, and every planted cell is in one of them."""
    head_macros = macros(os.path.join(out_dir, "pucch_head.v"), "fakeram_256x64")
    top_macros = macros(os.path.join(out_dir, "pucch_top.v"), "fakeram_256x64")
    heads = macros(os.path.join(out_dir, "pucch_top.v"), "pucch_head")
    if sorted(heads) != ENGINES[:4]:
        raise CheckError(f"the top netlist instantiates pucch_head as {heads}, not as {ENGINES[:4]}")
    if len(head_macros) != 4 or len(top_macros) != 3:
        raise CheckError(f"{len(head_macros)} macros in the partition and {len(top_macros)} in the top, not 4 and 3")
    known = {f"{head}.{macro}" for head in heads for macro in head_macros} | set(top_macros)
    for run in RUNS:
        if run.engine and run.path() not in known:
            raise CheckError(f"run {run.name}: no macro {run.path()} in the netlists")
    return len(known)


def judge(run, log_file, problems):
    """Lines for the report and the verdict of one run."""
    reads = {}
    planted = []
    notes = []
    ended = False
    with open(log_file) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := READ_LINE.match(line):
                label, value = match.groups()
                if label in reads:
                    problems.append(f"{label} read twice")
                reads[label] = value
            elif match := PLANTED_LINE.match(line):
                planted.append(match.group(4))
            elif match := NOTE_LINE.match(line):
                notes.append(match.group(1))
            elif END_LINE.match(line):
                ended = True
            elif not FINISH_LINE.match(line):
                problems.append(f"unparsed line: {line}")

    if not ended:
        problems.append("the run ended before the testbench did")
    wanted = [INSTANCE_PREFIX + run.path()] if run.engine else []
    if planted != wanted:
        problems.append(f"stuck cell planted in {planted or 'no macro'}, expected {wanted or 'none'}")

    lines = []
    mismatches = 0
    for label, expected in run.expected.items():
        read = reads.pop(label, "missing")
        mismatches += read != expected
        lines.append(f"  {label:<10} expected {expected:<6} read {read}{'' if read == expected else '  MISMATCH'}")
    problems.extend(f"{label} read but not expected" for label in reads)
    lines.extend(f"  {note}" for note in notes)
    lines.extend(f"  {problem}" for problem in problems)
    return lines, not problems and not mismatches


def simulate(run, binary, out_dir):
    log_file = os.path.join(out_dir, f"{run.name}.log")
    problems = []
    started = time.time()
    try:
        code = xsim.run(["vvp", "-n", binary, *run.plusargs()], log_file, timeout=RUN_TIMEOUT)
        if code:
            problems.append(f"vvp exited with {code}")
    except subprocess.TimeoutExpired:
        problems.append(f"vvp stopped after {RUN_TIMEOUT} s")
    seconds = time.time() - started
    lines, passed = judge(run, log_file, problems)
    return run, seconds, lines, passed


def check(args):
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    runs = [run for run in RUNS if not args.only or run.name in args.only]
    unknown = set(args.only) - {run.name for run in RUNS}
    if unknown:
        raise CheckError(f"no run named {', '.join(sorted(unknown))}")
    for item in args.expect:
        match = re.fullmatch(r"(\w+):(\w+)=(\S+)", item)
        targets = [run for run in runs if match and run.name == match.group(1)]
        if not targets or match.group(2) not in targets[0].expected:
            raise CheckError(f"--expect {item} names no selected run and read")
        targets[0].expected[match.group(2)] = match.group(3)

    # NETLISTS
    sources = xsim.netlist_sources(args)
    count = check_netlists(args.out)

    # COMPILE
    binary = os.path.join(args.out, "bist.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    if xsim.run(["iverilog", "-g2012", "-o", binary, "-s", "bist_tb", *sources, TESTBENCH], compile_log):
        raise CheckError(f"iverilog failed, see {compile_log}")

    # RUNS
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: simulate(run, binary, args.out), runs))

    lines = [f"memory BIST of {count} macros in the netlists {args.top} and {args.head} (four copies)"]
    for item in args.expect:
        lines.append(f"with the expectation {item}")
    failures = 0
    for run, seconds, details, passed in results:
        failures += not passed
        lines.append("")
        lines.append(f"{run.name:<12} {'pass' if passed else 'FAIL'} {seconds:5.0f} s  {run.fault()}")
        lines.extend(details)

    lines.append("")
    lines.append(f"BIST {'PASS' if failures == 0 else 'FAIL'}: {len(runs) - failures} of {len(runs)} runs read the expected status")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--head", required=True, help="partition netlist or database")
    parser.add_argument("--top", required=True, help="top netlist or database")
    parser.add_argument("--only", action="append", default=[], metavar="RUN")
    parser.add_argument("--expect", action="append", default=[], metavar="RUN:READ=VALUE",
                        help="replace the value that a read of a run must return")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    try:
        return check(args)
    except CheckError as error:
        print(f"BIST ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
