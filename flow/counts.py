#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# counts.py : placed instances of the slice, the top and the block
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

KINDS = (
    ("fill", re.compile(r"^FILLER")),
    ("tap", re.compile(r"^TAPCELL")),
    ("decap", re.compile(r"^DECAP")),
    ("sram", re.compile(r"^fakeram")),
)


def masters(path):
    counts = collections.Counter()
    declared = None
    with open(path) as def_file:
        for line in def_file:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                counts[fields[2]] += 1
    if declared is None:
        sys.exit(f"counts: no COMPONENTS in {path}")
    if sum(counts.values()) != declared:
        sys.exit(f"counts: {path} declares {declared} components, {sum(counts.values())} read")
    return counts


def kinds(counts, slice_master):
    totals = collections.Counter()
    for master, number in counts.items():
        kind = "slice" if master == slice_master else "cell"
        for name, pattern in KINDS:
            if pattern.match(master):
                kind = name
                break
        totals[kind] += number
    return totals


parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="routed slice DEF")
parser.add_argument("--top", required=True, help="routed top DEF")
parser.add_argument("--slice-master", default="lme_slice")
parser.add_argument("--out", required=True)
args = parser.parse_args()

slice_kinds = kinds(masters(args.slice), args.slice_master)
top_kinds = kinds(masters(args.top), args.slice_master)
copies = top_kinds["slice"]

# The slice instances of the top are blocks, not cells.
block_kinds = collections.Counter()
for kind in set(slice_kinds) | set(top_kinds):
    if kind != "slice":
        block_kinds[kind] = copies * slice_kinds[kind] + top_kinds[kind]


def row(name, totals):
    physical = totals["fill"] + totals["tap"] + totals["decap"]
    logic = totals["cell"] + totals["sram"]
    return (f"{name:<24} {logic + physical:>10,} {logic:>10,} {totals['fill']:>10,} "
            f"{totals['tap']:>8,} {totals['decap']:>7,} {totals['sram']:>5,}")


lines = [
    f"slice DEF  {args.slice}",
    f"top DEF    {args.top}",
    f"slices placed in the top: {copies}",
    "",
    f"{'Level':<24} {'All':>10} {'Without':>10} {'Fill':>10} {'Tap':>8} {'Decap':>7} {'SRAM':>5}",
    row("slice", slice_kinds),
    row("top, slices excluded", top_kinds),
    row(f"block, {copies} slices and top", block_kinds),
    "",
    "Without: every instance but fill, tap and decap cells. SRAM macros are",
    "counted in All and Without.",
]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
