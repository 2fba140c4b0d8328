#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# banned_cells.py : banned cells in each netlist and the flat design
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def fail(text):
    print(f"banned: FAIL {text}")
    sys.exit(1)


def read_modules(path):
    """Cells instantiated in each module of a netlist, by master."""
    modules = {}
    current = None
    try:
        with open(path) as file:
            for line in file:
                found = MODULE.match(line)
                if found:
                    current = modules.setdefault(found.group(1), Counter())
                    continue
                if current is None:
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    current[found.group(1)] += 1
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not modules:
        fail(f"{path} holds no module")
    return modules


def flat_counts(modules, top, seen=()):
    """Leaf cells under one module, its sub-modules expanded."""
    if top in seen:
        fail(f"module {top} instantiates itself")
    total = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, leaf_count in flat_counts(modules, master, seen + (top,)).items():
                total[leaf] += count * leaf_count
        else:
            total[master] += count
    return total


def banned_of(counts, patterns):
    return Counter({master: count for master, count in counts.items()
                    if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE, one per level")
    parser.add_argument("--top", help="module of the flat design, linked from all netlists")
    parser.add_argument("--patterns", required=True, help="banned masters, glob patterns separated by spaces")
    options = parser.parse_args()

    patterns = options.patterns.split()
    if not patterns:
        fail("no banned patterns given")

    modules = {}
    rows = []
    for item in options.netlist:
        level, _, path = item.partition("=")
        if not path:
            fail(f"--netlist {item} is not LEVEL=FILE")
        own = read_modules(path)
        if level not in own:
            fail(f"{path} has no module {level}")
        modules.update(own)
        rows.append((level, flat_counts(own, level) if len(own) > 1 else own[level]))

    if options.top:
        if options.top not in modules:
            fail(f"no netlist holds module {options.top}")
        rows.append((f"flat {options.top}", flat_counts(modules, options.top)))

    failed = False
    print(f"banned: {'design':<16} {'cells':>9} {'banned':>7}")
    for name, counts in rows:
        banned = banned_of(counts, patterns)
        print(f"banned: {name:<16} {sum(counts.values()):>9} {sum(banned.values()):>7}")
        for master, count in sorted(banned.items()):
            print(f"banned: FAIL {name} holds {count} of {master}")
            failed = True

    print("BANNED FAIL" if failed else "BANNED PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
