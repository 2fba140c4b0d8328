#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py : SLVT share of instances, per level and whole
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

LIMIT = 35.0
SLICES = 6

# Taps, fillers and decaps hold no logic transistor, so they are left out
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(text):
    print(f"vt_share: FAIL {text}")
    sys.exit(1)


def flavours(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components, {len(components)} read")

    counts = Counter()
    for _, master in components:
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        counts[flavour.group(1) if flavour else "macro"] += 1
    if sum(counts[vt] for vt in ("L", "R", "SL")) == 0:
        fail(f"{path} holds no standard cells")
    return counts


def share(counts):
    cells = counts["L"] + counts["R"] + counts["SL"]
    return 100.0 * counts["SL"] / cells, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="placed or final DEF of lme_slice")
    parser.add_argument("--top", required=True, help="placed or final DEF of lme_top")
    options = parser.parse_args()

    slice_counts = flavours(options.slice)
    top_counts = flavours(options.top)
    if top_counts["macro"] != SLICES:
        fail(f"{options.top} places {top_counts['macro']} blocks, expected {SLICES} slices")
    block = Counter()
    for vt in ("L", "R", "SL"):
        block[vt] = SLICES * slice_counts[vt] + top_counts[vt]

    failed = False
    print(f"vt_share: {'level':<18} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    for name, counts in (("lme_slice", slice_counts), ("lme_top", top_counts),
                         ("block, 6 slices", block)):
        percent, _ = share(counts)
        print(f"vt_share: {name:<18} {counts['L']:>8} {counts['R']:>8} {counts['SL']:>8} {percent:>10.1f}%")
        if percent > LIMIT:
            print(f"vt_share: FAIL {name} SLVT share {percent:.1f}%, at most {LIMIT:.0f}%")
            failed = True

    print("VT FAIL" if failed else "VT PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
