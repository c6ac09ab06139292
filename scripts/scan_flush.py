#!/usr/bin/env python3
"""Scan flush of the final netlist"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")
CLOCK_GATES = os.path.join(ROOT, "tests", "scan", "clock_gates.v")
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SHIFT_PORTS = ("clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n", "scan_en", "test_mode", "scan_w_si", "scan_e_so")
PATTERN_MARGIN = 128
SEED = 1

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w])",
    re.S,
)
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")

started = time.monotonic()


class Failure(Exception):
    pass


def say(message):
    print(f"scan_flush: {message}", flush=True)


def elapsed():
    return f"{time.monotonic() - started:.0f} s"


# Liberty

def read_liberty(path):
    cells = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells[name] = {"pins": {}, "ff": None, "latch": None, "gate": False}
                elif kind == "pin" and len(stack) == 3:
                    cell["pins"][name] = {"direction": None, "function": None}
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cell[kind] = {"vars": [part.strip() for part in name.split(",")]}
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and len(stack) >= 2:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif kind == "pin" and len(stack) == 3 and key in ("direction", "function"):
                        cell["pins"][name][key] = value
                    elif kind in ("ff", "latch") and len(stack) == 3:
                        cell[kind][key] = value
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return cells


def bare(function):
    while function[:1] == "(" and function[-1:] == ")":
        depth = 0
        for position, character in enumerate(function):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if depth == 0 and position < len(function) - 1:
                return function
        function = function[1:-1]
    return function


def classify(cells):
    """Give each cell the arcs that a shifted bit or a clock passes through."""
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, data in pins.items() if data["direction"] == "input"]
        outputs = {pin: (data["function"] or "").replace(" ", "") for pin, data in pins.items() if data["direction"] == "output"}
        kind = {"inputs": set(inputs), "outputs": set(outputs), "pass": {}, "scan": False, "gate": cell["gate"]}

        # Buffers and inverters
        if not cell["ff"] and not cell["latch"] and len(inputs) == 1 and len(outputs) == 1:
            (pin, function), = outputs.items()
            source = inputs[0]
            function = bare(function)
            if function == source:
                kind["pass"][source] = [(pin, 0)]
            elif bare(function[1:]) == source and function[0] == "!" or bare(function[:-1]) == source and function[-1] == "'":
                kind["pass"][source] = [(pin, 1)]

        # Latches pass D to Q while open
        if cell["latch"] and cell["latch"].get("data_in") in inputs:
            true, false = (cell["latch"]["vars"] + ["", ""])[:2]
            arcs = [(pin, 0) for pin, function in outputs.items() if function == true]
            arcs += [(pin, 1) for pin, function in outputs.items() if function == false]
            kind["pass"][cell["latch"]["data_in"]] = arcs
            kind["latch"] = True

        # Scan flops
        if cell["ff"] and "SCD" in inputs:
            true, false = (cell["ff"]["vars"] + ["", ""])[:2]
            kind["scan"] = True
            kind["q"] = [(pin, 0) for pin, function in outputs.items() if function == true]
            kind["q"] += [(pin, 1) for pin, function in outputs.items() if function == false]

        # Clock gates pass the clock
        if cell["gate"]:
            kind["clock"] = "CLK"
        kinds[name] = kind
    return kinds


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = [(match.group(1), match.start()) for match in TOKEN.finditer(self.text) if match.group(1)]
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.parse()

    def peek(self):
        if self.position >= len(self.tokens):
            raise Failure("netlist ends early")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            line = self.text.count("\n", 0, self.tokens[self.position][1]) + 1
            raise Failure(f"netlist line {line}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise Failure(f"netlist: expected a number, found '{token}'")
        return int(token)

    def bus(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def width(self, port):
        span = self.ports[port][1]
        return abs(span[0] - span[1]) + 1 if span else 1

    def bits(self, name, span):
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """Return the bits of a connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"const:{token}"] * width
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.bits(token, (high, low))
            self.take("]")
            return [f"{token}[{high}]"]
        if token in self.ranges:
            return self.bits(token, self.ranges[token])
        return [token]

    def parse(self):
        while self.peek() != "module":
            self.take()
        self.take("module")
        self.module = self.take()
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                if self.peek() in ("wire", "reg"):
                    self.take()
                span = self.bus()
                while True:
                    name = self.take()
                    self.ports[name] = (token, span)
                    if span:
                        self.ranges[name] = span
                    if self.take() == ";":
                        break
            elif token in ("wire", "reg", "tri", "supply0", "supply1"):
                span = self.bus()
                while True:
                    name = self.take()
                    if span:
                        self.ranges[name] = span
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise Failure(f"netlist: assign of {len(source)} bits to {len(target)}")
                self.aliases += list(zip(source, target))
            else:
                self.instance(token)
        if self.position < len(self.tokens) and self.peek() == "module":
            raise Failure("netlist holds more than one module, a flat netlist is needed")

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        start = self.tokens[self.position][1]
        name = self.take()
        self.take("(")
        pins = {}
        if self.peek() != ")":
            while True:
                if self.take() != ".":
                    raise Failure(f"netlist: instance {name} of {cell} is connected by position")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        self.instances.append({"cell": cell, "name": name, "pins": pins, "start": start})


# Chain tracing

class Tracer:
    def __init__(self, netlist, kinds):
        self.netlist = netlist
        self.kinds = kinds
        self.loads = {}
        self.drivers = {}
        self.forward = {}
        self.backward = {}
        for index, instance in enumerate(netlist.instances):
            kind = kinds.get(instance["cell"])
            if not kind:
                continue
            for pin, bits in instance["pins"].items():
                if len(bits) != 1:
                    continue
                if pin in kind["inputs"]:
                    self.loads.setdefault(bits[0], []).append((index, pin))
                elif pin in kind["outputs"]:
                    self.drivers[bits[0]] = (index, pin)
        for source, target in netlist.aliases:
            self.forward.setdefault(source, []).append(target)
            self.backward[target] = source
        span = netlist.ports["scan_e_so"][1]
        self.outputs = set(netlist.bits("scan_e_so", span) if span else ["scan_e_so"])

    def port_bit(self, name, number):
        return f"{name}[{number}]" if self.netlist.ports[name][1] else name

    def net(self, index, pin):
        bits = self.netlist.instances[index]["pins"].get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def reach(self, start, polarity):
        """Follow a net through buffers, inverters and latches to scan data pins and scan outputs."""
        flops, ports = [], []
        queue = deque([(start, polarity, ())])
        seen = {start}
        while queue:
            net, polarity, latches = queue.popleft()
            if net in self.outputs:
                ports.append((net, polarity, latches))
            following = [(target, polarity, latches) for target in self.forward.get(net, ())]
            for index, pin in self.loads.get(net, ()):
                kind = self.kinds[self.netlist.instances[index]["cell"]]
                if kind["scan"] and pin == "SCD":
                    flops.append((index, polarity, latches))
                for output, inverted in kind["pass"].get(pin, ()):
                    through = latches + (index,) if kind.get("latch") else latches
                    following.append((self.net(index, output), polarity ^ inverted, through))
            for target, target_polarity, through in following:
                if target and target not in seen:
                    seen.add(target)
                    queue.append((target, target_polarity, through))
        return flops, ports

    def clock(self, index):
        """Name the port or cell that a flop's clock comes from."""
        net = self.net(index, "CLK")
        polarity = 0
        for _ in range(256):
            if net is None:
                return "unconnected"
            if net in self.netlist.ports:
                break
            if net in self.backward:
                net = self.backward[net]
                continue
            if net not in self.drivers:
                return f"undriven net {net}"
            driver, pin = self.drivers[net]
            instance = self.netlist.instances[driver]
            kind = self.kinds[instance["cell"]]
            if kind["gate"]:
                net = self.net(driver, kind["clock"])
            elif len(kind["pass"]) == 1 and not kind.get("latch"):
                (source, arcs), = kind["pass"].items()
                polarity ^= arcs[0][1]
                net = self.net(driver, source)
            else:
                return f"{instance['cell']} {instance['name']}"
        return f"~{net}" if polarity else net

    def chain(self, number):
        """Return the flops of one chain with their clocks and latches."""
        start = self.port_bit("scan_w_si", number)
        end = self.port_bit("scan_e_so", number)
        order = []
        latches = []
        member = set()
        flops, ports = self.reach(start, 0)
        polarity = 0
        while True:
            if len(flops) > 1:
                names = ", ".join(self.netlist.instances[index]["name"] for index, _, _ in flops[:4])
                raise Failure(f"chain {number} forks after {len(order)} flops into {names}")
            if flops and ports:
                raise Failure(f"chain {number} reaches port {ports[0][0]} and a flop after {len(order)} flops")
            if ports:
                port, polarity, through = ports[0]
                if len(ports) > 1 or port != end:
                    raise Failure(f"chain {number} ends on {', '.join(port for port, _, _ in ports)}, not {end}")
                latches.append((len(order), through))
                return order, latches, polarity
            if not flops:
                where = self.netlist.instances[order[-1][0]]["name"] if order else start
                raise Failure(f"chain {number} stops after {len(order)} flops at {where}")
            index, polarity, through = flops[0]
            if index in member:
                raise Failure(f"chain {number} loops back to {self.netlist.instances[index]['name']}")
            if through:
                latches.append((len(order), through))
            member.add(index)
            order.append((index, polarity))
            flops, ports = [], []
            for output, inverted in self.kinds[self.netlist.instances[index]["cell"]]["q"]:
                net = self.net(index, output)
                if net:
                    found = self.reach(net, polarity ^ inverted)
                    flops += found[0]
                    ports += found[1]


# Models

def write_models(netlist, out, pdk):
    # Write the cell models from the Liberty instead of taking the kit's. The
    # kit's flops change Q in the active region without delay, so a flop whose
    # clock arrives through more buffers takes its neighbour's new bit.
    liberty = os.path.join(pdk, LIBERTY)
    cell_models = os.path.join(out, "cells.v")
    say(f"writing cell models from {os.path.basename(liberty)} with Yosys")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"],
        os.path.join(out, "yosys.log"), 120)

    # Stub the macros with their kit port lists
    defined = set(re.findall(r"^module\s+(\w+)", open(cell_models).read() + open(CLOCK_GATES).read(), re.M))
    missing = sorted({instance["cell"] for instance in netlist.instances} - defined)
    stubs = []
    for cell in missing:
        path = os.path.join(pdk, SRAM_MODELS, f"{cell}.v")
        if not cell.startswith("RM_IHPSG13_") or not os.path.exists(path):
            raise Failure(f"no model for cell {cell}")
        header = re.search(r"^module\s+" + cell + r"\b.*?(?=^`ifdef|^\s*endmodule)", open(path).read(), re.S | re.M)
        if not header:
            raise Failure(f"cannot read the ports of {cell} in {path}")
        body = header.group(0).rstrip()
        outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)
        stubs.append(body + "\n" + "".join(f"    assign {name} = '0;\n" for name in outputs) + "endmodule\n")
    stub_models = os.path.join(out, "macros.v")
    with open(stub_models, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n" + "\n".join(stubs))
    say(f"stubbed {len(missing)} macro types: {', '.join(missing) or 'none'}")
    return [cell_models, CLOCK_GATES, stub_models]


def run(command, log, timeout, show=False):
    """Run a tool into its log, echoing the log's lines when asked."""
    if not shutil.which(command[0]):
        raise Failure(f"{command[0]} not found")
    deadline = time.monotonic() + timeout
    shown = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=os.path.dirname(log))
        while process.poll() is None:
            if time.monotonic() > deadline:
                process.kill()
                process.wait()
                raise Failure(f"{command[0]} timed out after {timeout} s, log in {log}")
            time.sleep(1)
            if show:
                lines = open(log).read().splitlines()
                for line in lines[shown:]:
                    print(f"  {line}", flush=True)
                shown = len(lines)
    lines = open(log).read().splitlines()
    if show:
        for line in lines[shown:]:
            print(f"  {line}", flush=True)
    if process.returncode != 0:
        if not show:
            for line in lines[-10:]:
                print(f"  {line}", flush=True)
        raise Failure(f"{command[0]} exited with {process.returncode}, log in {log}")


# Doctored netlist

def break_chain(netlist, order, number, how, out):
    """Write a copy of the netlist with one chain broken."""
    text = netlist.text
    if len(order) < 2:
        raise Failure(f"chain {number} is too short to break")
    middle = len(order) // 2
    first = netlist.instances[order[middle][0]]
    second = netlist.instances[order[middle + 1][0]]

    def span(instance, pin):
        match = re.compile(r"\.\s*" + pin + r"\s*\(([^()]*)\)").search(text, instance["start"])
        return match.start(1), match.end(1)

    if how == "swap":
        say(f"breaking chain {number}: swapping the scan inputs of {first['name']} and {second['name']}")
        (a_start, a_end), (b_start, b_end) = span(first, "SCD"), span(second, "SCD")
        edits = [(a_start, a_end, text[b_start:b_end]), (b_start, b_end, text[a_start:a_end])]
    else:
        # Skip flops whose data input is their scan input, as along a delay
        # line stitched in its own order, since shift mode there survives a
        # scan enable tied low.
        position = middle
        while True:
            first = netlist.instances[order[position][0]]
            data, scan = span(first, "D"), span(first, "SCD")
            if text[data[0]:data[1]].strip() != text[scan[0]:scan[1]].strip():
                break
            position += 1
            if position == len(order):
                raise Failure(f"chain {number} has no flop past its middle whose data input differs from its scan input")
        if position > middle:
            skipped = position - middle
            say(f"breaking chain {number}: passing over {skipped} flop{'s' if skipped > 1 else ''} with D and SCD on one net")
        say(f"breaking chain {number}: tying the scan enable of {first['name']} low")
        start, end = span(first, "SCE")
        edits = [(start, end, "1'b0")]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    path = os.path.join(out, f"broken_chain_{number}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Check

def check(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT", "")
    if not os.path.isdir(os.path.join(pdk, "ihp-sg13g2")):
        raise Failure("PDK_ROOT does not hold ihp-sg13g2")
    if not os.path.exists(args.netlist):
        raise Failure(f"netlist {args.netlist} not found")

    liberty = os.path.join(pdk, LIBERTY)
    if not os.path.exists(liberty):
        raise Failure(f"Liberty {liberty} not found")
    kinds = classify(read_liberty(liberty))
    netlist_path = os.path.abspath(args.netlist)
    netlist = Netlist(netlist_path)
    say(f"read {len(netlist.instances)} instances of module {netlist.module} from {args.netlist}")

    # Check the shift ports
    for port in SHIFT_PORTS:
        if port not in netlist.ports:
            raise Failure(f"port {port} is missing")
    chains = netlist.width("scan_w_si")
    if netlist.width("scan_e_so") != chains:
        raise Failure(f"scan_w_si has {chains} bits, scan_e_so has {netlist.width('scan_e_so')}")

    # Trace every chain
    tracer = Tracer(netlist, kinds)
    if args.break_chain is not None:
        if not 0 <= args.break_chain < chains:
            raise Failure(f"no chain {args.break_chain} to break")
        order, _, _ = tracer.chain(args.break_chain)
        netlist_path = break_chain(netlist, order, args.break_chain, args.break_kind, out)
        netlist = Netlist(netlist_path)
        tracer = Tracer(netlist, kinds)

    problems = []

    def problem(message):
        problems.append(message)
        say(message)

    lengths = {}
    polarities = {}
    traced = set()
    for number in range(chains):
        try:
            order, latches, polarity = tracer.chain(number)
        except Failure as failure:
            problem(str(failure))
            continue
        clocks = [tracer.clock(index) for index, _ in order]
        changes = []
        for position in range(1, len(order)):
            if clocks[position] != clocks[position - 1]:
                name = netlist.instances[order[position][0]]["name"]
                changes.append(f"{clocks[position - 1]} to {clocks[position]} at {name}")
                if not any(at == position for at, _ in latches):
                    problem(f"chain {number} changes clock at {name} without a lockup latch")
        latch_count = sum(len(through) for _, through in latches)
        lengths[number] = len(order)
        polarities[number] = polarity
        traced.update(index for index, _ in order)
        inverted = ", inverted" if polarity else ""
        change_text = "; ".join(changes) if changes else "none"
        say(f"chain {number} has {len(order)} flops on {clocks[0]}, {latch_count} lockup {'latch' if latch_count == 1 else 'latches'}{inverted}, clock changes: {change_text}")

    # Find scan flops left off the chains
    scan_flops = [index for index, instance in enumerate(netlist.instances)
                  if kinds.get(instance["cell"], {}).get("scan")]
    orphans = [netlist.instances[index]["name"] for index in scan_flops if index not in traced]
    say(f"{len(traced)} of {len(scan_flops)} scan flops on the traced chains")
    if orphans:
        problem(f"{len(orphans)} scan {'flop' if len(orphans) == 1 else 'flops'} on no chain, such as {orphans[0]}")
    if not lengths:
        raise Failure("no chain could be traced")

    # Write the stimulus
    longest = max(lengths.values())
    cycles = 2 * longest + PATTERN_MARGIN
    generator = random.Random(SEED)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    stimulus = os.path.join(out, "stimulus.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[number][cycle]) for number in reversed(range(chains))) + "\n")
    ties = os.path.join(out, "scan_flush_ties.svh")
    with open(ties, "w") as handle:
        for name, (direction, span) in sorted(netlist.ports.items()):
            if direction == "input" and name not in SHIFT_PORTS:
                handle.write(f"    , .{name}('0)\n")

    # Build and run the simulation
    sources = write_models(netlist, out, pdk)
    simulation = os.path.join(out, "scan_flush.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    say(f"compiling with Icarus Verilog ({elapsed()})")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_flush_tb", "-I", out,
         f"-Pscan_flush_tb.CHAINS={chains}", f"-Pscan_flush_tb.CYCLES={cycles}",
         *sources, netlist_path, BENCH], os.path.join(out, "compile.log"), args.timeout)
    response = os.path.join(out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    say(f"shifting {cycles} cycles into {chains} chains ({elapsed()})")
    run(["vvp", "-n", simulation, f"+stimulus={stimulus}", f"+response={response}"],
        os.path.join(out, "simulation.log"), args.timeout, show=True)

    # Read the chain outputs
    if not os.path.exists(response):
        raise Failure(f"simulation wrote no {response}, log in {os.path.join(out, 'simulation.log')}")
    outputs = [[] for _ in range(chains)]
    with open(response) as handle:
        lines = handle.read().splitlines()
    for cycle, line in enumerate(lines):
        fields = line.split()
        if len(fields) != 3 or fields[0] != str(cycle) or len(fields[2]) != chains:
            raise Failure(f"cannot read line {cycle + 1} of {response}: {line!r}")
        for number in range(chains):
            outputs[number].append(fields[2][chains - 1 - number])
    if len(lines) != cycles:
        raise Failure(f"simulation wrote {len(lines)} of {cycles} cycles")

    # Compare each chain with its input delayed by its length
    flip = str.maketrans("01", "10")
    for number in range(chains):
        sent = "".join(str(bit) for bit in pattern[number])
        if polarities.get(number):
            sent = sent.translate(flip)
        seen = "".join(outputs[number])
        delays = [delay for delay in range(cycles - PATTERN_MARGIN) if seen[delay:] == sent[:cycles - delay]]
        measured = f"it matches a delay of {delays[0]} cycles" if delays else "no delay matches"
        if number not in lengths:
            say(f"chain {number} is not traced, {measured}")
            continue
        length = lengths[number]
        expected = sent[:cycles - length]
        received = seen[length:]
        unknown = sum(bit not in "01" for bit in received)
        mismatches = [cycle for cycle in range(len(received)) if received[cycle] != expected[cycle]]
        if unknown:
            problem(f"chain {number} puts out {unknown} unknown bits after {length} cycles")
        if mismatches:
            problem(f"chain {number} has {len(mismatches)} of {len(received)} bits wrong from cycle {mismatches[0] + length}, {measured}")
        else:
            say(f"chain {number}: {len(received)} bits out after {length} cycles, all match")

    if problems:
        raise Failure(problems[0] + (f" ({len(problems)} problems in all)" if len(problems) > 1 else ""))
    total = sum(lengths.values())
    return f"{chains} chains, {total} flops, longest {longest}, {cycles} shift cycles in {elapsed()}"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--out", help="build folder, build/scan_flush or build/scan_flush_break by default")
    parser.add_argument("--break", dest="break_chain", type=int, metavar="CHAIN",
                        help="check a copy with this chain broken, which must fail")
    parser.add_argument("--break-kind", choices=("enable", "swap"), default="enable",
                        help="tie one scan enable low, or swap the scan inputs of two flops")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if args.out is None:
        args.out = os.path.join(ROOT, "build", "scan_flush" if args.break_chain is None else "scan_flush_break")
    try:
        summary = check(args)
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
    say(f"PASS {summary}")


if __name__ == "__main__":
    main()
