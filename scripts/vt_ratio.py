"""Delay of the chain_so pad masters at SS and FF in each Vt, from the kit's
Liberty tables, and what a ps of FF delay adds to an input's window.

The window of a chain_so input is setup at SS plus 2.2 times hold at FF
(runs/top_26c_track.rst). With the 5% derates a pad's delay d counts into it
as 2.09 d(FF) - 1.05 d(SS). Each figure is the mean of rise and fall at the
table's second index: 10 ps of input slew and the second load point (0.72 fF
for the HB cells, 2.88 fF for BUFx2, 5.76 fF for BUFx4 and BUFx6f).

Usage: python3 scripts/vt_ratio.py  (reads $FLOW_HOME/platforms/asap7/lib/NLDM)
"""
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELLS = ("BUFx2", "BUFx4", "BUFx6f", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")


def library(vt, corner):
    names = [n for n in os.listdir(LIB_DIR) if n.startswith(f"asap7sc7p5t_INVBUF_{vt}_{corner}_")]
    if len(names) != 1:
        sys.exit(f"FAIL no single INVBUF {vt} {corner} library in {LIB_DIR}: {names}")
    with gzip.open(os.path.join(LIB_DIR, names[0]), "rt") as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        sys.exit(f"FAIL {names[0]} is not in ps")
    return text


def table_point(text):
    rows = re.search(r'values\s*\((.*?)\)\s*;', text, re.S).group(1)
    return float(re.findall(r'"([^"]*)"', rows)[1].split(",")[1])


def delay(text, cell):
    start = re.search(rf'\n\s*cell\s*\(\s*"?{cell}"?\s*\)', text)
    if start is None:
        sys.exit(f"FAIL no cell {cell}")
    body = text[start.end():start.end() + 200000]
    body = body[re.search(r'pin\s*\(\s*"?Y"?\s*\)', body).end():]
    rise = re.search(r'cell_rise\s*\(\w+\)\s*\{(.*?)\}', body, re.S).group(1)
    fall = re.search(r'cell_fall\s*\(\w+\)\s*\{(.*?)\}', body, re.S).group(1)
    return (table_point(rise) + table_point(fall)) / 2


print(f"{'master':24s} {'SS ps':>7s} {'FF ps':>7s} {'SS/FF':>6s} {'window/ps FF':>13s}")
for vt, tag in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
    slow, fast = library(vt, "SS"), library(vt, "FF")
    for cell in CELLS:
        name = f"{cell}_ASAP7_75t_{tag}"
        ss, ff = delay(slow, name), delay(fast, name)
        print(f"{name:24s} {ss:7.1f} {ff:7.1f} {ss / ff:6.2f} {(2.09 * ff - 1.05 * ss) / ff:13.2f}")
