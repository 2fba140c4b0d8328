#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py : the worst setup and hold path of a sign-off run, in short
# -----------------------------------------------------------------------------

# python3 worst_paths.py RUN_FOLDER [LABEL]
#
# Reads timing/func/SS/setup.rpt and timing/func/FF/hold.rpt of a sign-off
# output folder and prints each report's worst path, the one with the least
# slack of all its path groups: its ends, its slack,
# the clock latencies at both ends, and the data path stage by stage. The
# reports list output pins only, so each stage's delay holds the wire to the
# cell's input and the cell's own arc together.

import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
PIN = re.compile(r"^\s+(\S+)\s+(\S+)\s+(\S+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def fail(text):
    print(f"worst_paths: FAIL {text}")
    sys.exit(1)


def worst_path(path):
    if not path.is_file():
        fail(f"no report {path}")
    text = path.read_text()
    # Each path runs from its Startpoint line to its slack line; the path
    # groups come one after another, so the worst is the least slack of all.
    blocks = [("Startpoint:" + part) for part in text.split("Startpoint:")[1:]]
    if not blocks:
        fail(f"no path in {path}")
    worst = None
    for block in blocks:
        end = block.find("slack (")
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((\w+)\)", block)
        if end < 0 or not slack:
            fail(f"a path without a slack in {path}")
        block = block[:block.find("\n", end) if block.find("\n", end) >= 0 else len(block)]
        if worst is None or float(slack.group(1)) < worst[0]:
            worst = (float(slack.group(1)), block)
    block = worst[1]
    start = re.search(r"Startpoint: (\S+)", block)
    finish = re.search(r"Endpoint: (\S+)", block)
    slack = re.search(r"(-?\d+\.\d+)\s+slack \((\w+)\)", block)
    if not (start and finish and slack):
        fail(f"cannot read the worst path of {path}")
    lines = block.splitlines()
    marks = [index for index, line in enumerate(lines) if re.search(r"clock \S+ \((rise|fall) edge\)", line)]
    arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    if len(marks) < 2:
        fail(f"no launch and capture clock in the worst path of {path}")
    launch, data, capture = [], [], []
    section = launch
    for line in lines[marks[0]:arrival]:
        if "external delay" in line:
            section = data
        stage = STAGE.match(line)
        pin = PIN.match(line)
        if stage:
            section.append(("stage", stage.group(7), stage.group(8), float(stage.group(4))))
        elif pin:
            section.append(("pin", pin.group(5), pin.group(6), float(pin.group(2))))
            if section is launch and pin.group(5).endswith(("/CLK", "/CLKB", "/clk")):
                section = data
    for line in lines[marks[1]:]:
        stage = STAGE.match(line)
        pin = PIN.match(line)
        if stage:
            capture.append(("stage", stage.group(7), stage.group(8), float(stage.group(4))))
        elif pin:
            capture.append(("pin", pin.group(5), pin.group(6), float(pin.group(2))))
    external = re.search(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]?\s*input external delay", block)
    return {
        "start": start.group(1), "end": finish.group(1), "slack": float(slack.group(1)),
        "met": slack.group(2), "launch": launch, "data": data, "capture": capture,
        "external": float(external.group(1)) if external else None,
        "arrival": float(lines[arrival].split()[0]),
    }


def show(title, path):
    found = worst_path(path)
    print(f"{title}: {found['start']} -> {found['end']}, slack {found['slack'] * 1000:+.1f} ps ({found['met']})")
    launch = sum(item[3] for item in found["launch"])
    capture = sum(item[3] for item in found["capture"])
    cells = [item for item in found["data"] if item[0] == "stage"]
    holds = [item for item in cells if re.match(r"hold\d+/", item[1])]
    if found["external"] is not None:
        print(f"  launch: input port, external delay {found['external'] * 1000:.1f} ps after the reference clock "
              f"pin's latency of {launch * 1000:.1f} ps")
    else:
        print(f"  launch clock latency {launch * 1000:.1f} ps")
    print(f"  capture clock latency {capture * 1000:.1f} ps")
    print(f"  data path: {len(cells)} stages, {sum(item[3] for item in found['data']) * 1000:.1f} ps, "
          f"of which {len(holds)} hold buffers {sum(item[3] for item in holds) * 1000:.1f} ps")
    for kind, pin, cell, delay in found["data"]:
        print(f"    {delay * 1000:6.1f}  {pin} ({cell})")


def main():
    if len(sys.argv) < 2:
        fail("usage: worst_paths.py RUN_FOLDER [LABEL]")
    folder = Path(sys.argv[1])
    label = sys.argv[2] if len(sys.argv) > 2 else folder.name
    show(f"{label} setup, func, SS", folder / "timing" / "func" / "SS" / "setup.rpt")
    show(f"{label} hold, func, FF", folder / "timing" / "func" / "FF" / "hold.rpt")


if __name__ == "__main__":
    main()
