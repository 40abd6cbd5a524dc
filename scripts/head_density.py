# Report of the top's head: cell area and signal pins per bin, and the
# spread of each FIFO bit's entry flops
#
# A report, not a check: it prints what it reads and judges nothing. It
# stops with an error when the database holds no head cells or no FIFO
# flops, so that an empty table is never taken for a good one.
#
#   openroad -python -no_splash -exit scripts/head_density.py DB [--bin-x 3] [--bin-y 5] [--east 33]

import argparse
import collections
import re
import statistics
import sys

sys.path.insert(0, "scripts")
from hier_common import Checks, is_physical_only, open_block, um  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("database", help="top database")
parser.add_argument("--bin-x", type=float, default=3.0, help="bin width in um")
parser.add_argument("--bin-y", type=float, default=5.0, help="bin height in um")
parser.add_argument("--east", type=float, default=33.0, help="east end of the window in um from the die's west edge")
args = parser.parse_args()
checks = Checks("head_density")
design, block = open_block(args.database, checks)

area = collections.Counter()
pins = collections.Counter()
fifo = collections.defaultdict(list)
die = block.getDieArea()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical_only(master):
        continue
    box = inst.getBBox()
    x = um((box.xMin() + box.xMax()) / 2 - die.xMin(), block)
    y = um((box.yMin() + box.yMax()) / 2 - die.yMin(), block)
    match = re.match(r"u_resp_merge\.fifo_word_inverted\[(\d+)\]", inst.getName().replace("\\", ""))
    if match:
        fifo[int(match.group(1)) % 256].append((x, y))
    if x > args.east:
        continue
    key = (int(x // args.bin_x), int(y // args.bin_y))
    area[key] += um(master.getWidth(), block) * um(master.getHeight(), block)
    pins[key] += sum(1 for iterm in inst.getITerms()
                     if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
if not area:
    checks.stop(f"no cells west of x = {args.east} um")
if not fifo:
    checks.stop("no FIFO entry flops (u_resp_merge.fifo_word_inverted)")

bin_area = args.bin_x * args.bin_y
columns = int(args.east // args.bin_x) + 1
rows = int(um(die.dy(), block) // args.bin_y) + 1
print(f"head_density: {args.database}")
print(f"head_density: bins of {args.bin_x} x {args.bin_y} um, x from 0 to {args.east} um, north row first")
print("head_density: cell area in % of the bin")
for row in range(rows - 1, -1, -1):
    print(f"{row * args.bin_y:6.1f} " + " ".join(f"{100 * area[(col, row)] / bin_area:4.0f}" for col in range(columns)))
print("head_density: signal pins per um2")
for row in range(rows - 1, -1, -1):
    print(f"{row * args.bin_y:6.1f} " + " ".join(f"{pins[(col, row)] / bin_area:4.1f}" for col in range(columns)))
values = sorted(100 * value / bin_area for key, value in area.items() if key[0] < columns)
pin_values = sorted(value / bin_area for value in pins.values())
print(f"head_density: bins {len(values)}, cell area worst {values[-1]:.0f}%, "
      f"bins over 80%: {sum(1 for value in values if value > 80)}; pins per um2 worst {pin_values[-1]:.1f}, "
      f"bins over 15: {sum(1 for value in pin_values if value > 15)}")
widths = [max(p[0] for p in flops) - min(p[0] for p in flops) for flops in fifo.values()]
heights = [max(p[1] for p in flops) - min(p[1] for p in flops) for flops in fifo.values()]
print(f"head_density: FIFO bits {len(fifo)}, entry flops per bit {statistics.median(len(f) for f in fifo.values())}, "
      f"median spread {statistics.median(widths):.1f} x {statistics.median(heights):.1f} um, "
      f"widest {max(widths):.1f} um, tallest {max(heights):.1f} um")
