#!/usr/bin/env python3
"""Clock-to-output arcs of a timing view from the derated window"""

import argparse
import math
import re
import sys

HEADER = ["port", "net_cap", "edge", "load", "earliest", "latest"]


def fail(message):
    print(f"view_arcs: FAIL {message}")
    sys.exit(1)


def numbers(text, where):
    try:
        return [float(word) for word in text.replace(" ", "").split(",") if word]
    except ValueError:
        fail(f"{where} has a value that is not a number: {text!r}")


def read_arcs(path):
    window = {}
    net_caps = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            port, net_cap, edge, load, earliest, latest = fields
            if edge not in ("rise", "fall"):
                fail(f"{path}:{number} names the edge {edge!r}")
            try:
                net_cap, load, earliest, latest = float(net_cap), float(load), float(earliest), float(latest)
            except ValueError:
                fail(f"{path}:{number} can't be read: {line.strip()}")
            if not 0 < earliest <= latest:
                fail(f"{path}:{number} has an earliest arrival of {earliest} ps and a latest of {latest} ps")
            key = (port, edge, load)
            if key in window:
                fail(f"{path}:{number} measures {port} {edge} at {load:g} fF twice")
            window[key] = (earliest, latest)
            net_caps[port] = net_cap
    if not window:
        fail(f"{path} has no measurement")

    # Check that each load took effect
    series = {}
    for (port, edge, load), value in sorted(window.items()):
        series.setdefault((port, edge), []).append((load, value))
    for (port, edge), points in series.items():
        for (low, before), (high, after) in zip(points, points[1:]):
            if not (after[0] > before[0] and after[1] > before[1]):
                fail(f"{port} {edge}: the arrivals at {high:g} fF ({after[0]}, {after[1]} ps) are not later than "
                     f"at {low:g} fF ({before[0]}, {before[1]} ps)")
    return window, net_caps


# Model value at a load, linear between and beyond the index points as in the timer
def interpolate(index, values, load):
    at = 1
    while at < len(index) - 1 and index[at] < load:
        at += 1
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


# Set each clk arc to the geometric mean of its derated window
# A parent that derates the arc late by r = sqrt(latest / earliest) and
# early by 1 / r then reads the tile's own latest and earliest arrivals.
def patch(view_path, window, net_caps):
    lines = open(view_path).read().split("\n")
    pin = None
    output = False
    related = None
    timing_type = None
    table = None
    index = None
    arcs = {}
    ratios = []
    closest = None
    below = None
    below_count = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, output, related, timing_type, table = match.group(1), False, None, None, None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match:
            output = match.group(1) == "output"
            continue
        if not output:
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            related, timing_type = None, None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]*)"\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
            if related != "clk" or timing_type != "rising_edge":
                fail(f"{pin} has an arc of type {timing_type} from {related}, not a rising_edge arc from clk")
            continue
        match = re.match(r"\s*cell_(rise|fall)\((\w+)\)\s*\{", line)
        if match:
            if related != "clk" or timing_type != "rising_edge":
                fail(f"{pin} has a cell_{match.group(1)} table outside a rising_edge arc from clk")
            table, index = match.group(1), None
            continue
        if table is None:
            continue
        match = re.match(r'\s*index_1\("([^"]*)"\)\s*;', line)
        if match:
            index = numbers(match.group(1), f"{view_path}:{number + 1}")
            continue
        match = re.match(r'(\s*)values\("([^"]*)"\)\s*;', line)
        if not match:
            continue
        if index is None:
            fail(f"{pin} cell_{table} has no load index")
        model = numbers(match.group(2), f"{view_path}:{number + 1}")
        if len(model) != len(index):
            fail(f"{pin} cell_{table} has {len(model)} values over {len(index)} loads")
        measured = sorted(load for (port, edge, load) in window if port == pin and edge == table and load > 0)
        if (pin, table, 0.0) not in window:
            fail(f"{pin} cell_{table} has no measurement without a port load")
        if measured != sorted(index):
            fail(f"{pin} cell_{table}: the view's loads {index} differ from the measured loads {measured}")
        if (pin, table) in arcs:
            fail(f"{pin} has two cell_{table} tables from clk")

        # Check the model's own arrival, at the net's own capacitance
        earliest, latest = window[(pin, table, 0.0)]
        own = interpolate(index, model, net_caps[pin])
        if not earliest <= own <= latest:
            fail(f"{pin} {table}: the model has {own:.3f} ps at the net's own {net_caps[pin]:g} fF, outside the "
                 f"derated window {earliest:.3f} to {latest:.3f} ps without a port load")
        margin = min(own - earliest, latest - own)
        if closest is None or margin < closest[0]:
            closest = (margin, pin, table, net_caps[pin])

        # Check the model against each load's window
        # The model counts each index load as the whole net's, without the
        # tile's own port wire, so only its latest side is held at every load.
        values = []
        for load, value in zip(index, model):
            earliest, latest = window[(pin, table, load)]
            if value > latest:
                fail(f"{pin} {table} at {load:g} fF: the model has {value:.3f} ps, outside the derated window "
                     f"{earliest:.3f} to {latest:.3f} ps")
            if value < earliest:
                below_count += 1
                if below is None or earliest - value > below[0]:
                    below = (earliest - value, pin, table, load)
            ratio = math.sqrt(latest / earliest)
            ratios.append((ratio, pin, table, load))
            values.append(math.sqrt(latest * earliest))
        arcs[(pin, table)] = (index, model, values)
        lines[number] = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");'
        table = None
    measured = {(port, edge) for (port, edge, _) in window}
    missing = sorted(measured - set(arcs))
    if missing:
        fail(f"{len(missing)} measured outputs and edges have no clk arc in {view_path}, first {missing[0]}")
    if not arcs:
        fail(f"{view_path} has no clk arc")
    return lines, arcs, max(ratios), closest, (below_count, below)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("view")
    parser.add_argument("arcs")
    parser.add_argument("output")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--port", action="append", default=[], help="print this output's figures")
    args = parser.parse_args()

    window, net_caps = read_arcs(args.arcs)
    lines, arcs, (ratio, pin, edge, load), closest, (below_count, below) = patch(args.view, window, net_caps)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    # Report the corner
    outputs = len({port for port, _ in arcs})
    print(f"view_arcs: {args.corner}: {outputs} outputs, {sum(1 for key in window if key[2] > 0)} arcs at each edge and load, "
          f"set to the geometric mean of the derated window")
    print(f"view_arcs: {args.corner}: the model's own arrival lies inside every window without a port load, "
          f"closest to an edge by {closest[0]:.3f} ps ({closest[1]} {closest[2]} at {closest[3]:g} fF)")
    if below_count:
        print(f"view_arcs: {args.corner}: the model stands below the earliest derated arrival at {below_count} "
              f"index loads, by up to {below[0]:.3f} ps ({below[1]} {below[2]} at {below[3]:g} fF)")
    print(f"view_arcs: {args.corner}: largest ratio {ratio:.5f} ({pin} {edge} at {load:g} fF)")
    for port in args.port:
        for table in ("rise", "fall"):
            if (port, table) not in arcs:
                fail(f"{port} has no {table} arc to print")
            index, model, values = arcs[(port, table)]
            for at, raw, value in zip(index, model, values):
                earliest, latest = window[(port, table, at)]
                print(f"view_arcs: {args.corner}: {port} {table} at {at:g} fF: model {raw:.3f} ps, "
                      f"earliest {earliest:.3f} ps, latest {latest:.3f} ps, arc {value:.3f} ps")

    # Write the corner's largest ratio for tile_derate.py
    with open(args.result, "w") as handle:
        handle.write(f"# Generated by scripts/view_arcs.py from {args.arcs}\n")
        handle.write(f"corner\t{args.corner}\n")
        handle.write(f"ratio\t{ratio:.6f}\n")
        handle.write(f"port\t{pin}\n")
        handle.write(f"edge\t{edge}\n")
        handle.write(f"load\t{load:g}\n")
    print(f"view_arcs: wrote {args.output} and {args.result}")


if __name__ == "__main__":
    main()
