"""Derive the tile's chain and signature budgets from the top's timing.

Usage: chain_budgets.py TILE_SDC_DIR OUTPUT TABLE...

Each TABLE is written by scripts/chain_budgets.tcl: the worst setup and
hold slack through every budgeted tile port, at the tile (level scc_tile)
or at each tile instance of the top (level hubli_scc), for one mode and
corner. For one port the part of the path inside the tile is the same at
both levels, so the budget that the top imposes is

    max: B_max + tile setup slack - top setup slack
    min: B_min + top hold slack - tile hold slack

with B the tile's present budget, read from constraints/scc_tile_MODE.sdc.
OUTPUT gets one row per mode, corner, port group and tile, and the worst
over them; a port without a slack at either level is counted, not used.
Anything unreadable fails.
"""

import csv
import fnmatch
import re
import sys
from collections import defaultdict

GROUPS = {
    "chain_so": ["chain_so*"],
    "chain_out": ["chain_si*", "chain_ce", "chain_se"],
    "sig": ["sig_*"],
}


def fail(message):
    print(f"chain_budgets: FAIL {message}")
    sys.exit(1)


def read_budgets(path):
    """Port pattern lists with their max and min delays, in SDC order."""
    variables = {}
    budgets = []
    setter = re.compile(r"^set\s+(\w+)\s+\[(get_ports\s+(\{[^}]*\}|\S+)|all_inputs -no_clocks|all_outputs)\]")
    delay = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[\d.]+)\s+(.+)$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = setter.match(line)
            if match:
                if match.group(3):
                    variables[match.group(1)] = match.group(3).strip("{}").split()
                else:
                    variables[match.group(1)] = ["*"]
                continue
            match = delay.match(line)
            if not match:
                continue
            target = match.group(4).strip()
            if target.startswith("$"):
                if target[1:] not in variables:
                    fail(f"{path}: {target} is not a port list")
                patterns = variables[target[1:]]
            else:
                inner = re.match(r"^\[get_ports\s+(\{[^}]*\}|\S+)\]$", target)
                if not inner:
                    fail(f"{path}: cannot read the target of '{line}'")
                patterns = inner.group(1).strip("{}").split()
            budgets.append((patterns, match.group(1), match.group(2), float(match.group(3))))
    if not budgets:
        fail(f"{path} has no port delay")
    return budgets


def budget(budgets, port, side):
    base = re.sub(r"\[\d+\]$", "", port)
    kind = "input" if group_of(port) == "chain_so" else "output"
    value = None
    for patterns, direction, which, amount in budgets:
        if direction == kind and which == side and any(fnmatch.fnmatchcase(port, p) or fnmatch.fnmatchcase(base, p) for p in patterns):
            value = amount
    if value is None:
        fail(f"no {side} budget for {port}")
    return value


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for group, patterns in GROUPS.items():
        if any(fnmatch.fnmatchcase(base, p) for p in patterns):
            return group
    fail(f"port {port} is in no group")


def number(text):
    return float(text) if text else None


def main():
    if len(sys.argv) < 4:
        fail(__doc__)
    sdc_dir, output, tables = sys.argv[1], sys.argv[2], sys.argv[3:]
    tile = {}
    top = defaultdict(dict)
    for path in tables:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            fail(f"{path} is empty")
        for row in rows:
            key = (row["mode"], row["corner"], row["port"])
            slacks = (number(row["setup"]), number(row["hold"]))
            if row["level"] == "scc_tile":
                tile[key] = slacks
            elif row["level"] == "hubli_scc":
                top[key][row["instance"]] = slacks
            else:
                fail(f"{path} names the level {row['level']}")
    budgets = {mode: read_budgets(f"{sdc_dir}/scc_tile_{mode}.sdc") for mode in {k[0] for k in top}}
    worst = {}
    missing = 0
    for (mode, corner, port), instances in top.items():
        if (mode, corner, port) not in tile:
            fail(f"no tile table for {mode} {corner} {port}")
        tile_setup, tile_hold = tile[(mode, corner, port)]
        group = group_of(port)
        for instance, (top_setup, top_hold) in instances.items():
            for side, tile_slack, top_slack in (("max", tile_setup, top_setup), ("min", tile_hold, top_hold)):
                if tile_slack is None or top_slack is None:
                    missing += 1
                    continue
                base = budget(budgets[mode], port, side)
                if side == "max":
                    value = base + tile_slack - top_slack
                else:
                    value = base + top_slack - tile_slack
                for scope in (instance, "all"):
                    key = (mode, corner, group, scope, side)
                    better = max if side == "max" else min
                    if key not in worst or better(value, worst[key][0]) != worst[key][0]:
                        worst[key] = (value, f"{instance}/{port}", base)
    with open(output, "w") as handle:
        handle.write("# Written by scripts/chain_budgets.py from the tables of scripts/chain_budgets.tcl\n")
        handle.write("mode\tcorner\tgroup\tscope\tside\tbudget_now\timposed\tport\n")
        for key in sorted(worst):
            value, where, base = worst[key]
            handle.write("\t".join([*key, f"{base:.0f}", f"{value:.1f}", where]) + "\n")
    for key in sorted(k for k in worst if k[3] == "all"):
        value, where, base = worst[key]
        print(f"chain_budgets: {key[0]} {key[1]} {key[2]} {key[4]}: now {base:.0f} ps, imposed {value:.1f} ps ({where})")
    print(f"chain_budgets: {missing} port and side pairs without a slack at one level")


if __name__ == "__main__":
    main()
