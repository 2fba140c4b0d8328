#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_lengths.py : chain lengths of a level for the shift testbench
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

SLICE_CHAINS = 4
SLICES = 6
TOP_CHAINS = (24, 25, 26)


def fail(text):
    print(f"scan_lengths: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def scan_flops(netlist):
    count = len(re.findall(r"^\s*SDFH\w+\s", read(netlist), re.MULTILINE))
    if count == 0:
        fail(f"no scan flops in {netlist}")
    return count


# =============================================================================
# Slice
# =============================================================================

# One line a flop, "chain instance", in shift order
def slice_lengths(report):
    lengths = Counter()
    names = set()
    for number, line in enumerate(read(report).splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{report}:{number} is not 'chain instance': {line!r}")
        if fields[1] in names:
            fail(f"{report}:{number} names {fields[1]} a second time")
        names.add(fields[1])
        lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(SLICE_CHAINS)):
        fail(f"{report} holds chains {sorted(lengths)}, expected 0 to {SLICE_CHAINS - 1}")
    return dict(lengths)


# =============================================================================
# Top
# =============================================================================

# The stitching hook logs one line a chain
def top_lengths(log):
    lengths = {}
    for match in re.finditer(r"scan_stitch: chain (\d+) holds (\d+) flops", read(log)):
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(TOP_CHAINS):
        fail(f"{log} reports chains {sorted(lengths)}, expected {list(TOP_CHAINS)}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-log")
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    slice_chains = slice_lengths(options.slice_report)
    flops = scan_flops(options.slice_netlist)
    if flops != sum(slice_chains.values()):
        fail(f"{flops} scan flops in the slice netlist, {sum(slice_chains.values())} on its chains")
    print(f"scan_lengths: slice, {flops} scan flops, every one on a chain")

    chains = dict(slice_chains)
    if options.top_log:
        if not options.top_netlist:
            fail("--top-log needs --top-netlist")
        own = top_lengths(options.top_log)
        flops = scan_flops(options.top_netlist)
        if flops != sum(own.values()):
            fail(f"{flops} scan flops in the top netlist, {sum(own.values())} on its chains")
        print(f"scan_lengths: top, {flops} scan flops of its own, every one on a chain")
        chains = {slice * SLICE_CHAINS + chain: length
                  for slice in range(SLICES) for chain, length in slice_chains.items()}
        chains.update(own)

    with open(options.out, "w") as file:
        for chain in sorted(chains):
            file.write(f"{chain} {chains[chain]}\n")
    print(f"scan_lengths: {len(chains)} chains written to {options.out}")


if __name__ == "__main__":
    main()
