# hubli_scc head packing

import os
import re

from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/hubli_scc/load.tcl")
tcl("read_sdc $func_sdc")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Find S1, R6, the FIFO entries and their clock gates
# Every FIFO word is written from the R5 registers of all four columns, so
# the placer pulls the entries east along the spine over column 0, and
# their read wires back to R6 then overflow the spine's horizontal tracks.
head_flops = re.compile(r"u_resp_merge\.(fifo_word|resp_data|head_select|read_after|write_select|g_entry|u_head_gate)"
                        r"|u_stim_split\.(head_data|u_head_gate)")
packed = [inst for inst in block.getInsts() if head_flops.match(inst.getName().replace("\\", ""))]
print(f"head pack: {len(packed)} cells to pack")

# Keep every fab_clk register in the head as well
# The AHB port and the fabric side of the signature crossing run on
# fab_clk, whose tree serves the head. In run 22 the placer pulled four of
# them (u_cdc.sig_send_index[0..2] and u_cdc.u_sig_ack_sync.stage1) into
# the spine at x = 151 to 215 um: fab_clk then spread 118.7 ps among its
# own 62 registers at SS, and the delay buffers beside them set the top's
# own IR peak. Each joins the pack as a group of its own.
fab_net = block.findNet("fab_clk")
fab_flops = [] if fab_net is None else \
    [iterm.getInst() for iterm in fab_net.getITerms() if iterm.getMTerm().getName() == "CLK"]
packed_names = {inst.getName() for inst in packed}
packed.extend(inst for inst in fab_flops if inst.getName() not in packed_names)
print(f"head pack: {len(fab_flops)} fab_clk registers among them")

# Collect the free sites of the head rows, west port buffers and taps aside
tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
head_east = min(box.xMin() for box in tiles) - int(float(tcl("set tile_halo")) * dbu)
rows = sorted((row for row in block.getRows() if row.getBBox().xMin() < head_east),
              key=lambda row: -row.getBBox().yMin())
site_width = rows[0].getSite().getWidth()
fixed = {}
for inst in block.getInsts():
    if inst.isFixed() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        fixed.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))

# Gather the cells of one bit into one group
# The read multiplexer of FIFO bit b takes the 13 entry flops of bit b and
# feeds the R6 flop of bit b. In run 20 the pack spread each bit's flops
# over the whole head width (median 24.3 x 10.0 um), so the placer put
# every bit's multiplexer near the head's centre line: the cells at x = 12
# to 18 um stood at 70 to 113% of the row area with up to 22 pins per um2,
# and the router's markers stayed there. Each bit's entry flops and its R6
# flop form one group here, and each S1 bit one group of its own.
def group_key(inst):
    name = inst.getName().replace("\\", "")
    match = re.match(r"u_resp_merge\.fifo_word_inverted\[(\d+)\]", name)
    if match:
        return ("response", int(match.group(1)) % 256)
    match = re.match(r"u_resp_merge\.resp_data_inverted\[(\d+)\]", name)
    if match:
        return ("response", int(match.group(1)))
    match = re.match(r"u_stim_split\.head_data\[(\d+)\]", name)
    if match:
        return ("stimulus", int(match.group(1)))
    return ("single", name)


groups = {}
for inst in packed:
    groups.setdefault(group_key(inst), []).append(inst)
response_groups = sum(1 for key in groups if key[0] == "response")
print(f"head pack: {len(groups)} groups, {response_groups} FIFO bits")


# Order the groups from north to south as the placer stacked them
def mean(values):
    return sum(values) / len(values)


ordered = sorted(groups.values(),
                 key=lambda members: (-mean([inst.getLocation()[1] for inst in members]),
                                      mean([inst.getLocation()[0] for inst in members])))
for members in ordered:
    members.sort(key=lambda inst: inst.getName())
packed = [inst for members in ordered for inst in members]

# Spread the cells over the head rows in bands of rows
# Within a band the slots run column by column, so that the 14 flops of a
# FIFO bit, taking every second or third slot, fill about 3 x 3 um. The
# gaps take the read multiplexers, which the placer puts back around the
# packed cells in its second pass. The bands run from north to south.
band_rows = int(tcl("set head_pack_band_rows"))
pitch = block.getDataBase().findMaster("SDFHx1_ASAP7_75t_R").getWidth()
slots = []
for first in range(0, len(rows), band_rows):
    band = []
    for row in rows[first:first + band_rows]:
        box = row.getBBox()
        taken = fixed.get(box.yMin(), [])
        for x in range(box.xMin(), min(box.xMax(), head_east) - pitch + 1, pitch):
            if not any(start < x + pitch and x < end for start, end in taken):
                band.append((row, x))
    band.sort(key=lambda slot: (slot[1], -slot[0].getBBox().yMin()))
    slots.extend(band)
if len(slots) < len(packed):
    raise SystemExit(f"head pack: {len(slots)} slots for {len(packed)} cells")
step = len(slots) / len(packed)
for index, inst in enumerate(packed):
    row, x = slots[int(index * step)]
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("FIRM")
print(f"head pack: {len(packed)} cells in {len(slots)} slots of {len(rows)} rows")

# Place the rest again around them, then free them for legalization
tcl("global_placement -timing_driven -routability_driven -density $place_density")
for inst in packed:
    inst.setPlacementStatus("PLACED")

design.writeDb(os.path.join(tcl("set build_dir"), "5_head_pack.odb"))
print("head pack written")
