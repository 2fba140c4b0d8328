#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_kit.py : checks of the variant kit against the platform
# -----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import gzip
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f'FAIL {message}')


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        return stream.read()


def matched(name, patterns):
    return [pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)]


# =============================================================================
# Liberty
# =============================================================================

CELL = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.M)


def cells_of(text):
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def drive(name):
    match = re.search(r'x(\d*)(?:p(\d+))?(?:[A-Z]\w*)?_ASAP7', name)
    if not match:
        return None
    whole = int(match.group(1)) if match.group(1) else 0
    fraction = float('0.' + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


# The ban as the kit update states it, derived from each cell's own Liberty:
# a sequential SLVT cell (flop, latch or clock gate), or a one-input cell
# whose output is its input or the inverse, at drive x1 or less
def ban_reason(name, body):
    if name.endswith('_ASAP7_75t_SL'):
        if re.search(r'^\s*ff\s*\(', body, re.M):
            return 'SLVT flop'
        if re.search(r'^\s*latch\s*\(', body, re.M):
            return 'SLVT latch'
        if 'clock_gating_integrated_cell' in body:
            return 'SLVT clock gate'
    inputs = re.findall(r'(?<!\w)pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*input', body)
    functions = re.findall(r'^\s*function\s*:\s*"([^"]*)"', body, re.M)
    if len(inputs) == 1 and len(functions) == 1:
        function = functions[0].replace(' ', '').strip('()')
        kind = {inputs[0]: 'buffer', '!' + inputs[0]: 'inverter'}.get(function)
        if kind and drive(name) is not None and drive(name) <= 1.0:
            return f'{kind} x{drive(name):g}'
    return None


def check_liberty(args):
    banned_patterns = args.banned
    flow_lists = dict(entry.split(':', 1) for entry in args.flow_list)
    flow_lists = {level: patterns.split() for level, patterns in flow_lists.items()}

    stock_banned = {}
    allowed = {}
    for path in args.stock:
        names = set()
        for name, body in cells_of(read_text(path)):
            reason = ban_reason(name, body)
            if reason:
                stock_banned[name] = reason
            else:
                names.add(name)
        allowed[path.rsplit('/', 1)[-1]] = names

    # Every cell that the ban names, with the patterns that match it
    table = collections.defaultdict(list)
    for name in sorted(stock_banned):
        if not matched(name, banned_patterns):
            fail(f'banned cell {name} ({stock_banned[name]}) matches no pattern of the variant')
        first = None
        for level, patterns in flow_lists.items():
            hits = matched(name, patterns)
            if not hits:
                fail(f'banned cell {name} ({stock_banned[name]}) matches no pattern of the {level} list')
            first = first or (hits[0] if hits else None)
        table[first or '(none)'].append(name)
    bases = {name.split('_ASAP7')[0] for name in stock_banned}
    print(f'banned cells in the platform Liberty: {len(stock_banned)}, {len(bases)} names without the threshold')
    for pattern, names in table.items():
        print(f'  {pattern:24s} {len(names):3d}  {" ".join(names)}')

    # Nothing banned is usable in the variant, and every other cell stays
    usable = 0
    kept = 0
    expected = sum(map(len, allowed.values()))
    for path in args.variant:
        file_name = path.rsplit('/', 1)[-1]
        cells = list(cells_of(read_text(path)))
        wanted = allowed.pop(file_name, set())
        missing = wanted - {name for name, _ in cells}
        kept += len(wanted) - len(missing)
        for name in sorted(missing):
            fail(f'{file_name}: {name} is missing')
        for name, body in cells:
            if not (ban_reason(name, body) or matched(name, banned_patterns)):
                continue
            if re.search(r'dont_use\s*:\s*true', body):
                continue
            usable += 1
            fail(f'{file_name}: {name} is usable')
    for file_name in allowed:
        fail(f'{file_name} is missing from the variant')
    print(f'banned cells usable in the variant Liberty: {usable}')
    print(f'other cells kept in the variant Liberty: {kept} of {expected}')


# =============================================================================
# Layer RC and extraction rules
# =============================================================================

def expect_ratio(label, stock, variant, ratio, tolerance):
    if stock == 0 and variant == 0:
        return
    if stock == 0 or abs(variant / stock - ratio) > tolerance * ratio:
        fail(f'{label}: {stock:g} -> {variant:g}, ratio {variant / stock if stock else float("inf"):.4f}, expected {ratio:.4f}')


def setrc_values(path):
    values = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ['set_layer_rc'] and '-layer' in words:
            key = words[words.index('-layer') + 1]
        elif words[:1] == ['set_wire_rc']:
            key = 'wire ' + words[1]
        else:
            continue
        for option in ('-resistance', '-capacitance'):
            if option in words:
                values[(key, option[1:])] = float(words[words.index(option) + 1])
    return values


def rule_rows(path):
    rows = []
    header = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['Metal']:
            header = words
        elif header and len(words) == 4 and re.match(r'^[0-9.]', words[0]):
            rows.append((int(header[1]), header[2], ' '.join(header), [float(word) for word in words]))
    return rows


def check_rules(args):
    metals = set(args.metals)
    layers = {f'M{metal}' for metal in metals}
    stock, variant = setrc_values(args.stock_setrc), setrc_values(args.variant_setrc)
    if stock.keys() != variant.keys():
        fail('layer RC: the variant sets other layers than the platform')
    for (key, kind), value in stock.items():
        scaled = kind == 'capacitance' and (key in layers or key.startswith('wire '))
        expect_ratio(f'layer RC {key} {kind}', value, variant.get((key, kind), 0), args.scale if scaled else 1.0, 1e-6)
    print(f'layer RC: {len(stock)} values compared, M8 and M9 '
          f'{"set" if any(key in ("M8", "M9") for key, _ in stock) else "not set by the platform"}')

    stock, variant = rule_rows(args.stock_rules), rule_rows(args.variant_rules)
    if len(stock) != len(variant):
        fail(f'extraction rules: {len(stock)} rows in the platform, {len(variant)} in the variant')
        return
    ratios = collections.defaultdict(set)
    for (metal, kind, header, old), (_, _, _, new) in zip(stock, variant):
        capacitance = kind in ('OVER', 'UNDER', 'OVERUNDER', 'DIAGUNDER')
        ratio = args.scale if capacitance and metal in metals else 1.0
        for column in (1, 2):
            if capacitance or column == 2:
                expect_ratio(f'rules {header} {old[0]:g} column {column + 1}', old[column], new[column], ratio, 1e-6)
                if capacitance and old[column]:
                    ratios[metal].add(round(new[column] / old[column], 4))
        expect_ratio(f'rules {header} {old[0]:g} resistance', old[3], new[3], 1.0, 1e-9)
    for metal in sorted(ratios):
        print(f'  rules M{metal}: capacitance ratio {" ".join(f"{r:.4f}" for r in sorted(ratios[metal]))}')


# =============================================================================
# Routed nets
# =============================================================================

# Wire length of each net by layer, from the routed DEF
def net_layers(path):
    lengths = collections.defaultdict(collections.Counter)
    name = None
    in_nets = False
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            words = line.split()
            if words[:1] == ['-']:
                name = words[1]
                continue
            if 'ROUTED' in words or 'NEW' in words:
                keyword = 'ROUTED' if 'ROUTED' in words else 'NEW'
                layer = words[words.index(keyword) + 1]
                points = point.findall(line)
                if len(points) < 2 or 'RECT' in words:
                    continue
                x, y = points[0]
                for next_x, next_y in points[1:]:
                    next_x = x if next_x == '*' else next_x
                    next_y = y if next_y == '*' else next_y
                    lengths[name][layer] += abs(int(next_x) - int(x)) + abs(int(next_y) - int(y))
                    x, y = next_x, next_y
    return lengths


def pick_nets(args):
    lengths = net_layers(args.def_file)
    picked = []
    for layer in args.layers:
        candidates = []
        for name, by_layer in lengths.items():
            total = sum(by_layer.values())
            share = by_layer[layer] / total if total else 0
            if share >= args.share and by_layer[layer] >= args.min_length * 1000:
                candidates.append((by_layer[layer], name, share))
        candidates.sort(reverse=True)
        # The longest nets, then one of middle length
        chosen = candidates[:args.per_layer - 1] + candidates[len(candidates) // 2:][:1]
        if not chosen:
            fail(f'no net in {args.def_file} lies mostly on {layer}')
        for length, name, share in chosen:
            picked.append((name, layer, length / 1000, share))
    with open(args.out, 'w') as stream:
        for name, layer, length, share in picked:
            stream.write(f'{name} {layer} {length:.2f} {share:.3f}\n')
    print(f'{len(picked)} nets picked from {args.def_file}')


def read_caps(path):
    caps = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ['net']:
            caps[words[1]] = (float(words[2]), float(words[3]))
    return {name: (ground + coupling, coupling) for name, (ground, coupling) in caps.items()}


# Wire capacitance alone (ground and coupling) is compared, because pin
# capacitance comes from Liberty and does not change.
def compare_caps(args):
    metals = {f'M{metal}' for metal in args.metals}
    stock, variant = read_caps(args.stock_caps), read_caps(args.variant_caps)
    print(f'{"net":32s} {"layer":5s} {"um":>7s} {"share":>6s} {"stock fF":>9s} {"variant fF":>10s} {"ratio":>7s}')
    for line in open(args.nets):
        name, layer, length, share = line.split()
        if name not in stock or name not in variant:
            fail(f'net {name} was not extracted')
            continue
        old, new = stock[name][0], variant[name][0]
        ratio = new / old if old else float('inf')
        print(f'{name[-32:]:32s} {layer:5s} {float(length):7.1f} {float(share):6.3f} {old:9.4f} {new:10.4f} {ratio:7.4f}')
        expected = args.scale if layer in metals else 1.0
        if abs(ratio - expected) > args.tolerance:
            fail(f'net {name} on {layer}: ratio {ratio:.4f}, expected {expected:.2f} +- {args.tolerance}')


# =============================================================================
# Main
# =============================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)

liberty = commands.add_parser('liberty')
liberty.add_argument('--stock', nargs='+', required=True)
liberty.add_argument('--variant', nargs='+', required=True)
liberty.add_argument('--banned', nargs='+', required=True)
liberty.add_argument('--flow-list', action='append', required=True, help='LEVEL:PATTERNS')
liberty.set_defaults(run=check_liberty)

rules = commands.add_parser('rules')
rules.add_argument('--stock-setrc', required=True)
rules.add_argument('--variant-setrc', required=True)
rules.add_argument('--stock-rules', required=True)
rules.add_argument('--variant-rules', required=True)
rules.add_argument('--metals', nargs='+', type=int, required=True)
rules.add_argument('--scale', type=float, required=True)
rules.set_defaults(run=check_rules)

pick = commands.add_parser('pick')
pick.add_argument('--def-file', required=True)
pick.add_argument('--layers', nargs='+', required=True)
pick.add_argument('--per-layer', type=int, default=3)
pick.add_argument('--share', type=float, default=0.9)
pick.add_argument('--min-length', type=float, default=5.0)
pick.add_argument('--out', required=True)
pick.set_defaults(run=pick_nets)

caps = commands.add_parser('caps')
caps.add_argument('--nets', required=True)
caps.add_argument('--stock-caps', required=True)
caps.add_argument('--variant-caps', required=True)
caps.add_argument('--metals', nargs='+', type=int, required=True)
caps.add_argument('--scale', type=float, required=True)
caps.add_argument('--tolerance', type=float, required=True)
caps.set_defaults(run=compare_caps)

args = parser.parse_args()
args.run(args)
if failures:
    print(f'{len(failures)} failures')
    sys.exit(1)
print('PASS')
