#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import subprocess
import sys
import threading
import time
import traceback

from check_common import Check

KIT_INFIX = "_ASAP7_75t_"
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
SHIFT_PERIOD_NS = 10.0
FLUSH_CYCLES = 128
TIMEOUT_S = 1800
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


class ShiftCheck(Check):
    """Adds a last line under the make target's name, which the sign-off run reads."""

    verdict = None

    def fail(self, message):
        print(f"{self.name}: FAIL {message}")
        if self.verdict:
            print(f"{self.verdict}: FAIL {message}")
        sys.exit(1)


check = ShiftCheck("scan_shift", TIMEOUT_S)
fail = check.fail
run = check.run


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def base_name(cell):
    return cell.partition(KIT_INFIX)[0]


def model_name(cell):
    """The kit's Verilog covers the R flavour only, and L and SL cells have the same function."""
    base, infix, flavour = cell.partition(KIT_INFIX)
    return f"{base}{KIT_INFIX}R" if infix and flavour in ("L", "SL") else cell


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(token):
    width, _, rest = token.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in text]


class Reader:
    def __init__(self, text):
        self.tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"netlist: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.number_range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    fail(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell, name = token, self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read())
        while reader.peek() is not None:
            if reader.peek() != "module":
                fail(f"netlist: unexpected '{reader.peek()}' in {path}")
            module = reader.module()
            modules[module.name] = module
    return modules


def kit_pins(model_dir, cells):
    """Pin directions of the kit cells, and the model files that define them."""
    files = sorted(name for name in os.listdir(model_dir) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    files.append("empty.v")
    pins, sources = {}, {}
    for name in files:
        with open(os.path.join(model_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            cell = match.group(1)
            if cell not in cells or cell in pins:
                continue
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            pins[cell] = directions
            sources[cell] = os.path.join(model_dir, name)
    missing = sorted(cells - set(pins))
    if missing:
        fail(f"no kit model for {', '.join(missing[:5])}")
    return pins, sorted(set(sources.values()))


# Flattening

class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def flatten(modules, top, pins):
    """Cells of the level with nets joined across the hierarchy, and the block instance that holds each cell."""
    flat = Flat()
    flat.owner = {}

    def net(prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def expand(module, prefix, owner):
        for left, right in module.assigns:
            flat.join(net(prefix, left), net(prefix, right))
        for cell, name, connections in module.instances:
            path = f"{prefix}{name}"
            if cell in modules:
                child = modules[cell]
                for pin, bits in connections.items():
                    inner = child.bits(pin)
                    if bits and len(bits) != len(inner):
                        fail(f"netlist: {path}.{pin} has {len(bits)} bits for a port of {len(inner)}")
                    for outer_bit, inner_bit in zip(bits, inner):
                        flat.join(net(prefix, outer_bit), f"{path}/{inner_bit}")
                expand(child, f"{path}/", owner or path)
            else:
                cell_pins = {}
                for pin, bits in connections.items():
                    if len(bits) > 1:
                        fail(f"netlist: {path}.{pin} of {cell} has {len(bits)} bits")
                    if bits:
                        cell_pins[pin] = net(prefix, bits[0])
                flat.cells.append((cell, path, cell_pins))
                flat.owner[path] = owner

    expand(modules[top], "", None)

    # Loads and drivers of every net
    loads, flat.drivers = {}, {}
    for cell, path, cell_pins in flat.cells:
        directions = pins[model_name(cell)]
        for pin, bit in cell_pins.items():
            root = flat.find(bit)
            if directions.get(pin) == "input":
                loads.setdefault(root, []).append((path, pin))
            elif directions.get(pin) == "output":
                flat.drivers.setdefault(root, []).append((path, pin))
            else:
                fail(f"netlist: {cell} has no pin {pin}")
    return flat, loads


# Chain tracing

class Broken(Exception):
    pass


def trace_chain(flat, loads, cells, output_ports, chain, on_chain):
    """Flops of one chain in shift order, with its inversions and buffers."""
    net = flat.find(f"scan_in[{chain}]")
    flops, inverters, buffers = [], 0, 0
    while True:

        # Follow buffers and inverters to the next scan input or scan_out
        hops, frontier = [], [(net, 0, 0)]
        while frontier:
            current, inverted, buffered = frontier.pop()
            for port in output_ports.get(current, []):
                if port.startswith("scan_out["):
                    hops.append(("port", port, inverted, buffered))
            for path, pin in loads.get(current, []):
                cell, pin_map = cells[path]
                base = base_name(cell)
                if SCAN_FLOP.match(base) and pin == "SI":
                    hops.append(("flop", path, inverted, buffered))
                elif (PASS_THROUGH.match(base) or INVERTING.match(base)) and pin == "A":
                    invert = 1 if INVERTING.match(base) else 0
                    frontier.append((flat.find(pin_map["Y"]), inverted + invert, buffered + 1 - invert))
        if len(hops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            targets = ", ".join(hop[1] for hop in hops[:4])
            raise Broken(f"chain {chain} has {len(hops)} scan hops after {where} ({len(flops)} flops so far)"
                         + (f": {targets}" if targets else ", so it is broken there"))
        kind, target, inverted, buffered = hops[0]
        inverters += inverted
        buffers += buffered
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise Broken(f"chain {chain} from scan_in[{chain}] ends at {target}")
            break
        if target in on_chain:
            raise Broken(f"chain {chain} reaches {target}, which chain {on_chain[target]} holds already")
        on_chain[target] = chain
        flops.append(target)
        cell, pin_map = cells[target]
        out_pin = "QN" if "QN" in pin_map else "Q"
        if out_pin == "QN":
            inverters += 1
        net = flat.find(pin_map[out_pin])
    return {"chain": chain, "flops": flops, "length": len(flops), "inversions": inverters,
            "buffers": buffers, "parity": inverters % 2}


def trace(flat, loads, cells, top, chains, quiet=False):
    """Every chain from scan_in to scan_out, each reported, and the broken ones listed."""
    output_ports = {}
    for port in top.ports:
        if top.directions.get(port) == "output":
            for bit in top.bits(port):
                output_ports.setdefault(flat.find(bit), []).append(bit)
    results, broken = [], []
    on_chain = {}
    for chain in range(chains):
        try:
            result = trace_chain(flat, loads, cells, output_ports, chain, on_chain)
        except Broken as error:
            print(f"scan_shift: FAIL {error}")
            broken.append(chain)
            continue
        results.append(result)
        if quiet:
            continue
        flops, inverters = result["length"], result["inversions"]
        print(f"scan_shift: chain {chain}: {flops} flops, {inverters} inversions "
              f"({flops} QN, {inverters - flops} inverters), {result['buffers']} buffers, "
              f"parity {'inverting' if result['parity'] else 'true'}")
    return results, on_chain, broken


def block_chains(modules, pins, name):
    """Chains of a block traced on its own netlist, as lists of flop names."""
    block = modules[name]
    if "scan_in" not in block.ranges:
        return []
    flat, loads = flatten(modules, name, pins)
    cells = {path: (cell, cell_pins) for cell, path, cell_pins in flat.cells}
    results, _, broken = trace(flat, loads, cells, block, len(block.bits("scan_in")), quiet=True)
    if broken:
        fail(f"{len(broken)} chains of {name} are broken on its own netlist")
    lengths = [result["length"] for result in results]
    print(f"scan_shift: {name} alone: {len(results)} chains of {min(lengths)} to {max(lengths)} flops")
    return [result["flops"] for result in results]


def split_by_block(result, owner, instances, own_chains):
    """The chain's runs of flops at the level and in each block, each block run matched to a whole block chain."""
    runs = []
    for flop in result["flops"]:
        holder = owner[flop]
        if runs and runs[-1][0] == holder:
            runs[-1][1].append(flop)
        else:
            runs.append((holder, [flop]))
    parts, errors = [], []
    for holder, flops in runs:
        if holder is None:
            parts.append((None, None, len(flops)))
            continue
        inner = [flop[len(holder) + 1:] for flop in flops]
        matches = [index for index, chain in enumerate(own_chains[instances[holder]]) if chain == inner]
        if len(matches) != 1:
            errors.append(f"chain {result['chain']} runs through {len(flops)} flops of {holder} "
                          f"({flops[0]} to {flops[-1]}) that are not one whole chain of {instances[holder]}")
        parts.append((holder, matches[0] if matches else None, len(flops)))
    return parts, errors


# Clock and scan enable sources

def input_ports(flat, top):
    ports = {}
    for port in top.ports:
        if top.directions.get(port) == "input":
            for bit in top.bits(port):
                ports[flat.find(bit)] = bit
    return ports


def source_port(flat, cells, ports, net, through_gates):
    """The input port that drives a net through buffers and inverters (and clock
    gates, for a clock), with the inversions on the way, or None and what
    drives the net instead."""
    inversions = 0
    for _ in range(1000):
        root = flat.find(net)
        if root in ports:
            return ports[root], inversions
        if root.startswith("1'b"):
            return None, f"constant {root}"
        drivers = flat.drivers.get(root, [])
        if len(drivers) != 1:
            return None, f"{len(drivers)} drivers on {root}"
        instance, pin = drivers[0]
        cell, pin_map = cells[instance]
        base = base_name(cell)
        if PASS_THROUGH.match(base) or INVERTING.match(base):
            inversions += 1 if INVERTING.match(base) else 0
            net = pin_map.get("A")
        elif through_gates and CLOCK_GATE.match(base) and pin == "GCLK":
            net = pin_map.get("CLK")
        else:
            return None, f"{instance} ({cell})"
        if net is None:
            return None, f"{instance} ({cell}) with an open input"
    return None, f"a loop through {root}"


def clock_domains(results, flat, cells, ports):
    """Clock domain of every chain, and the chains whose flops are clocked from more than one."""
    problems = []
    for result in results:
        domains = {}
        for flop in result["flops"]:
            clock = cells[flop][1].get("CLK")
            port, found = source_port(flat, cells, ports, clock, True) if clock else (None, "no net")
            if port is None:
                domain = f"none ({found})"
            else:
                domain = port + (" inverted" if found % 2 else "")
            domains.setdefault(domain, []).append(flop)
        result["clock"] = " and ".join(sorted(domains))
        if len(domains) > 1:
            counts = ", ".join(f"{len(flops)} on {domain} (first {flops[0]})"
                               for domain, flops in sorted(domains.items(), key=lambda item: -len(item[1])))
            problems.append(f"chain {result['chain']} crosses clock domains: {counts}")
        elif result["clock"].startswith("none"):
            problems.append(f"chain {result['chain']} is clocked by no clock port: {result['clock']}")
    return problems


def held_out_of_shift(flat, cells, ports, on_chain):
    """Scan flops and clock gates whose scan enable is not the scan_en port."""
    problems = []
    checked = {"flop": 0, "clock gate": 0}
    for path, (cell, pin_map) in sorted(cells.items()):
        base = base_name(cell)
        if SCAN_FLOP.match(base):
            kind = "flop"
        elif CLOCK_GATE.match(base):
            kind = "clock gate"
        else:
            continue
        checked[kind] += 1
        enable = pin_map.get("SE")
        port, found = source_port(flat, cells, ports, enable, False) if enable else (None, "no net")
        if port == "scan_en" and found % 2 == 0:
            continue
        where = f" (chain {on_chain[path]})" if path in on_chain else ""
        if port is None:
            problems.append(f"{kind} {path}{where} is held out of shift: its SE comes from {found}")
        else:
            problems.append(f"{kind} {path}{where} is held out of shift: its SE comes from {port} "
                            f"through {found} inverters")
    return checked, problems


# Bench

def write_bench(path, top, design, chains, cycles, pattern_file):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", []) if entry}
    lines = ["// Scan shift bench, written by scripts/scan_shift.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", "",
             "  reg clk = 1'b0;",
             f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{chains - 1}:0] scan_in = '0;",
             f"  wire [{chains - 1}:0] scan_out;",
             "  integer cycle;", ""]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in clocks:
            connections.append(f".{port}(clk)")
        elif port in resets:
            connections.append(f".{port}(1'b{0 if resets[port] == 'high' else 1})")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines += ["  );", "",
              "  // Sample scan_out before each edge, then drive the next scan_in bits",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      $display(\"scan_shift: sample %0d %b\", cycle, scan_out);",
              "      scan_in = pattern[cycle];",
              f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b1;",
              f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b0;",
              "    end",
              "    $display(\"scan_shift: done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def netlist_from_database(database, out):
    """Write the database's netlist with OpenROAD."""
    netlist = os.path.join(out, "netlist.v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
        os.path.join(out, "write_netlist.log"), f"write_verilog from {database}", timeout=600)
    if not os.path.isfile(netlist):
        fail(f"OpenROAD wrote no netlist from {database}")
    return netlist


def simulate(binary, log, cycles):
    """Run the bench, printing progress from its samples as they come."""
    command = ["vvp", "-n", binary]
    print(f"scan_shift: shift {cycles} cycles at scan_en high: {' '.join(command)}")
    started = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        fail("vvp is not installed")
    timer = threading.Timer(TIMEOUT_S, process.kill)
    timer.start()
    lines = []
    step = max(1, cycles // 8)
    for line in process.stdout:
        lines.append(line)
        match = re.match(r"scan_shift: sample (\d+) ", line)
        if match and int(match.group(1)) % step == step - 1:
            print(f"scan_shift: cycle {int(match.group(1)) + 1} of {cycles}, {time.monotonic() - started:.0f} s")
    process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    output = "".join(lines)
    with open(log, "w") as handle:
        handle.write(output)
    if timed_out:
        fail(f"the shift ran past {TIMEOUT_S} s")
    if process.returncode != 0:
        print(output[-3000:])
        fail(f"vvp exited with {process.returncode}, see {log}")
    print(f"scan_shift: {cycles} cycles simulated in {time.monotonic() - started:.0f} s")
    return output


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("source", help="database (.odb) or Verilog netlist of the level")
    parser.add_argument("--design", required=True, help="designs/NAME.json, for the top, clocks and resets")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of a block inside the level")
    parser.add_argument("--chains", type=int, required=True, help="scan chains at the level's ports")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--report", help="write the chain table here")
    parser.add_argument("--trace-only", action="store_true", help="trace and report the chains without simulating")
    parser.add_argument("--verdict", help="also print the result as a last line under this name")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    check.verdict = args.verdict
    os.makedirs(args.out, exist_ok=True)
    started = time.monotonic()

    def step(message):
        print(f"scan_shift: {message} ({time.monotonic() - started:.0f} s)")

    for path in [args.source, args.design] + args.netlist:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(args.design) as handle:
        design = json.load(handle)
    model_dir = check.kit_model_dir()

    # Read the netlist, writing it from the database first
    netlist = netlist_from_database(args.source, args.out) if args.source.endswith(".odb") else args.source
    modules = read_netlists(args.netlist + [netlist])
    if design["top"] not in modules:
        fail(f"no module {design['top']} in {netlist}")
    top = modules[design["top"]]
    used = {model_name(cell) for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
    pins, model_files = kit_pins(model_dir, used)
    step(f"{design['top']} read from {netlist} and {len(args.netlist)} block netlists, {len(used)} kit cells used")

    # Flatten the blocks into the level
    flat, loads = flatten(modules, design["top"], pins)
    cells = {path: (cell, cell_pins) for cell, path, cell_pins in flat.cells}
    scan_flops = sorted(path for path, (cell, _) in cells.items() if SCAN_FLOP.match(base_name(cell)))
    other_flops = sorted(path for path, (cell, _) in cells.items()
                         if re.match(r"^(DFF|DHL|DLL|ASYNC)", base_name(cell)))
    step(f"{len(cells)} cells flattened, {len(scan_flops)} scan flops, {len(other_flops)} flops without scan")
    if other_flops:
        fail(f"{len(other_flops)} flops are not scan flops, e.g. {other_flops[0]}")

    # Trace every chain from scan_in to scan_out
    scan_ports = len(top.bits("scan_in")) if "scan_in" in top.ports else 0
    if scan_ports != args.chains:
        fail(f"{design['top']} has {scan_ports} scan_in ports for {args.chains} chains")
    results, on_chain, broken = trace(flat, loads, cells, top, args.chains)
    step(f"{len(results)} of {args.chains} chains traced")

    # Find the clock of every chain and the scan enable of every flop and clock gate
    # These faults are listed here and judged after the shift, so that a
    # held flop is also seen in the simulation. A broken chain stops the
    # check before the shift.
    ports = input_ports(flat, top)
    problems = clock_domains(results, flat, cells, ports)
    enables, held = held_out_of_shift(flat, cells, ports, on_chain)
    problems += held
    domains = {}
    for result in results:
        domains.setdefault(result["clock"], []).append(result["chain"])
    for domain, chains in sorted(domains.items()):
        print(f"scan_shift: {count(len(chains), 'chain')} clocked by {domain}")
    step(f"scan enable of {enables['flop']} scan flops and {enables['clock gate']} clock gates traced, "
         f"{len(held)} held out of shift")
    if broken:
        for problem in problems:
            print(f"scan_shift: FAIL {problem}")
        fail(f"{len(broken)} of {args.chains} chains are broken: {', '.join(str(chain) for chain in broken)}")
    off_chain = [path for path in scan_flops if path not in on_chain]
    if off_chain:
        fail(f"{len(off_chain)} scan flops are on no chain, e.g. {off_chain[0]}")

    # Match every run through a block to one of the block's own chains
    instances = {name: cell for cell, name, _ in top.instances if cell in modules}
    own_chains = {name: block_chains(modules, pins, name) for name in sorted(set(instances.values()))}
    whole = 0
    for result in results:
        parts, found = split_by_block(result, flat.owner, instances, own_chains)
        problems += found
        result["parts"] = parts
        whole += sum(1 for holder, index, _ in parts if holder is not None and index is not None)
        if instances:
            runs = [f"{length} at the level" if holder is None else f"{length} in {holder} chain {index}"
                    for holder, index, length in parts]
            print(f"scan_shift: chain {result['chain']}: {' + '.join(runs)}")
    expected = sum(len(own_chains[cell]) for cell in instances.values())
    if whole != expected:
        problems.append(f"{whole} of the blocks' {expected} chains pass whole through the level's chains")
    elif instances:
        print(f"scan_shift: all {expected} chains of {len(instances)} block instances pass whole through the level")
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")

    # Report the chains
    lengths = [result["length"] for result in results]
    table = ["chain  flops  at level  in blocks  inversions  buffers  parity     clock"]
    for r in results:
        level = sum(length for holder, _, length in r["parts"] if holder is None)
        blocks = ", ".join(f"{holder}:{index}" for holder, index, _ in r["parts"] if holder is not None) or "-"
        table.append(f"{r['chain']:5d}  {r['length']:5d}  {level:8d}  {blocks:>9s}  {r['inversions']:10d}  "
                     f"{r['buffers']:7d}  {'inverting' if r['parity'] else 'true':9s}  {r['clock']}")
    table.append(f"total  {sum(lengths):5d}  flops on {len(results)} chains, "
                 f"{len(scan_flops)} scan flops in the netlist, longest chain {max(lengths)}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(table) + "\n")
    if args.trace_only:
        for line in table:
            print(f"scan_shift: {line}")
        if problems:
            fail(f"{count(len(problems), 'fault')} in the traced chains, not simulated")
        print(f"scan_shift: traced {len(results)} chains, {sum(lengths)} flops, not simulated")
        return

    # Shift a random pattern through every chain at once
    cycles = max(lengths) + FLUSH_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    pattern_file = os.path.join(args.out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    write_bench(bench, top, design, args.chains, cycles, os.path.abspath(pattern_file))
    sim_netlist = os.path.join(args.out, "netlist_sim.v")
    with open(sim_netlist, "w") as handle:
        for path in args.netlist + [netlist]:
            with open(path) as source:
                handle.write(re.sub(rf"\b(\w+){KIT_INFIX}(?:SL|L)\b", rf"\1{KIT_INFIX}R", source.read()))
    binary = os.path.join(args.out, "sim.vvp")
    # Give each flop's output a delay of one time unit (1 ns under the models'
    # own timescale, a fifth of the half shift period) in a copy of the kit's
    # sequential models, written into the output folder. Clock gate outputs
    # keep no delay. The kit's flops are
    # sequential primitives with no delay, whose outputs change as soon as
    # their clock does, while the clock reaches each flop through its own
    # number of zero-delay buffers. A flop whose clock has fewer buffers than
    # the next flop on its chain then changed before that flop sampled it,
    # and a bit skipped a stage: on top run 21 the eight head chains lost
    # their bits this way, and passed with the delay. Hold is timed by
    # sign-off, and this check judges the chains' connections and enables.
    delayed_models = []
    for path in model_files:
        with open(path) as source:
            text = source.read()
        if "_SEQ_" in os.path.basename(path):
            text, changed = re.subn(r"buf \((QN?), (int_fwire_\w+)\);", r"buf #1 (\1, \2);", text)
            if not changed:
                fail(f"no flop output to delay in {path}")
            path = os.path.join(args.out, "delayed_" + os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(text)
            step(f"{changed} flop outputs delayed by one time unit in {path}")
        delayed_models.append(path)
    model_files = delayed_models
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, sim_netlist] + model_files,
        os.path.join(args.out, "compile.log"), f"compile {len(cells)} cells with {len(model_files)} model files")
    step("bench compiled")
    output = simulate(binary, os.path.join(args.out, "sim.log"), cycles)

    # Compare every bit that left each chain
    samples = {}
    for line in output.splitlines():
        match = re.match(r"scan_shift: sample (\d+) ([01xXzZ]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if sorted(samples) != list(range(cycles)) or "scan_shift: done" not in output:
        fail(f"the bench printed {len(samples)} of {cycles} samples")
    errors = 0
    for result in results:
        chain, length, parity = result["chain"], result["length"], result["parity"]
        before = samples[length - 1][chain]
        wrong = [cycle for cycle in range(length, cycles)
                 if samples[cycle][chain] != str(pattern[cycle - length][chain] ^ parity)]
        checked = cycles - length
        if before in "01":
            print(f"scan_shift: chain {chain}: a known bit ({before}) left the chain at cycle {length - 1}, "
                  f"one cycle before the first pattern bit can arrive")
            errors += 1
        if wrong:
            print(f"scan_shift: chain {chain}: {len(wrong)} of {checked} bits wrong, first at cycle {wrong[0]} "
                  f"(got {samples[wrong[0]][chain]}, expected {pattern[wrong[0] - length][chain] ^ parity})")
            errors += 1
        else:
            print(f"scan_shift: chain {chain}: {checked} bits out after exactly {length} cycles, "
                  f"{'inverted' if parity else 'true'}")
    for line in table:
        print(f"scan_shift: {line}")
    if errors or problems:
        found = [f"{count(errors, 'chain')} shifted wrongly"] if errors else []
        found += [f"{count(len(problems), 'fault')} in the traced chains"] if problems else []
        fail(" and ".join(found))

    # Summarize the chains by clock and length
    summary = ", ".join(f"{len(chains)} on {domain}" for domain, chains in sorted(domains.items()))
    result = (f"{len(results)} chains of {min(lengths)} to {max(lengths)} flops ({summary}), {sum(lengths)} flops, "
              f"{enables['flop']} scan enables and {enables['clock gate']} clock gate enables on scan_en, "
              f"{time.monotonic() - started:.0f} s")
    print(f"scan_shift: PASS {result}")
    if args.verdict:
        print(f"{args.verdict}: PASS {result}")


if __name__ == "__main__":
    sys.stdout.reconfigure(line_buffering=True)
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        check.fail(f"crashed: {type(error).__name__}: {error}")
