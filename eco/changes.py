#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# changes.py : what the ECO changed, level by level
# -----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def fail(text):
    print(f"changes: FAIL {text}")
    sys.exit(1)


def statements(lines, end):
    """DEF statements of one section, each from its '-' to its ';'."""
    text = []
    for line in lines:
        if line.startswith(end):
            break
        stripped = line.strip()
        if stripped.startswith("-") and text:
            yield " ".join(text)
            text = []
        if stripped:
            text.append(stripped)
    if text:
        yield " ".join(text)


def read_def(path):
    """Cells (master, place) and a digest of each net's pins and wires."""
    cells = {}
    nets = {}
    try:
        with open(path) as lines:
            for line in lines:
                if line.startswith("COMPONENTS "):
                    for text in statements(lines, "END COMPONENTS"):
                        found = COMPONENT.match(text)
                        if found and not PHYSICAL.match(found.group(2)):
                            cells[found.group(1)] = (found.group(2), found.group(3, 4, 5))
                elif line.startswith("NETS "):
                    for text in statements(lines, "END NETS"):
                        name = text.split()[1]
                        nets[name] = hashlib.sha1(text.encode()).hexdigest()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not cells or not nets:
        fail(f"{path} has no components or no nets")
    return cells, nets


def read_figures(path):
    figures = {}
    try:
        with open(path) as file:
            next(file)
            for line in file:
                scene, check, slack, tns = line.split()
                figures[(scene, check)] = (float(slack), float(tns))
    except (OSError, ValueError, StopIteration):
        fail(f"cannot read the figures in {path}")
    return figures


def level_report(name, before_def, after_def, reports):
    before_cells, before_nets = read_def(before_def)
    after_cells, after_nets = read_def(after_def)

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    kept = set(before_cells) & set(after_cells)
    resized = sorted(cell for cell in kept if before_cells[cell][0] != after_cells[cell][0])
    moved = sorted(cell for cell in kept if before_cells[cell][1] != after_cells[cell][1])
    rerouted = sorted(net for net in set(before_nets) & set(after_nets) if before_nets[net] != after_nets[net])
    new_nets = sorted(set(after_nets) - set(before_nets))

    lines = [name, "=" * len(name), ""]
    lines.append(f"{'Cells added':<24}{len(added):>8}")
    lines.append(f"{'Cells removed':<24}{len(removed):>8}")
    lines.append(f"{'Cells resized':<24}{len(resized):>8}")
    lines.append(f"{'Cells moved':<24}{len(moved):>8}")
    lines.append(f"{'Nets routed again':<24}{len(rerouted):>8}")
    lines.append(f"{'Nets added':<24}{len(new_nets):>8}")
    lines.append("")

    before = read_figures(f"{reports}/before.txt")
    after = read_figures(f"{reports}/after.txt")
    lines.append(f"{'Scene':<12}{'Check':<7}{'Before ps':>10}{'After ps':>10}{'TNS before':>12}{'TNS after':>12}")
    for key in before:
        if key not in after:
            fail(f"{reports}/after.txt has no {key[0]} {key[1]}")
        lines.append(f"{key[0]:<12}{key[1]:<7}{before[key][0]:>10.1f}{after[key][0]:>10.1f}"
                     f"{before[key][1]:>12.1f}{after[key][1]:>12.1f}")
    lines.append("")

    for title, names, describe in (
            ("Added", added, lambda cell: after_cells[cell][0]),
            ("Removed", removed, lambda cell: before_cells[cell][0]),
            ("Resized", resized, lambda cell: f"{before_cells[cell][0]} to {after_cells[cell][0]}"),
            ("Moved", moved, lambda cell: f"{' '.join(before_cells[cell][1])} to {' '.join(after_cells[cell][1])}")):
        for cell in names:
            lines.append(f"{title.lower()} {cell} {describe(cell)}")
    for net in rerouted:
        lines.append(f"rerouted {net}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:DEF before:DEF after:reports folder with before.txt and after.txt")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lines = []
    for item in options.level:
        parts = item.split(":")
        if len(parts) != 4:
            fail(f"--level {item} is not NAME:BEFORE:AFTER:REPORTS")
        lines += level_report(*parts)
    with open(options.out, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
