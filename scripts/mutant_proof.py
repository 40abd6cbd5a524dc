# Port equivalence proof of one tile mutation

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE_FILES = [
    "scc_clock_gate.sv", "scc_stream_rx.sv", "scc_mode_regs.sv", "scc_broadcast.sv", "scc_xmask.sv",
    "scc_compactor.sv", "scc_misr.sv", "scc_resp_tx.sv", "scc_tile.sv",
]
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
STATE_CELLS = {"$adff", "$sdff", "$aldff", "$dffsr", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre", "$dlatch",
               "$adlatch", "$sr", "$ff", "$mem", "$mem_v2"}

# Mutations, each one text change in one file of a copy of rtl/
MUTATIONS = {
    "marker": (
        "scc_compactor.sv",
        "capture_run_start <= chain_ce && chain_se && chain_run_start;",
        "capture_run_start <= !(chain_ce && chain_se && chain_run_start);",
        "run-start marker inverted (tile sign-off mutant 95)",
    ),
    "marker-lost": (
        "scc_compactor.sv",
        "assign mask_copy = capture_run_start;",
        "assign mask_copy = 1'b0;",
        "run-start marker stuck at 0, so that no mask is ever copied",
    ),
    "mode-copy": (
        "scc_stream_rx.sv",
        "assign mode_copy = shift_word && first_pending;",
        "assign mode_copy = 1'b1;",
        "mode code copy enable stuck at 1 (tile sign-off mutant 92)",
    ),
    "mode-copy-lost": (
        "scc_stream_rx.sv",
        "assign mode_copy = shift_word && first_pending;",
        "assign mode_copy = 1'b0;",
        "mode code copy enable stuck at 0, so that no loaded mapping ever acts",
    ),
    "xmask-reset": (
        "scc_xmask.sv",
        ".enable      (mask_copy || !rst_n),",
        ".enable      (mask_copy || (!rst_n && g != 3)),",
        "reset term of group 3's active mask gate lost (top sign-off mutant 102)",
    ),
}


def say(text):
    print(f"mutant_proof: {text}", flush=True)


def run(command, log, seconds, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def mutate(out, name):
    file_name, old, new, _ = MUTATIONS[name]
    for side in ("gold", "gate"):
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(out, side))
    path = os.path.join(out, "gate", file_name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"mutant_proof: FAIL the text to mutate is not found once in rtl/{file_name}")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    say(f"rtl/{file_name}: '{old}' becomes '{new}'")


# Turn every flop behind a clock gate into a flop with an enable on the
# tile clock. The gate's latch holds ENA or SE from the low phase, so a
# rising edge reaches the flop exactly when that value was high.
def ungate(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Take the flattened tile
    tops = []
    current = None
    for line in lines:
        if line.startswith("module "):
            current = [] if line == "module \\scc_tile" else None
            if current is not None:
                tops.append(current)
        if current is not None:
            current.append(line)
        if line == "end":
            current = None
    if len(tops) != 1:
        sys.exit("mutant_proof: FAIL no flattened scc_tile in " + source)
    body = tops[0]

    # Collect the cells
    cells = []
    index = 0
    while index < len(body):
        if body[index].startswith("  cell "):
            start = index
            while body[index] != "  end":
                index += 1
            cells.append((start, index))
        index += 1

    gates = {}
    for start, end in cells:
        kind = body[start].split()[1]
        if kind != "\\" + CLOCK_GATE:
            continue
        pins = {}
        for line in body[start + 1:end]:
            match = re.match(r"    connect \\(\w+) (.+)$", line)
            if match:
                pins[match.group(1)] = match.group(2)
        if pins.get("CLK") != "\\clk" or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            sys.exit(f"mutant_proof: FAIL clock gate {body[start]} is not on the tile clock")
        gates[pins["GCLK"]] = (start, end, pins)

    # Rewrite the gated flops and drop the gates
    drop = set()
    wires = []
    added = []
    converted = 0
    for number, (gated_clock, (start, end, pins)) in enumerate(sorted(gates.items())):
        enable = f"$proof_enable_{number}"
        wires.append(f"  wire {enable}")
        added += [
            f"  cell $or $proof_or_{number}",
            "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
            f"    connect \\A {pins['ENA']}", f"    connect \\B {pins['SE']}", f"    connect \\Y {enable}",
            "  end",
        ]
        first = start
        while body[first - 1].startswith("  attribute "):
            first -= 1
        drop.update(range(first, end + 1))
        for cell_start, cell_end in cells:
            if cell_start == start:
                continue
            cell = body[cell_start:cell_end + 1]
            uses = [line for line in cell if line.endswith(" " + gated_clock) or (" " + gated_clock + " ") in line]
            if not uses:
                continue
            if not cell[0].startswith("  cell $dff ") or uses != [f"    connect \\CLK {gated_clock}"] \
                    or "    parameter \\CLK_POLARITY 1" not in cell:
                sys.exit(f"mutant_proof: FAIL {gated_clock} feeds {cell[0].strip()} other than as a rising clock")
            body[cell_start] = cell[0].replace("  cell $dff ", "  cell $dffe ")
            for offset, line in enumerate(cell):
                if line == f"    connect \\CLK {gated_clock}":
                    body[cell_start + offset] = "    connect \\CLK \\clk\n    parameter \\EN_POLARITY 1\n" \
                                                f"    connect \\EN {enable}"
            converted += 1
    for line in body:
        for gated_clock in gates:
            if line.startswith("  connect ") and gated_clock in line.split():
                sys.exit(f"mutant_proof: FAIL {gated_clock} is joined to another net")

    # Check that one clock is left, so that each model step is one clock cycle
    for cell_start, cell_end in cells:
        kind = body[cell_start].split()[1]
        if kind in ("$dff", "$dffe"):
            text = "\n".join(body[cell_start:cell_end + 1]).split("\n")
            if "    connect \\CLK \\clk" not in text:
                sys.exit(f"mutant_proof: FAIL {body[cell_start].strip()} is not on the tile clock")
        elif kind in STATE_CELLS:
            sys.exit(f"mutant_proof: FAIL {body[cell_start].strip()} is a kind of state the proof does not model")

    # Bring the marker's copy state out for the proof's lemma
    last_port = max(int(re.search(r" (?:input|output) (\d+) ", line).group(1))
                    for line in body if re.match(r"  wire .*(input|output) \d+ ", line))
    groups = " ".join(f"\\u_xmask.group[{g}].active" for g in reversed(range(32)))
    wires += [f"  wire output {last_port + 1} \\probe_capture_valid",
              f"  wire width 512 output {last_port + 2} \\probe_mask"]
    added += ["  connect \\probe_capture_valid \\u_compactor.capture_valid",
              f"  connect \\probe_mask {{ {groups} }}"]
    for name in ["\\u_compactor.capture_valid"] + [f"\\u_xmask.group[{g}].active" for g in range(32)]:
        if not any(line.startswith("  wire ") and line.endswith(" " + name) for line in body):
            sys.exit(f"mutant_proof: FAIL {name} is not in the flattened tile")

    kept = [line for number, line in enumerate(body) if number not in drop]
    kept = kept[:1] + wires + kept[1:-1] + added + [kept[-1]]
    with open(target, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return len(gates), converted


def prove(out, name, commands, seconds):
    log = os.path.join(out, f"{name}.log")
    say(f"{name}: yosys-abc {commands.format(seconds=seconds)}")
    start = time.time()
    code = run(["yosys-abc", "-c", commands.format(seconds=seconds)], log, seconds + 120, cwd=out)
    with open(log) as handle:
        text = handle.read()
    took = time.time() - start
    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if code == 0 and failed:
        say(f"{name}: output {failed.group(1)} asserted in cycle {failed.group(2)} ({took:.0f} s)")
        return "failed", int(failed.group(2))
    if code == 0 and "Property proved." in text:
        invariant = re.search(r"Invariant F\[\d+\] : (\d+) clauses", text)
        say(f"{name}: proved, inductive invariant of {invariant.group(1) if invariant else '?'} clauses ({took:.0f} s)")
        return "proved", None
    say(f"{name}: undecided after {took:.0f} s ({log})")
    return "undecided", None


# Behaviour of the kit's clock gate: a latch open while CLK is low, then an AND
GATE_MODEL = f"""module {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
"""


# Replay a counterexample on both copies of the RTL in Verilator, from zeros
def replay(out, ports, last):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports
               if direction == "output" and not name.startswith("probe_")]
    index = {}
    with open(os.path.join(out, "ports.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "input":
                index[(fields[3], int(fields[2]))] = int(fields[1])
    with open(os.path.join(out, "counterexample.aiw")) as handle:
        frames = [line.strip() for line in handle if line.strip() and not line.startswith("#")][1:]
    if len(frames) != last + 1:
        sys.exit(f"mutant_proof: FAIL the counterexample has {len(frames)} frames, not {last + 1}")

    # Write one line of input bits per cycle, scan_en low where the model tied it
    total = sum(width for width, name in inputs)
    with open(os.path.join(out, "replay.mem"), "w") as handle:
        for frame in frames:
            bits = []
            for width, name in inputs:
                for bit in reversed(range(width)):
                    position = index.get((name, bit))
                    bits.append(frame[position] if position is not None else "0")
            handle.write("".join(bits) + "\n")
    lines = ["`timescale 1ns/1ps", "module replay_tb;"]
    lines += [f"  logic [{width - 1}:0] {name} = '0;" for width, name in inputs]
    lines += [f"  logic [{width - 1}:0] {name};" for width, name in outputs]
    lines += [f"  logic [{total - 1}:0] frames [0:{last}];", ""]
    connections = ", ".join(f".{name}({name})" for width, name in inputs + outputs)
    lines += [f"  scc_tile dut ({connections});", ""]
    lines += ["  initial begin", '    $readmemb("replay.mem", frames);', f"    for (int k = 0; k <= {last}; k++) begin",
              f"      {{{', '.join(name for width, name in inputs)}}} = frames[k];", "      clk = 1'b0;", "      #1;"]
    report = " ".join(f"{name}=%h" for width, name in outputs)
    lines += [f'      $display("replay: cycle %0d {report}", k, {", ".join(name for width, name in outputs)});',
              "      #4;", "      clk = 1'b1;", "      #5;", "    end", "    $finish;", "  end", "endmodule", ""]
    with open(os.path.join(out, "replay_tb.sv"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(out, "replay_gate_model.sv"), "w") as handle:
        handle.write(GATE_MODEL)

    # Build and run each side
    traces = {}
    for side in ("gold", "gate"):
        build = os.path.join(out, f"replay_{side}")
        files = [os.path.join(out, side, name) for name in TILE_FILES]
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--x-initial", "0", "--x-assign", "0",
                   "--build-jobs", "2", "--top-module", "replay_tb", "--Mdir", build, "-o", "replay",
                   os.path.join(out, "replay_tb.sv"), os.path.join(out, "replay_gate_model.sv")] + files
        if run(command, os.path.join(out, f"replay_{side}_build.log"), 900) != 0:
            sys.exit(f"mutant_proof: FAIL Verilator could not build the {side} replay")
        log = os.path.join(out, f"replay_{side}.log")
        if run([os.path.join(build, "replay")], log, 300, cwd=out) != 0:
            sys.exit(f"mutant_proof: FAIL the {side} replay did not finish")
        with open(log) as handle:
            traces[side] = [line.split()[3:] for line in handle if line.startswith("replay: cycle")]
    if len(traces["gold"]) != last + 1 or len(traces["gate"]) != last + 1:
        sys.exit("mutant_proof: FAIL the replays did not print every cycle")

    # Find the first port that differs
    for cycle, (gold, gate) in enumerate(zip(traces["gold"], traces["gate"])):
        for gold_field, gate_field in zip(gold, gate):
            if gold_field != gate_field:
                say(f"replay: cycle {cycle} gold {gold_field}, mutated {gate_field.split('=')[1]}")
                return gold_field.split("=")[0], cycle
    sys.exit("mutant_proof: FAIL the counterexample does not change a port in simulation, so the model is wrong")


def tile_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"  wire (?:width (\d+) )?(input|output) (\d+) \\(\w+)$", line.rstrip())
            if match:
                ports.append((int(match.group(3)), match.group(2), int(match.group(1) or 1), match.group(4)))
    return [port[1:] for port in sorted(ports)]


def write_harness(path, ports, scan_enable):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports
               if direction == "output" and not name.startswith("probe_")]
    lines = ["module proof ("]
    lines += [f"  input [{width - 1}:0] {name}," for width, name in inputs
              if not (name == "scan_en" and scan_enable == "low")]
    lines += ["  output ports_differ,", "  output lemma_broken,", "  output [511:0] mask_differ", ");", ""]
    if scan_enable == "low":
        lines += ["  wire scan_en = 1'b0;", ""]
    for side in ("gold", "gate"):
        lines += [f"  wire [{width - 1}:0] {side}_{name};" for direction, width, name in ports if direction == "output"]
        connections = [f".{name}({name})" for width, name in inputs]
        connections += [f".{name}({side}_{name})" for direction, width, name in ports if direction == "output"]
        lines += [f"  {side} u_{side} ({', '.join(connections)});", ""]
    gold = ", ".join(f"gold_{name}" for width, name in outputs)
    gate = ", ".join(f"gate_{name}" for width, name in outputs)
    lines += [f"  assign ports_differ = {{{gold}}} != {{{gate}}};",
              "  assign lemma_broken = gold_probe_capture_valid && gold_probe_mask != gate_probe_mask;",
              "  assign mask_differ = {512{gold_probe_capture_valid}} & (gold_probe_mask ^ gate_probe_mask);",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Prove that one mutation of the tile changes no port.")
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-enable", choices=["low", "free"], default="low")
    parser.add_argument("--seconds", type=int, default=3600, help="time limit of each proof step")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    say(f"{args.mutation}: {MUTATIONS[args.mutation][3]}, scan_en {args.scan_enable}")
    mutate(out, args.mutation)

    # Elaborate and flatten each side with the clock gate as a black box
    with open(os.path.join(out, "clock_gate.v"), "w") as handle:
        handle.write(f"(* blackbox *)\nmodule {CLOCK_GATE} (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    for side in ("gold", "gate"):
        files = " ".join(os.path.join(out, side, name) for name in TILE_FILES)
        script = (f"read_verilog {out}/clock_gate.v; read_slang --top scc_tile {files}; hierarchy -top scc_tile; "
                  f"proc; flatten; opt_clean -purge; write_rtlil {out}/{side}_gated.il")
        if run(["yosys", "-q", "-p", script], os.path.join(out, f"{side}_read.log"), 600) != 0:
            sys.exit(f"mutant_proof: FAIL yosys could not read the {side} RTL ({out}/{side}_read.log)")
        gates, flops = ungate(os.path.join(out, f"{side}_gated.il"), os.path.join(out, f"{side}.il"))
        say(f"{side}: {gates} clock gates turned into enables of {flops} flops")

    # Harness of both sides: port difference, and the mask lemma at every R1 capture
    ports = tile_ports(os.path.join(out, "gold.il"))
    write_harness(os.path.join(out, "harness.v"), ports, args.scan_enable)

    # Write one model for the lemma and one for the ports under the lemma
    script = [f"read_rtlil {out}/gold.il", "rename scc_tile gold", f"read_rtlil {out}/gate.il", "rename scc_tile gate",
              f"read_verilog {out}/harness.v", "hierarchy -top proof", "flatten", "setundef -zero -init",
              "opt -fast", "design -save proof_base"]
    for model, dropped in (("lemma", "proof/ports_differ proof/lemma_broken"), ("ports", "proof/mask_differ")):
        script += ["design -load proof_base", f"delete -port {dropped}", "opt_clean", "dffunmap",
                   "formalff -clk2ff", "techmap", "opt -fast", "abc -g AND", "opt_clean", "stat",
                   f"write_aiger -zinit -map {out}/{model}.map {out}/{model}.aig"]
    if run(["yosys", "-p", "; ".join(script)], os.path.join(out, "models.log"), 900) != 0:
        sys.exit(f"mutant_proof: FAIL yosys could not build the proof models ({out}/models.log)")
    for model, names in (("lemma", ["mask_differ"]), ("ports", ["ports_differ", "lemma_broken"])):
        with open(os.path.join(out, f"{model}.map")) as handle:
            order = [line.split()[3] for line in handle if line.startswith("output ")]
        if sorted(set(order), key=order.index) != names:
            sys.exit(f"mutant_proof: FAIL the {model} model's outputs are {sorted(set(order))}, not {names}")
        with open(os.path.join(out, f"{model}.aig"), "rb") as handle:
            header = handle.readline().decode().split()
        say(f"{model} model: {header[2]} inputs, {header[3]} flops, {header[4]} outputs, {header[5]} AND gates")

    # Prove the lemma, then the ports with the lemma as a constraint
    lemma = prove(out, "lemma", "read_aiger lemma.aig; strash; &get; &scorr; &put; pdr -T {seconds}", args.seconds)
    if lemma[0] == "proved":
        ports = prove(out, "ports", "read_aiger ports.aig; strash; &get; &scorr; &put; constr -N 1; fold; "
                      "pdr -T {seconds}; write_cex -a counterexample.aiw", args.seconds)
    else:
        say(f"the lemma is {lemma[0]}, so the ports are searched without it")
        ports = prove(out, "ports_alone", "read_aiger ports.aig; strash; &get; &cone -O 0 -a; &scorr; &put; "
                      "pdr -T {seconds}; write_cex -a counterexample.aiw", args.seconds)

    # Pass only on a proof; a counterexample must also show in simulation.
    # Where the lemma is not proved the ports are searched without it, and
    # their proof alone is the stronger claim.
    if ports[0] == "proved":
        say(f"PROVED: {args.mutation} changes no port of scc_tile from a start of zeros, for every input sequence"
            + (" with scan_en low" if args.scan_enable == "low" else "")
            + ("" if lemma[0] == "proved" else " (ports proved without the mask lemma, which was " + lemma[0] + ")"))
        return
    if ports[0] == "failed":
        say(f"counterexample: the ports differ in cycle {ports[1]} of the model, replayed on the RTL")
        port, cycle = replay(out, tile_ports(os.path.join(out, "gold.il")), ports[1])
        say(f"FAIL COUNTEREXAMPLE: {args.mutation} changes {port} of scc_tile in cycle {cycle}")
    else:
        say(f"FAIL UNDECIDED: lemma {lemma[0]}, ports {ports[0]}")
    sys.exit(1)


if __name__ == "__main__":
    main()
