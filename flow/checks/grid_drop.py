#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grid_drop.py : static drop of the top's supply mesh
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
SLICE = "lme_slice"

# M1 rails lie under the M2 rails along their whole length, joined by one via
# of thousands of cuts. They are left out and the top's cells draw from M2.
SKIPPED_LAYERS = {"M1"}

ORIENTS = {"N", "S", "FN", "FS"}


def fail(text):
    print(f"grid_drop: FAIL {text}")
    sys.exit(1)


def log(text):
    print(f"grid_drop: {text}", flush=True)


def metal(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# =============================================================================
# Kit values
# =============================================================================

def sheet_resistance(path):
    # Each RESOVER table is in kilo-ohm per um at the width given above it
    text = Path(path).read_text()
    sheets = {}
    for match in re.finditer(r"^Metal (\d+) RESOVER\nWIDTH Table \d+ entries:\s+(\S+)", text, re.M):
        layer = int(match.group(1))
        width = float(match.group(2))
        table = re.search(rf"^Metal {layer} RESOVER 0\nDIST[^\n]*\n(\S+ \S+ \S+ (\S+))", text[match.end():], re.M)
        if float(table.group(2)) > 0:
            sheets[f"M{layer}"] = float(table.group(2)) * 1000.0 * width
    return sheets


def via_resistance(path):
    cuts = {}
    for match in re.finditer(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", Path(path).read_text()):
        cuts[match.group(1)] = float(match.group(2)) * 1000.0
    return cuts


def tech_vias(path):
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", Path(path).read_text(), re.M | re.S):
        layers = re.findall(r"LAYER (\S+) ;", match.group(2))
        cut_rects = 0
        current = None
        for line in match.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                current = line.split()[1]
            elif line.startswith("RECT") and current and current.startswith("V"):
                cut_rects += 1
        metals = sorted(layer for layer in layers if metal(layer) is not None)
        cut = [layer for layer in layers if layer.startswith("V")]
        if len(metals) == 2 and cut:
            vias[match.group(1)] = (metals[0], cut[0], metals[1], cut_rects)
    return vias


# =============================================================================
# Slice abstract
# =============================================================================

def slice_abstract(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {SLICE}\b(.*?)^END {SLICE}", text, re.M | re.S)
    if not macro:
        fail(f"no macro {SLICE} in {path}")
    body = macro.group(1)
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", body).groups())
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}", body, re.M | re.S)
        if not pin:
            fail(f"no pin {net} in {path}")
        rects = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M6":
                rects.append(tuple(float(value) for value in words[1:5]))
        if not rects:
            fail(f"pin {net} of {SLICE} has no M6 rectangles")
        pins[net] = rects
    return width, height, pins


def place_rect(rect, orient, size, dbu):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return tuple(int(round(value * dbu)) for value in (x1, y1, x2, y2))


# =============================================================================
# Top DEF
# =============================================================================

class Layout:
    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.vias = {}
        self.slices = []
        self.wires = {net: [] for net in NETS}
        self.via_points = {net: [] for net in NETS}


def def_vias(lines, tech):
    vias = dict(tech)
    for line in lines:
        name = line.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if layers:
            bottom, cut, top = layers.groups()
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        else:
            rects = re.findall(r"RECT (\S+) ", line)
            metals = sorted({layer for layer in rects if metal(layer) is not None}, key=metal)
            cut = [layer for layer in rects if layer.startswith("V")]
            bottom, top = metals[0], metals[-1]
            cut, cuts = cut[0], len(cut)
        if metal(bottom) > metal(top):
            bottom, top = top, bottom
        vias[name] = (bottom, cut, top, cuts)
    return vias


SHAPE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (?:\( (\S+) (\S+) \)|(\S+))")


def read_def(path, tech):
    layout = Layout()
    section = None
    via_lines = []
    net = None
    with open(path) as file:
        for line in file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = values[:4]
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("SPECIALNETS "):
                    section = "specials"
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "vias":
                if line.lstrip().startswith("- "):
                    via_lines.append(line.strip())
                elif via_lines:
                    via_lines[-1] += " " + line.strip()

            elif section == "components":
                if f" {SLICE} " in line:
                    words = line.split()
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if place.group(3) not in ORIENTS:
                        fail(f"{words[1]} placed {place.group(3)}, which the check does not handle")
                    layout.slices.append((words[1], int(place.group(1)), int(place.group(2)), place.group(3)))

            elif section == "specials":
                header = re.match(r"\s*- (\S+)", line)
                if header:
                    net = header.group(1) if header.group(1) in NETS else None
                if net is None:
                    continue
                shape = SHAPE.search(line)
                if not shape:
                    continue
                layer, width, kind, x1, y1, x2, y2, via = shape.groups()
                if kind == "DRCFILL":
                    continue
                x1, y1 = int(x1), int(y1)
                if via:
                    layout.via_points[net].append((via, x1, y1))
                else:
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    layout.wires[net].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), int(width), kind))

    layout.vias = def_vias(via_lines, tech)
    if not layout.slices:
        fail(f"no {SLICE} in {path}")
    return layout


def read_sources(path):
    with open(path, "rb") as file:
        power = tomllib.load(file).get("power", {})
    sources = power.get("sources", {})
    for net in NETS:
        if not sources.get(net):
            fail(f"no sources.{net} under [power] in {path}")
    return sources


# =============================================================================
# Power
# =============================================================================

def read_power(args, slices):
    slice_mw = args.slice_mw
    top_mw = args.top_mw
    if args.report:
        figures = json.loads(Path(args.report).read_text()).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            fail(f"no power_mw and macro_power_mw in {args.report}")
        if slice_mw is None:
            slice_mw = figures["macro_power_mw"] / len(slices)
        if top_mw is None:
            top_mw = figures["power_mw"] - figures["macro_power_mw"]
    if args.instances and top_mw is None:
        total = 0.0
        with open(args.instances) as file:
            next(file)
            for line in file:
                words = line.split("\t")
                if words[1] != SLICE:
                    total += float(words[5])
        top_mw = total * 1000.0
    if slice_mw is None or top_mw is None:
        fail("the power of a slice and of the top's cells is needed (--report, --instances or --slice-mw and --top-mw)")
    return slice_mw, top_mw


# =============================================================================
# Network
# =============================================================================

class Network:
    pass


def build_network(layout, net, pins, size, sources, sheets, cut_ohms, step):
    dbu = layout.dbu

    # Wires of the net and the slices' pin straps
    wires = [wire for wire in layout.wires[net] if wire[0] not in SKIPPED_LAYERS]
    strap_slice = []
    for index, (name, x, y, orient) in enumerate(layout.slices):
        for rect in pins[net]:
            x1, y1, x2, y2 = place_rect(rect, orient, size, dbu)
            x1, x2, y1, y2 = x1 + x, x2 + x, y1 + y, y2 + y
            if x2 - x1 < y2 - y1:
                fail(f"pin {net} of {SLICE} has a vertical M6 rectangle, which the check does not handle")
            middle = (y1 + y2) // 2
            wires.append(("M6", x1, middle, x2, middle, y2 - y1, "PIN"))
            strap_slice.append(index)
    first_strap = len(wires) - len(strap_slice)

    # Points on each layer
    layers, xs, ys = [], [], []

    def add(layer, x, y):
        layers.append(np.full(len(x), layer, dtype=np.int64))
        xs.append(np.asarray(x, dtype=np.int64))
        ys.append(np.asarray(y, dtype=np.int64))

    via_layer, via_x, via_y, via_ohms = [], [], [], []
    for name, x, y in layout.via_points[net]:
        if name not in layout.vias:
            fail(f"via {name} of {net} is defined neither in the DEF nor in the technology LEF")
        bottom, cut, top, cuts = layout.vias[name]
        if bottom in SKIPPED_LAYERS or top in SKIPPED_LAYERS:
            continue
        if cut not in cut_ohms:
            fail(f"no resistance for {cut}")
        via_layer.append((metal(bottom), metal(top)))
        via_x.append(x)
        via_y.append(y)
        via_ohms.append(cut_ohms[cut] / cuts)
    via_layer = np.array(via_layer, dtype=np.int64).reshape(-1, 2)
    add(via_layer[:, 0], via_x, via_y)
    add(via_layer[:, 1], via_x, via_y)

    wire_layer = np.array([metal(wire[0]) for wire in wires])
    wire_box = np.array([wire[1:6] for wire in wires], dtype=np.int64)
    add(wire_layer, wire_box[:, 0], wire_box[:, 1])
    add(wire_layer, wire_box[:, 2], wire_box[:, 3])

    # The centre of every pin strap, where the sign-off's model draws the
    # slice's current, and points every step along it for the spread model
    straps = wire_box[first_strap:]
    add(np.full(len(straps), 6), (straps[:, 0] + straps[:, 2]) // 2, straps[:, 1])
    spacing = int(round(step * dbu))
    for x1, y, x2 in straps[:, :3]:
        along = np.arange(x1 + spacing, x2, spacing)
        add(np.full(len(along), 6), along, np.full(len(along), y))

    source_points = np.array([[metal(layer), round(x * dbu), round(y * dbu)] for layer, x, y in sources], dtype=np.int64)
    add(source_points[:, 0], source_points[:, 1], source_points[:, 2])

    # Nodes
    all_layers = np.concatenate(layers)
    all_x = np.concatenate(xs)
    all_y = np.concatenate(ys)
    keys = np.stack([all_layers, all_x, all_y], axis=1)
    nodes, inverse = np.unique(keys, axis=0, return_inverse=True)
    inverse = inverse.ravel()
    node_count = len(nodes)

    def node_of(layer, x, y):
        key = layer * 1_000_000_000_000 + x * 1_000_000 + y
        found = np.searchsorted(nodes_key, key)
        if np.any(nodes_key[np.minimum(found, node_count - 1)] != key):
            fail("a via or source point was lost from the node list")
        return found

    nodes_key = nodes[:, 0] * 1_000_000_000_000 + nodes[:, 1] * 1_000_000 + nodes[:, 2]
    if np.any(np.diff(nodes_key) <= 0):
        fail("die too large for the node keys")

    # Resistors along the wires
    edge_a, edge_b, edge_ohms = [], [], []
    strap_nodes = []
    rail_nodes = []
    by_layer = {}
    for layer in np.unique(wire_layer):
        on_layer = np.nonzero(nodes[:, 0] == layer)[0]
        by_layer[layer] = {
            "x": on_layer[np.argsort(nodes[on_layer, 1], kind="stable")],
            "y": on_layer[np.argsort(nodes[on_layer, 2], kind="stable")],
        }

    for index, wire in enumerate(wires):
        layer = wire_layer[index]
        x1, y1, x2, y2, width = wire_box[index]
        if width <= 0:
            continue
        half = width // 2
        horizontal = y1 == y2 and x2 > x1
        if horizontal:
            order = by_layer[layer]["y"]
            across = nodes[order, 2]
            low, high = np.searchsorted(across, y1 - half, side="left"), np.searchsorted(across, y1 + half, side="right")
            candidates = order[low:high]
            along = nodes[candidates, 1]
            keep = (along >= x1) & (along <= x2)
        else:
            order = by_layer[layer]["x"]
            across = nodes[order, 1]
            low, high = np.searchsorted(across, x1 - half, side="left"), np.searchsorted(across, x1 + half, side="right")
            candidates = order[low:high]
            along = nodes[candidates, 2]
            keep = (along >= y1) & (along <= y2)
        candidates = candidates[keep]
        along = along[keep]
        sort = np.argsort(along, kind="stable")
        candidates = candidates[sort]
        along = along[sort]
        if len(candidates) < 2:
            continue

        # Points that fall on one spot of the centre line are joined by a
        # nanometre of wire rather than merged, to keep the node list plain.
        length = np.maximum(np.diff(along), 1) / dbu
        edge_a.append(candidates[:-1])
        edge_b.append(candidates[1:])
        edge_ohms.append(sheets[f"M{layer}"] * length / (width / dbu))

        # Share of the wire's length that each node stands for
        ends = np.concatenate([[x1 if horizontal else y1], along, [x2 if horizontal else y2]])
        share = (ends[2:] - ends[:-2]) / 2.0
        share[0] += (along[0] - ends[0]) / 2.0
        share[-1] += (ends[-1] - along[-1]) / 2.0
        if index >= first_strap:
            strap_nodes.append((strap_slice[index - first_strap], candidates, share / share.sum(),
                                node_of(6, (x1 + x2) // 2, y1)))
        elif wire[6] == "FOLLOWPIN" and wire[0] == "M2":
            rail_nodes.append((candidates, share))

    # Vias
    via_bottom = node_of(via_layer[:, 0], np.array(via_x), np.array(via_y))
    via_top = node_of(via_layer[:, 1], np.array(via_x), np.array(via_y))
    edge_a.append(via_bottom)
    edge_b.append(via_top)
    edge_ohms.append(np.array(via_ohms))

    network = Network()
    network.net = net
    network.nodes = nodes
    network.a = np.concatenate(edge_a)
    network.b = np.concatenate(edge_b)
    network.ohms = np.concatenate(edge_ohms)
    network.sources = node_of(source_points[:, 0], source_points[:, 1], source_points[:, 2])
    network.straps = strap_nodes
    network.rails = rail_nodes
    network.vias = len(via_x)
    network.dbu = dbu
    return network


# =============================================================================
# Solver
# =============================================================================

def components(count, a, b):
    label = np.arange(count)
    while True:
        low = np.minimum(label[a], label[b])
        before = label.copy()
        np.minimum.at(label, a, low)
        np.minimum.at(label, b, low)
        label = label[label]
        label = label[label]
        if np.array_equal(label, before):
            return label


def solve(network, sinks, tolerance, limit, merge=None):
    # Drop from the supply at every node: the conductance matrix of the free
    # nodes times the drop equals the current drawn there. Nodes that merge
    # maps onto one node are solved as that node.
    count = len(network.nodes)
    conductance = 1.0 / network.ohms
    edge_a, edge_b = network.a, network.b
    if merge is not None:
        edge_a, edge_b = merge[edge_a], merge[edge_b]
        apart = edge_a != edge_b
        edge_a, edge_b, conductance = edge_a[apart], edge_b[apart], conductance[apart]
        sinks = np.bincount(merge, sinks, count)
    fixed = np.zeros(count, dtype=bool)
    fixed[network.sources] = True
    kept = network.free & ~fixed
    if merge is not None:
        kept &= merge == np.arange(count)
    free = np.nonzero(kept)[0]
    index = np.full(count, -1)
    index[free] = np.arange(len(free))
    a, b = index[edge_a], index[edge_b]
    diagonal = np.bincount(a[a >= 0], conductance[a >= 0], len(free)) + \
        np.bincount(b[b >= 0], conductance[b >= 0], len(free))
    both = (a >= 0) & (b >= 0)
    a, b, conductance = a[both], b[both], conductance[both]

    def apply(x):
        return diagonal * x - np.bincount(a, conductance * x[b], len(free)) - np.bincount(b, conductance * x[a], len(free))

    current = sinks[free]
    inverse = 1.0 / diagonal
    drop = current * inverse
    residual = current - apply(drop)
    direction = residual * inverse
    rho = residual @ direction
    target = tolerance * np.abs(current).sum()
    iterations = 0
    while np.abs(residual).max() > target and iterations < limit:
        product = apply(direction)
        alpha = rho / (direction @ product)
        drop += alpha * direction
        residual -= alpha * product
        preconditioned = residual * inverse
        rho, previous = residual @ preconditioned, rho
        direction = preconditioned + (rho / previous) * direction
        iterations += 1
    result = np.zeros(count)
    result[free] = drop
    if merge is not None:
        result = result[merge]
    return result, iterations, np.abs(residual).max() / np.abs(current).sum()


# =============================================================================
# Sinks
# =============================================================================

def sink_currents(network, model, slice_amps, top_amps, slice_count):
    sinks = np.zeros(len(network.nodes))
    pins_per_slice = np.bincount([strap[0] for strap in network.straps], minlength=slice_count)
    for index, nodes, share, centre in network.straps:
        amps = slice_amps / pins_per_slice[index]
        if model in ("centre", "tied"):
            sinks[centre] += amps
        else:
            np.add.at(sinks, nodes, amps * share)

    total = sum(share.sum() for _, share in network.rails)
    for nodes, share in network.rails:
        np.add.at(sinks, nodes, top_amps * share / total)
    return sinks


def where(network, node, layout):
    layer, x, y = network.nodes[node]
    place = "spine"
    for name, sx, sy, _ in layout.slices:
        if sx <= x <= sx + layout.slice_size[0] and sy <= y <= sy + layout.slice_size[1]:
            place = name
    return f"M{layer} ({x / network.dbu:.3f}, {y / network.dbu:.3f}) {place}"


# =============================================================================
# Main
# =============================================================================

def pairs(text, what):
    values = {}
    for item in filter(None, (text or "").split(",")):
        layer, _, value = item.partition("=")
        try:
            values[layer] = float(value)
        except ValueError:
            fail(f"bad {what} {item}")
    return values


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = Path(flow_home) / "platforms" / "asap7"
    parser = argparse.ArgumentParser(description="Static drop of the top's M8 and M9 mesh, slices drawn over their M6 straps.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--report", help="the top's sign-off report.json, for its power figures")
    parser.add_argument("--instances", help="power per instance (instances.tsv), for the top's own cells")
    parser.add_argument("--slice-mw", type=float, help="power of one slice")
    parser.add_argument("--top-mw", type=float, help="power of the top's own cells")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--models", default="centre,tied,spread",
                        help="centre: each slice's current split evenly over its straps' centres; "
                             "tied: those centres joined, as one pin; spread: along every strap")
    parser.add_argument("--limit", type=float, help="largest drop in percent of the supply")
    parser.add_argument("--step", type=float, default=1.0, help="spacing in um of the spread model's points")
    parser.add_argument("--rules", default=str(kit / "rcx_patterns.rules"))
    parser.add_argument("--rc", default=str(kit / "setRC.tcl"))
    parser.add_argument("--tech-lef", default=str(kit / "lef" / "asap7_tech_1x_201209.lef"))
    parser.add_argument("--sheet", help="sheet resistance overrides, LAYER=OHMS,...")
    parser.add_argument("--scale", help="resistance factors, LAYER=FACTOR,... (cut layers too)")
    parser.add_argument("--tolerance", type=float, default=1e-9, help="largest residual current, share of the total")
    parser.add_argument("--voltages", help="write the node drops of each net and model to this folder")
    args = parser.parse_args()
    start = time.time()

    models = [model for model in args.models.split(",") if model]
    for model in models:
        if model not in ("centre", "tied", "spread"):
            fail(f"unknown model {model}")

    # Resistances
    sheets = sheet_resistance(args.rules)
    sheets.update(pairs(args.sheet, "sheet resistance"))
    cut_ohms = via_resistance(args.rc)
    for layer, factor in pairs(args.scale, "factor").items():
        if layer in sheets:
            sheets[layer] *= factor
        elif layer in cut_ohms:
            cut_ohms[layer] *= factor
        else:
            fail(f"no layer {layer} to scale")
    log("sheet ohms " + " ".join(f"{layer}={sheets[layer]:.3f}" for layer in sorted(sheets, key=metal)))
    log("cut ohms   " + " ".join(f"{cut}={cut_ohms[cut]:.1f}" for cut in sorted(cut_ohms)))

    # Layout and power
    width, height, pins = slice_abstract(args.slice_lef)
    layout = read_def(args.def_path, tech_vias(args.tech_lef))
    layout.slice_size = (round(width * layout.dbu), round(height * layout.dbu))
    sources = read_sources(args.config)
    slice_mw, top_mw = read_power(args, layout.slices)
    slice_amps = slice_mw / 1000.0 / args.volts
    top_amps = top_mw / 1000.0 / args.volts
    log(f"{len(layout.slices)} slices of {slice_mw:.3f} mW, top's cells {top_mw:.3f} mW, "
        f"{len(layout.slices) * slice_amps + top_amps:.4f} A per net at {args.volts} V")
    log(f"read in {time.time() - start:.0f} s")

    worst = {}
    for net in NETS:
        network = build_network(layout, net, pins, (width, height), sources[net], sheets, cut_ohms, args.step)
        count = len(network.nodes)
        label = components(count, network.a, network.b)
        fed = np.zeros(count, dtype=bool)
        fed[np.isin(label, label[network.sources])] = True
        network.free = fed
        degree = np.bincount(network.a, minlength=count) + np.bincount(network.b, minlength=count)
        loose = network.sources[degree[network.sources] == 0]
        if len(loose):
            layer, x, y = network.nodes[loose[0]]
            fail(f"{net}: {len(loose)} source points on no wire, the first at M{layer} "
                 f"({x / network.dbu:.3f}, {y / network.dbu:.3f})")
        log(f"{net}: {count} nodes, {len(network.ohms)} resistors ({network.vias} vias), "
            f"{len(network.sources)} sources, {count - fed.sum()} nodes not fed")

        for model in models:
            sinks = sink_currents(network, model, slice_amps, top_amps, len(layout.slices))
            stranded = sinks[~fed].sum()
            if stranded > 0:
                fail(f"{net}: {stranded * 1000:.3f} mA drawn from wires that no source feeds")
            merge = None
            if model == "tied":
                merge = np.arange(count)
                for index in range(len(layout.slices)):
                    centres = [centre for owner, _, _, centre in network.straps if owner == index]
                    merge[centres] = centres[0]
            drop, iterations, residual = solve(network, sinks, args.tolerance, 20000, merge)
            if residual > args.tolerance:
                fail(f"{net} {model}: solver stopped at residual {residual:.1e} after {iterations} iterations")
            node = int(np.argmax(drop))
            percent = 100.0 * drop[node] / args.volts
            worst[(net, model)] = percent
            log(f"{net} {model:6} worst {drop[node] * 1000:7.3f} mV {percent:5.2f}% at {where(network, node, layout)} "
                f"({iterations} iterations)")
            for index, (name, sx, sy, _) in enumerate(layout.slices):
                inside = (network.nodes[:, 1] >= sx) & (network.nodes[:, 1] <= sx + layout.slice_size[0]) & \
                    (network.nodes[:, 2] >= sy) & (network.nodes[:, 2] <= sy + layout.slice_size[1]) & \
                    (network.nodes[:, 0] == 6)
                log(f"{net} {model:6}   {name} {drop[inside].max() * 1000:7.3f} mV")
            spine = np.isin(np.arange(count), np.concatenate([nodes for nodes, _ in network.rails]))
            log(f"{net} {model:6}   spine    {drop[spine].max() * 1000:7.3f} mV")
            if args.voltages:
                folder = Path(args.voltages)
                folder.mkdir(parents=True, exist_ok=True)
                with open(folder / f"{net}.{model}.csv", "w") as file:
                    file.write("layer,x,y,drop_mv\n")
                    for (layer, x, y), value in zip(network.nodes, drop):
                        file.write(f"M{layer},{x / network.dbu:.4f},{y / network.dbu:.4f},{value * 1000:.4f}\n")

    log(f"done in {time.time() - start:.0f} s")
    if args.limit is not None:
        over = {key: value for key, value in worst.items() if value > args.limit}
        summary = ", ".join(f"{net} {model} {value:.2f}%" for (net, model), value in worst.items())
        if over:
            print(f"GRID_DROP FAIL {summary} (at most {args.limit}%)")
            sys.exit(1)
        print(f"GRID_DROP PASS {summary} (at most {args.limit}%)")


if __name__ == "__main__":
    main()
