# hubli_scc clock gate cloning

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow/scc_tile")
from clock_gates import centre, split  # noqa: E402

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/hubli_scc/config.tcl")
design.readDb(os.environ["STAGE_INPUT"])
block = design.getBlock()
master = block.getDataBase().findMaster(tcl("set gate_cell"))
limit = int(tcl("set gate_fanout"))
span = int(float(tcl("set gate_span")) * block.getDbUnitsPerMicron())

# Give each compact group of a gate's flops a gate of its own
# The tree builder puts a gate on the upper tree and builds a subtree of
# about 200 ps below it, so the enable, which comes from resp_ready or
# stim_valid within the port budget, had 200 ps less than a period. A clone
# beside its flops drives them directly.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
clones = 0
for gate in gates:
    gclk = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in gclk.getITerms() if iterm.getInst() != gate]
    groups = split(sinks, limit, span)
    for index, group in enumerate(groups):
        if index == 0:
            clone, net = gate, gclk
        else:
            clone = odb.dbInst_create(block, master, f"{gate.getName()}_clone{index}")
            for pin in ("CLK", "ENA", "SE"):
                clone.findITerm(pin).connect(gate.findITerm(pin).getNet())
            net = odb.dbNet_create(block, f"{gclk.getName()}_clone{index}")
            net.setSigType("CLOCK")
            clone.findITerm("GCLK").connect(net)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(net)
            clones += 1
        xs = [centre(iterm.getInst())[0] for iterm in group]
        ys = [centre(iterm.getInst())[1] for iterm in group]
        clone.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        clone.setPlacementStatus("PLACED")
    gate.swapMaster(master)
    print(f"clock gates: {gate.getName()} drove {len(sinks)} flops, now {len(groups)} gates")
print(f"clock gates: {clones} clones added, {len(gates) + clones} gates of {master.getName()}")

design.writeDb(os.path.join(tcl("set build_dir"), "5_gates.odb"))
print("clock gates written")
