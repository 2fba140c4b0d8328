#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slack_table.py : setup and hold slack of each mode and corner, from the
# reports of sign-off runs, side by side
# -----------------------------------------------------------------------------
"""Print sign-off's worst setup and hold slack of each mode and corner.

Each --report is LABEL=PATH to a report.json that the sign-off command wrote.
The table has one row a mode, corner and check, and one column a report, in
ps. Register-to-register and port paths are taken together: the figure is
the worst of the check's setup and output_setup items (or hold and
output_hold). A report without a slack check, or an item that the table
needs and cannot read, stops the script with an error.
"""

import argparse
import json
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")
FIGURE = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns ")


def fail(message):
    print(f"slack_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    slack = report.get("checks", {}).get("slack")
    if not slack or "items" not in slack:
        fail(f"{path} has no slack check")
    values = {}
    for item in slack["items"]:
        match = FIGURE.match(item.get("text", ""))
        if match:
            values[item["name"]] = float(match.group(1)) * 1000.0
    return values


def worst(values, check, mode, corner, path):
    names = [f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"]
    found = [values[name] for name in names if name in values]
    if not found:
        fail(f"{path} has no item {names[0]}")
    return min(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="LABEL=PATH of a report.json")
    args = parser.parse_args()

    columns = []
    for entry in args.report:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"--report {entry} is not LABEL=PATH")
        columns.append((label, path, read_report(path)))

    header = f"{'Mode':<6} {'Corner':<6} {'Check':<6}" + "".join(f" {label:>12}" for label, _, _ in columns)
    print(header)
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                row = f"{mode:<6} {corner:<6} {check:<6}"
                for _, path, values in columns:
                    row += f" {worst(values, check, mode, corner, path):12.1f}"
                print(row)


if __name__ == "__main__":
    main()
