#!/usr/bin/env python3
"""Set the tile's clock-to-output arcs in its timing view beside its own
arrivals (scripts/view_spread.tcl), at one corner.

The view's arc for each output is read at the session's load, as the later
of its rise and fall tables. The script prints how far the arc stands from
the tile's latest plain arrival (what write_timing_model writes), and how
much later than the tile's earliest derated arrival the top reads the
output for hold when it derates the arc early. It fails on an output that
the session or the view leaves out, or on a line it can't read.
"""
import argparse
import bisect
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("view", help="the tile's Liberty view at this corner")
parser.add_argument("spread", help="TSV from scripts/view_spread.tcl")
parser.add_argument("--load", type=float, required=True, help="the session's output load in fF")
parser.add_argument("--early", type=float, default=0.95, help="the top's early derate")
parser.add_argument("--out", help="TSV of every output's figures")
args = parser.parse_args()


def interpolate(index, values, x):
    at = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1, y0, y1 = index[at - 1], index[at], values[at - 1], values[at]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(word) for word in text.replace('"', "").replace(" ", "").split(",") if word]


# Each output pin's clk arc: later of cell_rise and cell_fall at the load
text = open(args.view).read()
arcs = {}
for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output;(.*?)\n    \}', text, re.S):
    pin, body = match.groups()
    if 'related_pin : "clk"' not in body:
        sys.exit(f"view spread: {pin} has no arc from clk in {args.view}")
    delays = []
    for kind in ("cell_rise", "cell_fall"):
        table = re.search(kind + r'\(\w+\)\s*\{\s*index_1\(([^)]*)\);\s*values\(([^)]*)\);', body)
        if not table:
            sys.exit(f"view spread: {pin} has no readable {kind} table in {args.view}")
        delays.append(interpolate(numbers(table.group(1)), numbers(table.group(2)), args.load))
    arcs[pin] = max(delays)

rows = []
with open(args.spread) as spread:
    header = spread.readline().rstrip("\n").split("\t")
    if header != ["port", "plain_max_ps", "plain_min_ps", "derated_min_ps"]:
        sys.exit(f"view spread: unexpected header in {args.spread}: {header}")
    for number, line in enumerate(spread, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or "missing" in fields:
            sys.exit(f"view spread: line {number} of {args.spread} can't be read: {line.strip()}")
        port, plain_max, plain_min, derated_min = fields[0], *map(float, fields[1:])
        if port not in arcs:
            sys.exit(f"view spread: {port} has no arc in {args.view}")
        rows.append((port, arcs[port], plain_max, plain_min, derated_min))
left = sorted(set(arcs) - {row[0] for row in rows})
if left:
    sys.exit(f"view spread: {len(left)} view outputs have no arrival in {args.spread}, first {left[0]}")
if not rows:
    sys.exit(f"view spread: no outputs in {args.spread}")

to_max = [arc - plain_max for _, arc, plain_max, _, _ in rows]
late = [arc * args.early - derated_min for _, arc, _, _, derated_min in rows]
print(f"view spread: {len(rows)} outputs at {args.load} fF")
print(f"view spread: view arc less the tile's latest plain arrival: {min(to_max):.2f} to {max(to_max):.2f} ps")
order = sorted(range(len(rows)), key=lambda i: late[i])
print(f"view spread: view arc at {args.early} less the tile's earliest derated arrival: "
      f"{min(late):.2f} ({rows[order[0]][0]}) to {max(late):.2f} ps ({rows[order[-1]][0]}), median {statistics.median(late):.2f} ps")
if args.out:
    with open(args.out, "w") as out:
        out.write("port\tview_arc_ps\tplain_max_ps\tplain_min_ps\tderated_min_ps\thold_optimism_ps\n")
        for (port, arc, plain_max, plain_min, derated_min), gap in zip(rows, late):
            out.write(f"{port}\t{arc:.2f}\t{plain_max:.2f}\t{plain_min:.2f}\t{derated_min:.2f}\t{gap:.2f}\n")
