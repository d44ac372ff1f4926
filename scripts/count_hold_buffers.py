#!/usr/bin/env python3
# Hold buffer count

import re
import sys
from pathlib import Path

USAGE = "usage: scripts/count_hold_buffers.py NETLIST [MAX]  (default MAX 4600)"
NAME = "count_hold_buffers"
DEFAULT_MAX = 4600
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "wand", "wor", "parameter", "localparam", "defparam"}
PIECE = re.compile(r"\\\S+\s|;|[^;\\]+", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class InputError(Exception):
    pass


def progress(message):
    print(f"{NAME}: {message}", flush=True)


# Split the netlist into statements, keeping escaped names whole
def statements(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    current = []
    for piece in PIECE.findall(text):
        if piece == ";":
            yield "".join(current)
            current = []
        else:
            current.append(piece)
    rest = "".join(current).strip()
    if rest and rest.split() != ["endmodule"]:
        raise InputError(f"text after the last statement: '{rest[:80]}'")


# Count every instance by master, and the hold buffers
def count(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    progress(f"reading {path}")
    modules = 0
    instances = 0
    holds = {}
    for statement in statements(path.read_text()):
        words = statement.split()
        while words and words[0] == "endmodule":
            words.pop(0)
        if not words:
            continue
        if words[0] in DECLARATIONS:
            modules += words[0] == "module"
            continue
        match = INSTANCE.match(" ".join(words))
        if not match:
            raise InputError(f"cannot parse '{' '.join(words)[:80]}'")
        instances += 1
        if match.group(2).lstrip("\\").startswith("hold"):
            holds[match.group(1)] = holds.get(match.group(1), 0) + 1
    if instances == 0:
        raise InputError(f"no cell instances in {path}")
    progress(f"{modules} modules, {instances} instances")
    return holds, instances


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] in ("-h", "--help"):
        print(USAGE)
        sys.exit(2)
    try:
        limit = int(sys.argv[2]) if len(sys.argv) == 3 else DEFAULT_MAX
        if limit < 0:
            raise ValueError
    except ValueError:
        print(f"FAIL {NAME}: MAX must be a count, not '{sys.argv[2]}'")
        sys.exit(2)
    try:
        holds, instances = count(Path(sys.argv[1]))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)

    # Show the masters
    total = sum(holds.values())
    width = max([len("cell")] + [len(cell) for cell in holds])
    print(f"{'cell'.ljust(width)}  hold buffers")
    for cell, number in sorted(holds.items(), key=lambda item: -item[1]):
        print(f"{cell.ljust(width)}  {number:12d}")
    summary = f"{total} hold buffers (hold*) of {instances} instances, at most {limit}"
    if total > limit:
        print(f"FAIL {NAME}: {summary}")
        sys.exit(1)
    print(f"PASS {NAME}: {summary}")


if __name__ == "__main__":
    main()
