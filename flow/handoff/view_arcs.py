#!/usr/bin/env python3
# ==============================================================================
# view_arcs.py: slice view's input arcs against session margins
# ==============================================================================
"""Compare a slice Liberty's setup and hold arcs at zero slews with the
margins timed in a session on the same database, and fail beyond a tolerance."""

import argparse
import re
import sys


def view_arcs(path):
    arcs = {}
    pin = kind = edge = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                kind = edge = None
                continue
            match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'\s*(rise|fall)_constraint\b', line)
            if match:
                edge = match.group(1)
                continue
            match = re.match(r'\s*values\s*\(\s*"\s*([-0-9.eE+]+)', line)
            if match and edge and kind in ('setup_rising', 'hold_rising'):
                delay = 'max' if kind == 'setup_rising' else 'min'
                arcs[(pin, edge, delay)] = float(match.group(1))
                edge = None
    return arcs


def corrected(path, shifts):
    """The Liberty with each listed constraint table moved by its shift."""
    lines = []
    pin = kind = edge = None
    shift = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                kind = edge = None
            match = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)
            if match:
                kind = match.group(1)
            match = re.match(r'\s*(rise|fall)_constraint\b', line)
            if match and kind in ('setup_rising', 'hold_rising'):
                delay = 'max' if kind == 'setup_rising' else 'min'
                shift = shifts.get((pin, match.group(1), delay))
            if shift is not None and re.match(r'\s*(values\s*\()?\s*"', line):
                line = re.sub(r'-?[0-9.]+(?:[eE][-+]?[0-9]+)?',
                              lambda number: f'{float(number.group(0)) + shift:.2f}', line)
                if line.rstrip().endswith(');'):
                    shift = None
            lines.append(line)
    return ''.join(lines)


def session_margins(path):
    margins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f'view_arcs: {path}:{number}: unparsed line: {line.rstrip()}')
            port, edge, delay, margin, end = fields
            margins[(port, edge, delay)] = (float(margin), end)
    return margins


parser = argparse.ArgumentParser()
parser.add_argument('--lib', required=True)
parser.add_argument('--margins', required=True)
parser.add_argument('--tolerance', type=float, required=True, help='ps')
parser.add_argument('--out', required=True)
parser.add_argument('--correct', help='write the Liberty with every arc moved to the session\'s margin')
parser.add_argument('--max-moved', type=int, default=16,
                    help='most arcs that a correction may move by more than 1 ps')
args = parser.parse_args()

arcs = view_arcs(args.lib)
margins = session_margins(args.margins)
if not arcs or not margins:
    sys.exit(f'view_arcs: no arcs in {args.lib} or no margins in {args.margins}')

# A corrected view is written, read back and judged in place of the given one.
source = args.lib
if args.correct:
    shifts = {key: margin - arcs[key] for key, (margin, _) in margins.items()
              if key in arcs and abs(margin - arcs[key]) > 0.01}
    # Many large moves mean a view and a session that do not belong together,
    # such as two corners, rather than the writer's known gap.
    large = sorted(key for key, shift in shifts.items() if abs(shift) > 1.0)
    if len(large) > args.max_moved:
        sys.exit(f'view_arcs: {len(large)} arcs of {args.lib} are off by more than 1 ps '
                 f'(at most {args.max_moved} may be moved), first {" ".join(large[0])}')
    with open(args.correct, 'w') as liberty:
        liberty.write(corrected(args.lib, shifts))
    print(f'view_arcs: {len(shifts)} arcs of {args.lib} moved, written to {args.correct}')
    source = args.correct
    arcs = view_arcs(source)

rows = []
missing = []
for key, (margin, end) in sorted(margins.items()):
    if key not in arcs:
        missing.append(key)
        continue
    # Positive error: the view asks less of the driver than the session does.
    error = margin - arcs[key]
    rows.append((error, key, arcs[key], margin, end))

rows.sort(key=lambda row: -abs(row[0]))
failed = [row for row in rows if abs(row[0]) > args.tolerance]
with open(args.out, 'w') as report:
    report.write(f'view    {source}\nmargins {args.margins}\n')
    report.write(f'arcs compared {len(rows)}, without a view arc {len(missing)}, '
                 f'beyond {args.tolerance:.2f} ps {len(failed)}\n\n')
    report.write(f'{"input":24s} {"edge":5s} {"check":6s} {"view":>9s} {"session":>9s} {"error":>8s}  endpoint\n')
    for error, (port, edge, delay), arc, margin, end in rows[:12]:
        check = 'setup' if delay == 'max' else 'hold'
        report.write(f'{port:24s} {edge:5s} {check:6s} {arc:9.2f} {margin:9.2f} {error:+8.2f}  {end}\n')
    for port, edge, delay in missing:
        report.write(f'no view arc: {port} {edge} {delay}\n')

print(open(args.out).read(), end='')
if failed or missing:
    print(f'view_arcs: FAIL, {len(failed)} arcs beyond {args.tolerance:.2f} ps and {len(missing)} without a view arc')
    sys.exit(1)
print('view_arcs: PASS')
