#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main(argv):
    stamp = Path(argv[0])
    rest = argv[1:]
    values = []
    if "--" in rest:
        split = rest.index("--")
        rest, values = rest[:split], rest[split + 1:]

    digest = hashlib.sha256()
    for name in sorted(set(rest)):
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(Path(name).read_bytes()).digest())
    for value in values:
        digest.update(b"=" + value.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    # Keep the old date while the content is the same: a fresh checkout dates
    # every file anew, and make would otherwise rerun the whole flow.
    if stamp.exists() and stamp.read_text() == line:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
