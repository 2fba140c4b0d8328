#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_variant.py : variant Liberty, layer RC and extraction rules
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import os
import re
import shutil
import sys

CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', re.M)
CAP_KINDS = ('OVER', 'UNDER', 'OVERUNDER', 'DIAGUNDER')


def open_text(path, mode='rt'):
    if path.endswith('.gz'):
        return gzip.open(path, mode)
    return open(path, mode)


def banned(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def brace_depth(line):
    # Braces inside strings and comments are not counted. Liberty's strings
    # hold Boolean functions, never braces, but the licence comment could.
    line = re.sub(r'"[^"]*"', '', line)
    line = re.sub(r'/\*.*?\*/', '', line)
    return line.count('{') - line.count('}')


# =============================================================================
# Liberty
# =============================================================================

def filter_liberty(source, target, patterns):
    with open_text(source) as stream:
        text = stream.read()
    names = CELL.findall(text)
    dropped = [name for name in names if banned(name, patterns)]
    if not dropped:
        shutil.copyfile(source, target)
        return names, dropped

    kept = []
    skipping = False
    depth = 0
    in_comment = False
    for line in text.splitlines(keepends=True):
        if in_comment:
            if '*/' in line:
                in_comment = False
            if not skipping:
                kept.append(line)
            continue
        code = line
        if '/*' in line and '*/' not in line.split('/*', 1)[1]:
            in_comment = True
            code = line.split('/*', 1)[0]
        match = CELL.match(line)
        if not skipping and match and depth == 1 and banned(match.group(1), patterns):
            skipping = True
            cell_depth = depth
        depth += brace_depth(code)
        if skipping:
            if depth <= cell_depth:
                skipping = False
            continue
        kept.append(line)

    if depth != 0:
        sys.exit(f'{source}: braces do not balance')
    with open_text(target, 'wt') as stream:
        stream.writelines(kept)
    return names, dropped


# =============================================================================
# Layer RC
# =============================================================================

def scale_setrc(source, target, layers, scale):
    lines = []
    for line in open(source):
        words = line.split()
        layer_line = words[:1] == ['set_layer_rc'] and '-layer' in words \
            and words[words.index('-layer') + 1] in layers
        wire_line = words[:1] == ['set_wire_rc']
        if (layer_line or wire_line) and '-capacitance' in words:
            position = words.index('-capacitance') + 1
            words[position] = f'{float(words[position]) * scale:.6E}'
            line = ' '.join(words) + '\n'
        lines.append(line)
    with open(target, 'w') as stream:
        stream.writelines(lines)


# =============================================================================
# Extraction rules
# =============================================================================

# A data row holds the spacing, the coupling and the ground capacitance per
# unit length, and the resistance. Rows under RESOVER hold two spacings and
# the resistance only, so they are left as they are.
def scale_rules(source, target, metals, scale):
    lines = []
    scaled = False
    for line in open(source):
        words = line.split()
        if words[:1] == ['Metal']:
            scaled = int(words[1]) in metals and words[2] in CAP_KINDS
        elif scaled and len(words) == 4 and re.match(r'^[0-9.]', words[0]):
            coupling, ground = float(words[1]) * scale, float(words[2]) * scale
            line = f'{words[0]} {coupling:.9g} {ground:.9g} {words[3]}\n'
        lines.append(line)
    with open(target, 'w') as stream:
        stream.writelines(lines)


# =============================================================================
# Main
# =============================================================================

parser = argparse.ArgumentParser()
parser.add_argument('--platform', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--libs', nargs='+', required=True)
parser.add_argument('--banned', nargs='*', default=[])
parser.add_argument('--metals', nargs='*', type=int, default=[])
parser.add_argument('--scale', type=float, default=1.0)
parser.add_argument('--config-folder', help='the output folder as a sign-off configuration names it')
args = parser.parse_args()

os.makedirs(f'{args.out}/lib', exist_ok=True)

with open(f'{args.out}/removed_cells.txt', 'w') as report:
    for name in args.libs:
        source = f'{args.platform}/lib/NLDM/{name}'
        names, dropped = filter_liberty(source, f'{args.out}/lib/{name}', args.banned)
        report.write(f'{name} {len(names)} cells, {len(dropped)} removed: {" ".join(dropped)}\n')

layers = [f'M{metal}' for metal in args.metals]
scale_setrc(f'{args.platform}/setRC.tcl', f'{args.out}/setRC.tcl', layers, args.scale)
scale_rules(f'{args.platform}/rcx_patterns.rules', f'{args.out}/rcx_patterns.rules', args.metals, args.scale)

# =============================================================================
# Sign-off corners
# =============================================================================

folder = args.config_folder or args.out
roles = {'SS': 'slow', 'TT': 'typical', 'FF': 'fast'}
with open(f'{args.out}/corners.toml', 'w') as stream:
    stream.write('# Corners of the variant kit\n')
    for corner, role in roles.items():
        libs = [name for name in args.libs if f'_{corner}_' in name]
        paths = ',\n'.join(f'  "{folder}/lib/{name}"' for name in libs)
        stream.write(f'\n[[corner]]\nname = "{corner}"\nrole = "{role}"\n')
        stream.write(f'rcx  = "{folder}/rcx_patterns.rules"\n')
        stream.write(f'lib  = [\n{paths},\n]\n')

