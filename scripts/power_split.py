#!/usr/bin/env python3
"""Power split of the sign-off"""

import argparse
import json
import math
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = {
    "total": "power_mw",
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
    "internal": "internal_power_mw",
    "switching": "switching_power_mw",
    "leakage": "leakage_power_mw",
}
WORKLOAD = "workload_ns"
PERIOD = "period_clk_core_ns"

CLOCK_PORTS = ("clk_core", "clk_cfg")
SRAM_ENABLES = ("A_MEN", "A_REN", "A_WEN")

# Clocked every cycle, and quiet, for a gating candidate
EVERY_CYCLE = 0.99
QUIET = 0.05

# Kinds by instance name and cell
# Every instance must match exactly one of these.
BUFFER = r"sg13g2_buf_\d+"
KINDS = [
    ("flops", r".+\$_[A-Z0-9_]+_", r"sg13g2_sdfrbpq_\d+"),
    ("clock gates", r"(.+\.)?u_\w*gate\.u_cell(_tap\d+)?", r"sg13g2_s?lgcp_\d+"),
    ("lockup latches", r"scan_lockup_\d+_(\d+|end)", r"sg13g2_dllrq_\d+"),
    ("tree-builder clock buffers", r"clkbuf_(leaf_)?\d+_.+|delaybuf_\d+_", BUFFER),
    ("tree-builder dummy loads", r"clkload\d+", r"sg13g2_(inv|buf)_\d+"),
    ("clock trunk, tap and regs buffers", r"clk_core_trunk_(root|[we]{1,2})|clk_core_tap_\d+|clkbuf_regs_\d+_", BUFFER),
    ("clock balance buffers", r"clock_balance_\d+", BUFFER),
    ("clock repeaters", r"clock_repeater_\d+", BUFFER),
    ("clock split buffers", r"clock_split_\d+", BUFFER),
    ("port buffers", r"input\d+|output\d+|scan_in_buf_\d+|scan_out_buf_\d+|scan_en_port_buffer", BUFFER),
    ("ramp buffers", r"eco_port_drive_\d+_\d+", BUFFER),
    ("macro-input buffers", r"macro_input_(place|route)_\d+|eco_macro_\d+|macro_diode_buffer_(route|eco)_\d+", BUFFER),
    ("hold cells", r"hold\d+|eco_hold_\d+", r"sg13g2_dlygate\w+|" + BUFFER),
    ("repair buffers", r"(place|fanout|wire|rebuffer|split|load_slew|max_cap|max_length)\d+", BUFFER),
    ("ties", r".+\$_[A-Z0-9_]+__\d+|u_\w+\.u_mem_\d+|scan_lockup_\d+_(\d+|end)_tie", r"sg13g2_tie(hi|lo)"),
    ("antenna diodes", r"ANTENNA_\d+|macro_diode_(route|eco)_\d+", r"sg13g2_antennanp"),
    ("fill cells", r"FILLER_\d+_\d+", r"sg13g2_(fill|decap)_\d+"),
    ("SRAM macros", r"u_\w+\.u_mem", r"RM_IHPSG13_\w+"),
    ("logic", r"_\d+_", r"sg13g2_(?!sdf|dll|dlygate|tie|antenna|fill|decap|s?lgcp)\w+"),
]
KINDS = [(kind, re.compile(name), re.compile(cell)) for kind, name, cell in KINDS]
CLOCK_KINDS = ("clock gates", "tree-builder clock buffers", "tree-builder dummy loads",
               "clock trunk, tap and regs buffers", "clock balance buffers", "clock repeaters",
               "clock split buffers")

# Units of named cells, most specific first
WRAPPERS = [("u_chip0", "chip buffer 0"), ("u_chip1", "chip buffer 1"), ("u_chip2", "chip buffer 2"),
            ("u_chip3", "chip buffer 3"), ("u_sym", "symbol SRAM"), ("u_tap", "tap SRAM")]
UNITS = [
    ("estimator", r"u_chan_est\.|u_est_gate\."),
    ("solver", r"u_weight_solve\.|u_solve_gate\."),
    ("pass engine: chip reader", r"u_pass_engine\.u_chip_reader\."),
    ("pass engine: equalizer", r"u_pass_engine\.u_equalizer\."),
    ("pass engine: despreader", r"u_pass_engine\.u_despreader\."),
    ("pass engine: soft symbol", r"u_pass_engine\.u_soft_symbol\."),
    ("pass engine: regenerator", r"u_pass_engine\.u_(old|new)_replica\."),
    ("pass engine: canceller", r"u_pass_engine\.u_canceller\."),
    ("pass engine: own registers", r"u_pass_engine\.|u_pass_gate\."),
    ("packet control", r"u_pkt_ctrl\."),
    ("descriptor input", r"u_desc_in\."),
    ("symbol output", r"u_sym_out\."),
    ("symbol store", r"u_sym_store\."),
    ("chip fill", r"u_chip_fill\."),
    ("user order", r"u_user_order\."),
    ("tap store", r"u_tap_store\."),
]
for instance, title in WRAPPERS:
    UNITS.append((f"{title} macro", re.escape(instance) + r"\.u_mem$"))
    UNITS.append((f"{title} wrapper", re.escape(instance) + r"\."))
UNITS += [
    ("register port", r"u_cfg_chain\.|u_cfg_regs\."),
    ("clock crossing", r"u_cfg_sync\."),
    ("sample chain", r"u_smp_chain\."),
    ("reset synchronizers", r"u_rst_\w+\."),
    ("chip buffer read select", r"read_(buffer|select|issued)\b"),
    ("scan lockups", r"scan_lockup_"),
]
UNITS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

# Rows of the unit table that are kinds rather than units
KIND_ROWS = {kind: "clock network" for kind in CLOCK_KINDS}
KIND_ROWS.update({kind: kind for kind in ("repair buffers", "port buffers", "ramp buffers", "macro-input buffers",
                                          "hold cells", "ties", "antenna diodes", "fill cells")})
UNREACHED = "logic reaching no flop"
UNIT_ROWS = [unit for unit, _ in UNITS] + ["clock network", "repair buffers", "port buffers", "ramp buffers",
                                           "macro-input buffers", "hold cells", "ties", "antenna diodes",
                                           "fill cells", UNREACHED]

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT"}
INPUT_PINS = {"A", "B", "C", "D", "A0", "A1", "A2", "B1", "B2", "C1", "S", "A_N", "B_N",
              "CLK", "RESET_B", "SCD", "SCE", "GATE", "GATE_N"}
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK"}
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dll|dlh|s?lgcp)\w*|RM_\w+")
GATE = re.compile(r"sg13g2_s?lgcp\w*")
MACRO = re.compile(r"RM_\w+")

ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')
STATEMENT_START = re.compile(r"\s*(module|endmodule|input|output|inout|wire|assign)\b")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)")
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d*'[bhdBHD][0-9a-fA-FxXzZ_]+|[{},\s]")


def fail(message):
    print(f"power_split: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


# Report figures

def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures section")
    values = {}
    for key in list(FIGURES.values()) + [WORKLOAD, PERIOD]:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {key}")
        values[key] = float(value)
    if values[WORKLOAD] <= 0 or values[PERIOD] <= 0:
        fail(f"{path} gives {WORKLOAD} {values[WORKLOAD]} and {PERIOD} {values[PERIOD]}")
    return values


# Instance power and kinds

def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path} line 1: header is not '{header}'")
    instances = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path} line {line_number}"
        if len(fields) != 6 or not fields[0] or not fields[1]:
            fail(f"{where}: {len(fields)} fields, not an instance, a cell and four powers: '{line[:120]}'")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, total = (number(text, where) for text in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{where}: {name} total {total} is not the sum of its parts")
        if name in instances:
            fail(f"{where}: {name} listed twice")
        instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


def classify(instances):
    rules_of_cell = {}
    kinds = {}
    for name, (cell, *_) in instances.items():
        if cell not in rules_of_cell:
            rules_of_cell[cell] = [rule for rule in KINDS if rule[2].fullmatch(cell)]
        matches = [kind for kind, pattern, _ in rules_of_cell[cell] if pattern.fullmatch(name)]
        if len(matches) != 1:
            reason = "no kind" if not matches else "several kinds (" + ", ".join(matches) + ")"
            fail(f"instance {name} ({cell}) has {reason}")
        kinds[name] = matches[0]
    return kinds


def unit_of(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    fail(f"instance {name} belongs to no known unit")


# Switching activity

def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = ACTIVITY.fullmatch(line)
        if match:
            name = re.sub(r"\\([^A-Za-z0-9])", r"\1", match.group(1))
            if "\\" in name:
                fail(f"{path} line {index + 1}: escape left in '{name}'")
            where = f"{path} line {index + 1}"
            density, duty = number(match.group(2), where), number(match.group(3), where)
            if density < 0 or not 0 <= duty <= 1:
                fail(f"{where}: density {density} and duty {duty} of {name} are out of range")
            if name in activity:
                fail(f"{where}: {name} given twice")
            activity[name] = (density, duty)
            index += 1
            continue
        if not line.strip():
            index += 1
            continue

        # Take the closing block that applies the table, and nothing else
        if line.startswith("foreach "):
            depth = 0
            start = index
            while index < len(lines):
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            if depth != 0:
                fail(f"{path} line {start + 1}: unclosed block")
            continue
        fail(f"{path} line {index + 1}: cannot parse '{line[:120]}'")
    if not activity:
        fail(f"{path} gives no activity")
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        fail(f"no activity for pin {pin}")
    return activity[pin]


# Netlist

def plain(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:]
    return re.sub(r"\s+", "", net)


def nets_of(expression, where):
    nets = []
    position = 0
    for match in NET_TOKEN.finditer(expression):
        if match.start() != position:
            fail(f"{where}: cannot parse '{expression[:120]}'")
        position = match.end()
        token = match.group(0)
        if token.strip() and token not in "{}," and "'" not in token:
            nets.append(plain(token))
    if position != len(expression):
        fail(f"{where}: cannot parse '{expression[:120]}'")
    return nets


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    aliases = {}
    ports = set()
    for statement in text.split(";"):
        if not statement.strip():
            continue
        start = STATEMENT_START.match(statement)
        if start:
            keyword = start.group(1)
            if keyword in ("input", "inout"):
                ports.update(plain(name) for name in re.findall(r"\\\S+|\w+", statement[start.end():])
                             if not name.isdigit())
            elif keyword == "assign":
                sides = statement[start.end():].split("=")
                if len(sides) != 2:
                    fail(f"{path}: cannot parse '{statement.strip()[:120]}'")
                left = nets_of(sides[0].strip(), path)
                right = nets_of(sides[1].strip(), path)
                if len(left) != 1 or len(right) != 1:
                    fail(f"{path}: assign of more than one bit: '{statement.strip()[:120]}'")
                aliases[left[0]] = right[0]
            elif keyword == "endmodule" and statement[start.end():].strip():
                fail(f"{path}: text after endmodule")
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"{path}: cannot parse '{statement.strip()[:120]}'")
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        where = f"{path} instance {name}"
        connections = CONNECTION.findall(body)
        if re.sub(r"\s|,", "", CONNECTION.sub("", body)):
            fail(f"{where}: cannot parse its pins")
        inputs, outputs = [], []
        for pin, expression in connections:
            for net in nets_of(expression, where):
                if pin in OUTPUT_PINS:
                    outputs.append(net)
                elif pin in INPUT_PINS or MACRO.fullmatch(cell):
                    inputs.append((pin, net))
                else:
                    fail(f"{where}: pin {pin} of {cell} has no known direction")
        if name in cells:
            fail(f"{where}: instance named twice")
        cells[name] = (cell, inputs, outputs)

    # Resolve assigned nets to their sources
    def source(net):
        seen = set()
        while net in aliases:
            if net in seen:
                fail(f"{path}: assign loop through {net}")
            seen.add(net)
            net = aliases[net]
        return net

    for name, (cell, inputs, outputs) in cells.items():
        for net in outputs:
            net = source(net)
            if net in drivers:
                fail(f"{path}: net {net} driven by {drivers[net]} and {name}")
            drivers[net] = name
        for pin, net in inputs:
            loads[source(net)].append((name, pin))
    if not cells:
        fail(f"{path} has no instance")
    return cells, loads, ports


def check_simulated(path, cells):
    names = set()
    for line in read_text(path).splitlines():
        match = re.search(r"//\s*(\S+)\s*$", line)
        if match:
            names.add(match.group(1))
        match = re.match(r"(RM_\w+)\s+\\?(\S+)", line)
        if match:
            names.add(match.group(2).removeprefix("u_"))
    unknown = sorted(names - set(cells))
    if unknown:
        fail(f"{path} simulates {len(unknown)} cells that the layout netlist lacks, {unknown[0]} first")

    # Buffers, inverters and ties are folded into nets by the netlist compiler
    folded = re.compile(r"sg13g2_(buf|inv|dlygate|tie|antenna)\w*")
    missing = sorted(name for name, (cell, _, _) in cells.items() if not folded.fullmatch(cell) and name not in names)
    if missing:
        fail(f"{path} lacks {len(missing)} cells of the layout netlist, {missing[0]} first")
    return len(names)


# Clock network
# Each clock cell is labelled with its root port and the nearest clock
# gate above it. Copies of a gate in each tap region count as that gate.

def gate_base(name):
    return re.sub(r"\.u_cell(_tap\d+)?$", "", name)


def clock_network(cells, loads, ports):
    label_of_cell = {}
    parent_of_group = {}
    sinks = {}
    queue = []
    for port in CLOCK_PORTS:
        if port not in ports:
            fail(f"the layout netlist has no clock input {port}")
        queue.append((port, (port, port)))
        parent_of_group[port] = "port"
    while queue:
        net, label = queue.pop()
        for name, pin in loads.get(net, ()):
            cell = cells[name][0]
            if GATE.fullmatch(cell):
                if pin != "CLK":
                    continue
                group = gate_base(name)
                new_label = (label[0], group)
                parent_of_group.setdefault(group, label[1])
            elif SEQUENTIAL.fullmatch(cell):
                if pin not in CLOCK_PINS:
                    continue
                if name in sinks and sinks[name] != label:
                    fail(f"{name} is clocked from both {sinks[name][1]} and {label[1]}")
                sinks[name] = label
                continue
            else:
                new_label = label
            if name in label_of_cell:
                if label_of_cell[name] != new_label:
                    fail(f"clock cell {name} is reached from both {label_of_cell[name][1]} and {new_label[1]}")
                continue
            label_of_cell[name] = new_label
            queue.extend((output, new_label) for output in cells[name][2])
    return label_of_cell, sinks, parent_of_group


# Logic assignment
# A logic cell takes the unit of most of the sequential cells that its output
# reaches through combinational cells, which is the set that a breadth-first
# walk stopping at the first sequential cells finds. The sets are built as
# bit masks in reverse topological order, so that each cell is walked once.

def assign_logic(cells, loads, kinds, sink_units, label_of_cell):
    sink_index = {name: index for index, name in enumerate(sink_units)}
    unit_masks = defaultdict(int)
    for name, unit in sink_units.items():
        unit_masks[unit] |= 1 << sink_index[name]
    unit_order = [unit for unit in UNIT_ROWS if unit in unit_masks]

    reach = {}
    on_stack = set()
    for root in cells:
        if root in reach or SEQUENTIAL.fullmatch(cells[root][0]):
            continue
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if done:
                mask = 0
                for net in cells[name][2]:
                    for load, _ in loads.get(net, ()):
                        if load in sink_index:
                            mask |= 1 << sink_index[load]
                        elif load in reach:
                            mask |= reach[load]
                reach[name] = mask
                on_stack.discard(name)
                continue
            if name in reach:
                continue
            if name in on_stack:
                fail(f"combinational loop through {name}")
            on_stack.add(name)
            stack.append((name, True))
            for net in cells[name][2]:
                for load, _ in loads.get(net, ()):
                    if load not in reach and not SEQUENTIAL.fullmatch(cells[load][0]):
                        if load in on_stack:
                            fail(f"combinational loop through {load}")
                        stack.append((load, False))

    units = {}
    ties = 0
    for name, kind in kinds.items():
        if kind != "logic":
            continue
        if name in label_of_cell:
            units[name] = "clock network"
            continue
        if name not in reach:
            fail(f"logic cell {name} is not in the layout netlist")
        mask = reach[name]
        if not mask:
            units[name] = UNREACHED
            continue
        counts = [(mask & unit_masks[unit]).bit_count() for unit in unit_order]
        best = max(counts)
        leaders = [unit for unit, value in zip(unit_order, counts) if value == best]
        if len(leaders) > 1:
            ties += 1
            units[name] = nearest(name, leaders, cells, loads, sink_units)
        else:
            units[name] = leaders[0]
    return units, ties


# Tied votes go to the unit that leads first, level by level
def nearest(start, leaders, cells, loads, sink_units):
    reached = Counter()
    seen = {start}
    frontier = [start]
    while frontier:
        following = []
        for name in frontier:
            for net in cells[name][2]:
                for load, _ in loads.get(net, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in sink_units:
                        reached[sink_units[load]] += 1
                    else:
                        following.append(load)
        counts = [reached[unit] for unit in leaders]
        if counts.count(max(counts)) == 1:
            return leaders[counts.index(max(counts))]
        frontier = following
    return leaders[0]


# Tables

def mw(watts, places=3):
    return f"{round(watts * 1e3, places) + 0.0:.{places}f}"


def share(part, whole):
    return f"{100 * part / whole:.2f}" if whole else "-"


def count(value):
    return f"{value:,}"


def literal(name):
    return f"``{name}``"


def write_table(out, stem, title, columns, rows, tsv_rows, notes=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [title, "", rule, line(columns), rule] + [line(row) for row in rows] + [rule]
    for note in notes:
        text += ["", textwrap.fill(note, 100)]
    (out / f"{stem}.rst").write_text("\n".join(text) + "\n")
    tsv_columns = [re.sub(r"\s+", "_", column.replace("%", "pct")) for column in columns]
    with open(out / f"{stem}.tsv", "w") as handle:
        handle.write("\t".join(tsv_columns) + "\n")
        for row in tsv_rows:
            handle.write("\t".join(repr(cell) if isinstance(cell, float) else str(cell) for cell in row) + "\n")
    print(f"power_split: wrote {stem}.rst and {stem}.tsv, {len(rows)} rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", default="build/signoff/siceq")
    parser.add_argument("--out", default="build/power_split")
    parser.add_argument("--budget-mw", type=float, help="fail when the sign-off's power is over this")
    args = parser.parse_args()
    started = time.time()
    folder = Path(args.signoff)
    out = Path(args.out)

    # Read the sign-off's results
    paths = {
        "report": folder / "report.json",
        "instances": folder / "power" / "instances.tsv",
        "activity": folder / "activity" / "activity.tcl",
        "simulated": folder / "activity" / "flat.sv",
        "netlist": folder / "layout" / "final.v",
    }
    for path in paths.values():
        if not path.is_file():
            fail(f"missing file {path}")
    figures = read_figures(paths["report"])
    instances = read_instances(paths["instances"])
    kinds = classify(instances)
    print(f"power_split: read {count(len(instances))} instances of {len(set(kinds.values()))} kinds "
          f"from {paths['instances']}")
    activity = read_activity(paths["activity"])
    print(f"power_split: read the activity of {count(len(activity))} pins and ports from {paths['activity']}")
    cells, loads, ports = read_netlist(paths["netlist"])
    print(f"power_split: read {count(len(cells))} cells from {paths['netlist']}")

    # Match the netlists and the power table
    placed = {name for name, kind in kinds.items() if kind != "fill cells"}
    if placed != set(cells):
        extra = sorted(placed - set(cells))
        lacking = sorted(set(cells) - placed)
        fail(f"{len(extra)} instances have power and no cell in the netlist ({extra[:1]}), "
             f"{len(lacking)} cells have no power ({lacking[:1]})")
    for name, (cell, _, _) in cells.items():
        if instances[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {instances[name][0]} in the power table")
    simulated = check_simulated(paths["simulated"], cells)
    print(f"power_split: the {count(simulated)} simulated cells of {paths['simulated']} match the netlist")

    label_of_cell, clock_sinks, parent_of_group = clock_network(cells, loads, ports)
    print(f"power_split: {count(len(label_of_cell))} clock network cells, {count(len(clock_sinks))} clocked cells")

    # Units of the named cells, then of the logic
    sink_units = {}
    units = {}
    for name, kind in kinds.items():
        cell = instances[name][0]
        if SEQUENTIAL.fullmatch(cell):
            sink_units[name] = unit_of(name)
        if name in label_of_cell:
            units[name] = "clock network"
        elif kind in KIND_ROWS:
            units[name] = KIND_ROWS[kind]
        elif kind != "logic":
            units[name] = unit_of(name)
    for name in sink_units:
        if sink_units[name].endswith(" macro"):
            sink_units[name] = sink_units[name].removesuffix(" macro") + " wrapper"
    logic_units, vote_ties = assign_logic(cells, loads, kinds, sink_units, label_of_cell)
    units.update(logic_units)
    logic_total = sum(1 for kind in kinds.values() if kind == "logic")
    unreached = sum(1 for unit in logic_units.values() if unit == UNREACHED)
    print(f"power_split: {count(logic_total)} logic cells traced, {count(logic_total - unreached)} assigned to a unit, "
          f"{count(unreached)} reach no flop, {count(vote_ties)} on a tied vote")

    out.mkdir(parents=True, exist_ok=True)
    total = sum(power[4] for power in instances.values())

    # Split against the report
    groups = Counter()
    for name, (cell, internal, switching, leakage, power) in instances.items():
        if MACRO.fullmatch(cell):
            group = "macro"
        elif name in label_of_cell:
            group = "clock"
        elif SEQUENTIAL.fullmatch(cell):
            group = "sequential"
        else:
            group = "combinational"
        groups[group] += power
        groups["internal"] += internal
        groups["switching"] += switching
        groups["leakage"] += leakage
    groups["total"] = total
    rows, tsv_rows = [], []
    for label, key in FIGURES.items():
        reported = figures[key] * 1e-3
        difference = groups[label] - reported
        rows.append([label, mw(reported, 4), mw(groups[label], 4),
                     "0.0000" if abs(difference) < 5e-8 else f"{difference * 1e3:+.4f}"])
        tsv_rows.append([label, figures[key], groups[label] * 1e3, difference * 1e3])
    write_table(out, "split", "Power in mW from the report and recomputed from the instances", [
        "figure", "report", "instances", "difference"], rows, tsv_rows, [
        "The clock group is every cell that the clock ports reach through buffers and the clock pins "
        "of the gates, the sequential group every other flop and latch."])

    # Kinds, with the flops by cell
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in kinds.items():
        cell, *powers = instances[name]
        keys = [kind] + ([f"flops, {cell}"] if kind == "flops" else [])
        for key in keys:
            sums[key][0] += 1
            for index, power in enumerate(powers, start=1):
                sums[key][index] += power
    order = []
    for kind, _, _ in KINDS:
        order.append(kind)
        if kind == "flops":
            order += sorted(key for key in sums if key.startswith("flops, "))
    rows, tsv_rows = [], []
    for key in order + ["total"]:
        cells_, internal, switching, leakage, power = (
            [sum(sums[kind][index] for kind, _, _ in KINDS) for index in range(5)] if key == "total" else sums[key])
        label = key if not key.startswith("flops, ") else f"flops, {literal(key[7:])}"
        rows.append([label, count(cells_), mw(internal), mw(switching), mw(leakage, 4), mw(power),
                     share(power, total)])
        tsv_rows.append([key, cells_, internal * 1e3, switching * 1e3, leakage * 1e3, power * 1e3,
                         100 * power / total])
    write_table(out, "kinds", "Power by kind of cell", [
        "kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows, tsv_rows)

    # Clock network by the gate or port that each cell serves
    network = defaultdict(lambda: [0, 0, 0, 0, 0, 0.0])
    for name, (root, group) in label_of_cell.items():
        kind = kinds[name]
        column = {"clock gates": 2, "tree-builder dummy loads": 1}.get(kind, 0)
        network[group][column] += 1
        network[group][5] += instances[name][4]
    for name, (root, group) in clock_sinks.items():
        network[group][3 if MACRO.fullmatch(instances[name][0]) else 4] += 1
    root_of_group = {group: root for root, group in label_of_cell.values()}
    root_of_group.update({port: port for port in CLOCK_PORTS})
    clock_total = sum(values[5] for values in network.values())
    rows, tsv_rows = [], []
    for group, values in sorted(network.items(), key=lambda item: -item[1][5]):
        buffers, dummies, gates, macros, registers, power = values
        parent = parent_of_group[group]
        rows.append([literal(group), literal(root_of_group[group]), literal(parent) if parent != "port" else "port",
                     count(buffers), count(dummies), count(gates), count(registers), count(macros), mw(power),
                     share(power, clock_total)])
        tsv_rows.append([group, root_of_group[group], parent, buffers, dummies, gates, registers, macros,
                         power * 1e3, 100 * power / clock_total])
    rows.append(["total", "", "", count(sum(v[0] for v in network.values())),
                 count(sum(v[1] for v in network.values())), count(sum(v[2] for v in network.values())),
                 count(sum(v[4] for v in network.values())), count(sum(v[3] for v in network.values())),
                 mw(clock_total), "100.00"])
    write_table(out, "clock_groups", "Clock network by the gate or clock port that it serves", [
        "served by", "clock", "fed by", "buffers", "dummy loads", "gates", "flops and latches", "macros",
        "mW", "share %"], rows, tsv_rows, [
        "A gate's copies in each tap region count as the gate. Buffers include the trunk, the taps, "
        "the tree builder's buffers, the balance buffers, the repeaters and any repair buffer on a clock net."])

    # Units
    table = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for name, unit in units.items():
        cell, internal, switching, leakage, power = instances[name]
        values = table[unit]
        if kinds[name] == "flops":
            values[0] += 1
            values[2] += internal
            values[3] += switching
        else:
            values[1] += 1
            values[4] += power
        values[5] += power
    rows, tsv_rows = [], []
    for unit in UNIT_ROWS:
        if unit not in table:
            continue
        flops, others, internal, switching, other_power, power = table[unit]
        rows.append([unit, count(flops), count(others), mw(internal), mw(switching), mw(other_power), mw(power),
                     share(power, total)])
        tsv_rows.append([unit, flops, others, internal * 1e3, switching * 1e3, other_power * 1e3, power * 1e3,
                         100 * power / total])
    rows.append(["total", count(sum(v[0] for v in table.values())), count(sum(v[1] for v in table.values())),
                 mw(sum(v[2] for v in table.values())), mw(sum(v[3] for v in table.values())),
                 mw(sum(v[4] for v in table.values())), mw(sum(v[5] for v in table.values())), "100.00"])
    write_table(out, "units", "Power by unit", [
        "unit", "flops", "logic cells", "flop internal mW", "flop switching mW", "logic mW", "total mW",
        "share %"], rows, tsv_rows, [
        f"The {count(logic_total)} unnamed logic cells were assigned by the netlist to the unit that owns most "
        f"of the flops, latches, gates and macros that their outputs reach through combinational cells. "
        f"{count(logic_total - unreached)} were assigned and {count(unreached)} reach no flop. On a tied vote "
        f"({count(vote_ties)} cells) the unit reached first breadth first wins. A macro counts for its wrapper. "
        "The clock network row holds every cell of the clock network, as in the report's clock group. Flop power "
        "columns leave out the flops' leakage, which is in the total. In the rows of buffers, ties, "
        "macros and fill the logic columns hold those cells."])

    # Register groups
    clock_density = {port: pin_activity(activity, port)[0] for port in CLOCK_PORTS}
    registers = defaultdict(lambda: [None, 0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in kinds.items():
        if kind != "flops":
            continue
        if name not in clock_sinks:
            fail(f"flop {name} is clocked from no clock port")
        group = re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])
        root = clock_sinks[name][0]
        values = registers[group]
        if values[0] not in (None, root):
            fail(f"register group {group} is clocked from both {values[0]} and {root}")
        values[0] = root
        values[1] += 1
        clock = pin_activity(activity, f"{name}.CLK")[0]
        values[2] += clock / clock_density[root]
        values[3] += pin_activity(activity, f"{name}.Q")[0]
        values[4] += instances[name][4]
        values[5] += clock / 2
    rows, tsv_rows, candidates = [], [], []
    flop_power = sum(values[4] for values in registers.values())
    for group, (root, flops, clock_sum, q_sum, power, edges) in sorted(registers.items(),
                                                                       key=lambda item: -item[1][4]):
        fraction = clock_sum / flops
        per_edge = q_sum / edges if edges else None
        shown = f"{per_edge:.3f}" if per_edge is not None else "-"
        rows.append([literal(group), literal(root), count(flops), f"{fraction:.3f}", shown, mw(power),
                     share(power, flop_power)])
        tsv_rows.append([group, root, flops, fraction, per_edge if per_edge is not None else "",
                         power * 1e3, 100 * power / flop_power])
        if fraction >= EVERY_CYCLE and per_edge is not None and per_edge < QUIET:
            candidates.append((group, root, flops, fraction, per_edge, power))
    write_table(out, "registers", "Register groups by flop power", [
        "register group", "clock", "flops", "clock fraction", "Q per edge", "flop mW", "share %"],
        rows, tsv_rows, [
        "The clock fraction is the density at the flops' clock pins over that of their clock port "
        f"({clock_density['clk_core']:.4g} for ``clk_core`` and {clock_density['clk_cfg']:.4g} for ``clk_cfg``), "
        "so 1.0 is a flop clocked every cycle. Q per edge is the Q transitions over the rising edges "
        "that reach the flops."])

    rows = [[literal(group), literal(root), count(flops), f"{fraction:.3f}", f"{per_edge:.3f}", mw(power),
             share(power, flop_power)] for group, root, flops, fraction, per_edge, power in candidates]
    tsv_rows = [[group, root, flops, fraction, per_edge, power * 1e3, 100 * power / flop_power]
                for group, root, flops, fraction, per_edge, power in candidates]
    candidate_flops = sum(candidate[2] for candidate in candidates)
    candidate_power = sum(candidate[5] for candidate in candidates)
    rows.append(["total", "", count(candidate_flops), "", "", mw(candidate_power), share(candidate_power, flop_power)])
    write_table(out, "gate_candidates", "Register groups clocked every cycle whose Q rarely changes", [
        "register group", "clock", "flops", "clock fraction", "Q per edge", "flop mW", "share %"],
        rows, tsv_rows, [
        f"A group is listed when its clock fraction is at least {EVERY_CYCLE} and its Q changes on fewer "
        f"than {QUIET:.0%} of its clock edges. The share is of the power of all {count(sum(v[1] for v in registers.values()))} "
        "flops."])

    # SRAM macros
    cycles = figures[WORKLOAD] / figures[PERIOD]
    rows, tsv_rows = [], []
    for name in sorted(name for name, kind in kinds.items() if kind == "SRAM macros"):
        cell, internal, switching, leakage, power = instances[name]
        row = [literal(name), mw(power)]
        tsv_row = [name, power * 1e3]
        for pin in SRAM_ENABLES:
            density, duty = pin_activity(activity, f"{name}.{pin}")
            row += [f"{duty:.4f}", f"{density:.3g}", count(round(duty * cycles))]
            tsv_row += [duty, density, duty * cycles]
        rows.append(row)
        tsv_rows.append(tsv_row)
    columns = ["macro", "mW"]
    for pin in SRAM_ENABLES:
        columns += [f"{pin} duty", f"{pin} density", f"{pin} cycles"]
    write_table(out, "srams", "SRAM macros and their enables", columns, rows, tsv_rows, [
        f"Cycles are the duty times the workload of {figures[WORKLOAD]:,.0f} ns over the {figures[PERIOD]} ns "
        f"core period ({count(round(cycles))} cycles). Densities are transitions per second."])

    print(f"power_split: {total * 1e3:.3f} mW in {count(len(instances))} instances, "
          f"{time.time() - started:.1f} s, tables in {out}")

    # Hold the power to its budget
    if args.budget_mw is not None:
        power = figures[FIGURES["total"]]
        if power > args.budget_mw:
            fail(f"{power:.3f} mW is over the budget of {args.budget_mw:.3f} mW")
        print(f"power_split: PASS, {power:.3f} mW within the budget of {args.budget_mw:.3f} mW")


if __name__ == "__main__":
    main()
