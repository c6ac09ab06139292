#!/usr/bin/env python3
# Integration guide tables from one run
import argparse
import json
import os
import re
import sys

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CORNER_SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typ", "fast_1p32V_m40C": "fast"}
CORNER_LABEL = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
MODES = ("func", "shift")
CLOCKS = ("clk_core", "clk_cfg")
CHECKS = ("setup", "hold")
LINKS = ("sample chain", "register requests", "register acknowledges", "scan chains")
RAILS = ("VDD", "VSS")

# The acknowledges run east to west, so copy 0 receives them and is the late
# copy when copy 1's clock pins are early.
RECEIVED_BY_COPY0 = ("register acknowledges",)

# Lines that every summary may carry and that are not read: comments and
# blank lines. In the clock-tree file, every line not starting with
# "clock_tree:" is ignored as well.
IGNORED = re.compile(r"(#.*)?")
NUMBER = r"[+-]?\d+\.\d+"

LIBERTY_ROWS = (
    ("setup and hold, {min} ns input slew", ("setup, min slew", "hold, min slew")),
    ("setup and hold, {max} ns input slew", ("setup, max slew", "hold, max slew")),
    ("clock to output", ("clock to output, late", "clock to output, early")),
    ("clock latency", ("clock latency",)),
)

# Port-caps groups as the guide names them, in its row order
# A row of several summary groups shows the largest of them.
CAP_ROWS = (
    ("``cfg_e`` requests", ("cfg_e requests",)),
    ("``cfg_w`` acknowledges", ("cfg_w acknowledges",)),
    ("``cfg_e`` acknowledges", ("cfg_e acknowledges",)),
    ("``cfg_w`` requests", ("cfg_w requests",)),
    ("``smp_w_*``", ("smp_w",)),
    ("``smp_e_*``", ("smp_e",)),
    ("``scan_w_si``", ("scan_w_si",)),
    ("``scan_e_so``", ("scan_e_so",)),
    ("``desc_*``", ("desc in",)),
    ("``desc_ready``", ("desc_ready",)),
    ("``sym_ready``", ("sym_ready",)),
    ("``sym_*``", ("sym out",)),
    ("resets, ``strap_pos``, ``scan_en``, ``test_mode``", ("resets", "strap_pos", "scan_en, test_mode")),
    ("``clk_core``, ``clk_cfg``", ("clocks",)),
)
# The supply pins are listed by port-caps with no target and are left out
CAP_LEFT_OUT = ("supplies",)
CAP_UNJUDGED = {"clocks": "clock-tree", "supplies": "supply"}

# Output groups of the port-ramps table, with the port-caps group of the same pins
RAMP_GROUPS = (
    ("``cfg_e`` requests", "cfg_e requests", r"cfg_e_(req|we|addr\[\d+\]|wdata\[\d+\])"),
    ("``cfg_w`` acknowledges", "cfg_w acknowledges", r"cfg_w_(ack|rdata\[\d+\])"),
    ("``smp_e_*``", "smp_e", r"smp_e_\w+(\[\d+\])?"),
    ("``scan_e_so``", "scan_e_so", r"scan_e_so\[\d+\]"),
    ("``desc_ready``", "desc_ready", r"desc_ready"),
    ("``sym_*``", "sym out", r"sym_(valid|last|data\[\d+\])"),
)


class InputError(Exception):
    def __init__(self, path, line, text):
        super().__init__(f"{path}:{line}: {text}" if line else f"{path}: {text}")


def decimals(text, least):
    """Drop trailing zeros of a number, keeping at least the given decimals."""
    whole, _, fraction = text.lstrip("+").partition(".")
    fraction = fraction.rstrip("0")
    fraction += "0" * max(0, least - len(fraction))
    return f"{whole}.{fraction}" if fraction else whole


def read_lines(path):
    try:
        with open(path) as stream:
            return [(number, line.rstrip("\n")) for number, line in enumerate(stream, 1)]
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(path, None, f"cannot read ({error.strerror if isinstance(error, OSError) else error})")


def read_summary(path, headers):
    """Rows by section of a tab-separated summary that ends in a PASS verdict.

    headers maps each column header line to its section. A None header opens
    the file with a section of its own. Comment lines are returned as well.
    """
    lines = read_lines(path)
    sections = {header: [] for header in headers}
    section_lines = {}
    comments = []
    current = None if None in headers else False
    verdict = None
    for number, line in lines:
        if IGNORED.fullmatch(line):
            if line:
                comments.append((number, line))
            continue
        if verdict is not None:
            raise InputError(path, number, f"line after the verdict on line {verdict}: '{line}'")
        if line == "PASS":
            verdict = number
        elif line == "FAIL" or line.startswith("FAIL\t"):
            raise InputError(path, number, f"the check failed: '{line}'")
        elif line in headers:
            if line in section_lines:
                raise InputError(path, number, f"second header of a section read on line {section_lines[line]}")
            current = line
            section_lines[line] = number
        elif current is False:
            raise InputError(path, number, f"row before any column header: '{line}'")
        else:
            fields = line.split("\t")
            if len(fields) != headers[current]:
                raise InputError(path, number, f"cannot read '{line}', {len(fields)} fields and not {headers[current]}")
            sections[current].append((number, fields))
    for header in headers:
        if header is not None and header not in section_lines:
            shown = header.replace("\t", " ")
            raise InputError(path, None, f"no section with the header '{shown}'")
    if verdict is None:
        raise InputError(path, lines[-1][0] if lines else None, "no PASS verdict line")
    return sections, section_lines, comments


def match(pattern, text, path, number):
    found = re.fullmatch(pattern, text)
    if not found:
        raise InputError(path, number, f"cannot read '{text}'")
    return found


def store(table, key, value, path, number):
    if key in table:
        raise InputError(path, number, f"second row for {' '.join(map(str, key))}, first on line {table[key][0]}")
    table[key] = (number,) + value


def need(table, keys, path, line, what):
    for key in keys:
        if key not in table:
            raise InputError(path, line, f"no {what} for {' '.join(map(str, key))}")


# Pin match
def pin_match(path):
    sections, _, _ = read_summary(path, {None: 3})
    views = {}
    for number, fields in sections[None]:
        view = match(r"database|LEF", fields[0], path, number).group(0)
        pairs = match(r"(\d+) pairs", fields[1], path, number).group(1)
        worst = match(r"worst offset difference (\d+\.\d+) um", fields[2], path, number).group(1)
        store(views, (view,), (pairs, worst), path, number)
    need(views, [("database",), ("LEF",)], path, None, "row")
    return [[view, views[(view,)][1], views[(view,)][2], "pass"] for view in ("database", "LEF")]


# Liberty check
def liberty_check(path):
    header = "mode\tcorner\tarc kind\tarcs\tworst ps\tat"
    sections, section_lines, comments = read_summary(path, {header: 6})
    slews = None
    for number, line in comments:
        found = re.fullmatch(r"# data inputs driven by a ramp at the pin of (\d+\.\d+) ns \(min slew\) and "
                             r"(\d+\.\d+) ns \(max slew\)", line)
        if found:
            if slews:
                raise InputError(path, number, "second line of input slews, the runs differ in their slews")
            slews = found.groups()
    if not slews:
        raise InputError(path, None, "no line giving the input slews ('# data inputs driven by a ramp ...')")

    kinds = [kind for _, group in LIBERTY_ROWS for kind in group]
    arcs = {}
    for number, fields in sections[header]:
        mode, corner, kind, count, worst, _ = fields
        if mode not in MODES or corner not in CORNERS or kind not in kinds:
            raise InputError(path, number, f"unknown mode, corner or arc kind in '{' '.join(fields[:3])}'")
        match(r"\d+", count, path, number)
        worst = float(match(NUMBER, worst, path, number).group(0))
        store(arcs, (mode, corner, kind), (worst,), path, number)
    need(arcs, [(mode, corner, kind) for mode in MODES for corner in CORNERS for kind in kinds],
         path, section_lines[header], "row")

    rows = []
    for label, group in LIBERTY_ROWS:
        within = max(abs(arcs[(mode, corner, kind)][1]) for mode in MODES for corner in CORNERS for kind in group)
        rows.append([label.format(min=decimals(slews[0], 2), max=decimals(slews[1], 2)), f"{within:.1f}"])
    return rows


# Clock trees
def clock_trees(path):
    corner = r"corner (slow|typ|fast)"
    clock = r"corner (slow|typ|fast) mode (func|shift) (clk_core|clk_cfg)"
    known = (
        ("insertion", rf"clock_tree: {clock} flops \d+ insertion (\d+\.\d+) ns \(limit (\d+\.\d+)\) at \S+"),
        ("skew", rf"clock_tree: {clock} skew (\d+\.\d+) ns \(limit (\d+\.\d+)\)"),
        ("done", rf"clock_tree: {corner} mode (func|shift) done, (\d+) failure\(s\)"),
        ("verdict", r"clock_tree: passed at every corner \(([a-z ]+)\) and mode \(([a-z ]+)\)"),
        ("estimated", rf"clock_tree: {corner} parasitics estimated from placement"),
        ("failure", r"clock_tree: (FAIL|FAILED)\b.*"),
        ("failure", rf"clock_tree: {corner} mode (func|shift) slew \d+\.\d+ ns over .*"),
        # Lines known and not shown in the guide
        ("skipped", rf"clock_tree: {corner} mode (func|shift) on \S+"),
        ("skipped", rf"clock_tree: {corner} parasitics from \S+"),
        ("skipped", rf"clock_tree: {clock} earliest \d+\.\d+ ns at \S+, mean \d+\.\d+ ns"),
        ("skipped", rf"clock_tree: {corner} mode (func|shift) clock slew \d+\.\d+ ns at worst over \d+ pins of \d+ nets, at \S+"),
        ("skipped", rf"clock_tree: {corner} mode (func|shift) worst slew \d+\.\d+ ns on \S+ at \S+"),
        ("skipped", rf"clock_tree: {corner} macro \S+ \d+\.\d+ ns"),
    )
    figures = {}
    limits = {}
    sessions = {}
    verdict = None
    for number, line in read_lines(path):
        if not line.startswith("clock_tree:"):
            continue
        if verdict is not None:
            raise InputError(path, number, f"clock_tree line after the verdict on line {verdict}: '{line}'")
        for kind, pattern in known:
            found = re.fullmatch(pattern, line)
            if found:
                break
        else:
            raise InputError(path, number, f"cannot read '{line}'")
        if kind in ("failure", "estimated"):
            raise InputError(path, number, f"the clock-tree check did not pass: '{line}'")
        if kind in ("insertion", "skew"):
            short, mode, name, value, limit = found.groups()
            store(figures, (short, mode, name, kind), (value, line), path, number)
            limits.setdefault(kind, set()).add(limit)
        elif kind == "done":
            short, mode, failures = found.groups()
            if failures != "0":
                raise InputError(path, number, f"the clock-tree check did not pass: '{line}'")
            store(sessions, (short, mode), (), path, number)
        elif kind == "verdict":
            if set(found.group(1).split()) != set(CORNER_SHORT.values()) or set(found.group(2).split()) != set(MODES):
                raise InputError(path, number, "the check did not cover every corner (slow typ fast) and mode (func shift)")
            verdict = number
    if verdict is None:
        raise InputError(path, None, "no verdict line ('clock_tree: passed at every corner ...')")
    need(sessions, [(CORNER_SHORT[corner], mode) for corner in CORNERS for mode in MODES], path, verdict,
         "finished session")
    need(figures, [(CORNER_SHORT[corner], mode, name, kind) for corner in CORNERS for mode in MODES
                   for name in CLOCKS for kind in ("insertion", "skew")], path, verdict, "figure")
    for kind, values in limits.items():
        if len(values) != 1:
            raise InputError(path, None, f"the {kind} limits differ between sessions: {', '.join(sorted(values))}")

    # Show func mode, and stop where shift mode differs
    rows = []
    for name in CLOCKS:
        for corner in CORNERS:
            row = [f"``{name}``", CORNER_LABEL[corner]]
            for kind in ("insertion", "skew"):
                func = figures[(CORNER_SHORT[corner], "func", name, kind)]
                shift = figures[(CORNER_SHORT[corner], "shift", name, kind)]
                if func[1] != shift[1]:
                    raise InputError(path, shift[0], f"{name} {kind} at {CORNER_SHORT[corner]} is {shift[1]} ns in "
                                     f"shift mode and {func[1]} ns in func mode on line {func[0]}")
                row.append(func[1])
            rows.append(row)
    limit = {kind: decimals(next(iter(values)), 1) for kind, values in limits.items()}
    return rows, limit


# Two-copy check
def two_copy(path):
    slack_header = "corner\tmode\tskew\tcheck\tlinks\tpaths\tmodels\tflat\tmissed (models, flat)"
    load_header = "corner\tlinks\tworst slew\tat\tnet cap\ton\tbeyond pin\tload target\ton"
    sections, section_lines, _ = read_summary(path, {slack_header: 9, load_header: 9})

    slacks = {}
    skews = set()
    for number, fields in sections[slack_header]:
        corner, mode, skew, check, link, paths, models, flat, missed = fields
        if corner not in CORNERS or mode not in MODES or check not in CHECKS or link not in LINKS:
            raise InputError(path, number, f"unknown corner, mode, check or link in '{' '.join(fields[:5])}'")
        skew = match(r"[+-]\d+\.\d+", skew, path, number).group(0)
        match(r"\d+", paths, path, number)
        models = match(NUMBER, models, path, number).group(0)
        flat = match(NUMBER, flat, path, number).group(0)
        if match(r"(\d+), (\d+)", missed, path, number).groups() != ("0", "0"):
            raise InputError(path, number, f"{link} missed {check} on some paths ({missed})")
        skews.add(skew)
        store(slacks, (corner, mode, skew, check, link), (models, flat), path, number)
    magnitudes = {skew.lstrip("+-") for skew in skews}
    if len(magnitudes) != 1 or skews != {"+" + min(magnitudes), "-" + min(magnitudes)}:
        raise InputError(path, section_lines[slack_header], f"skews {', '.join(sorted(skews))} are not one "
                         "allowance in both directions")
    allowance = min(magnitudes)
    need(slacks, [(corner, mode, sign + allowance, check, link) for corner in CORNERS for mode in MODES
                  for sign in "+-" for check in CHECKS for link in LINKS], path, section_lines[slack_header], "row")

    loads = {}
    for number, fields in sections[load_header]:
        corner, link, slew, _, cap, _, beyond, _, _ = fields
        if corner not in CORNERS or link not in LINKS:
            raise InputError(path, number, f"unknown corner or link in '{' '.join(fields[:2])}'")
        slew = match(r"\d+\.\d+", slew, path, number).group(0)
        match(r"\d+\.\d+", cap, path, number)
        beyond = match(r"\d+\.\d+", beyond, path, number).group(0)
        store(loads, (corner, link), (slew, beyond), path, number)
    need(loads, [(corner, link) for corner in CORNERS for link in LINKS], path, section_lines[load_header], "row")

    # Find the worst slack of each check and where it lies
    def where(check, column, value):
        places = {}
        for (corner, mode, skew, row_check, link), row in slacks.items():
            if row_check == check and float(row[column]) == value:
                places.setdefault((link, corner, skew), []).append(mode)
        texts = []
        for (link, corner, skew), modes in places.items():
            direction = "late" if skew.startswith("+") else "early"
            texts.append(f"{link}, {CORNER_LABEL[corner]} corner, {' and '.join(modes)}, "
                         f"copy 1 {decimals(allowance, 1)} ns {direction}")
        return "; ".join(texts)

    worst_rows = []
    for check in CHECKS:
        worst = [min(float(row[column]) for key, row in slacks.items() if key[3] == check) for column in (1, 2)]
        places = [where(check, column, value) for column, value in zip((1, 2), worst)]
        place = places[0] if places[0] == places[1] else f"{places[0]} (models); {places[1]} (flat)"
        worst_rows.append([check, f"{worst[0]:+.3f}", f"{worst[1]:+.3f}", place])

    hold_rows = []
    for link in LINKS:
        skew = ("-" if link in RECEIVED_BY_COPY0 else "+") + allowance
        row = [link]
        for mode in MODES:
            row += slacks[("fast_1p32V_m40C", mode, skew, "hold", link)][1:]
        hold_rows.append(row)

    load_rows = []
    for link in LINKS:
        load_rows.append([link] + [loads[(corner, link)][1] for corner in CORNERS] + [loads[("slow_1p08V_125C", link)][2]])
    return worst_rows, hold_rows, load_rows, decimals(allowance, 1)


# Port capacitance
def port_caps(path):
    header = "group\tdirection\tpins\ttarget\t" + "\t".join(CORNERS) + "\tlargest at\tpins over"
    sections, section_lines, _ = read_summary(path, {header: 9})
    known = [group for _, groups in CAP_ROWS for group in groups] + list(CAP_LEFT_OUT)
    groups = {}
    for number, fields in sections[header]:
        group, direction, pins, target, slow, typical, fast, largest, over = fields
        if group not in known:
            raise InputError(path, number, f"unknown group '{group}'")
        direction = match(r"input|output", direction, path, number).group(0)
        pins = int(match(r"\d+", pins, path, number).group(0))
        caps = [float(match(r"\d+\.\d+", cap, path, number).group(0)) for cap in (slow, typical, fast)]
        match(r"\S+", largest, path, number)
        if group in CAP_UNJUDGED:
            if target != CAP_UNJUDGED[group] or over != "-":
                raise InputError(path, number, f"the {group} group has a target or pins over it")
        else:
            target = match(r"\d+", target, path, number).group(0)
            over = int(match(r"\d+", over, path, number).group(0))
        store(groups, (group,), (direction, pins, target, caps, largest, over), path, number)
    need(groups, [(group,) for group in known], path, section_lines[header], "row")

    rows = []
    for label, members in CAP_ROWS:
        entries = [groups[(group,)] for group in members]
        directions = {entry[1] for entry in entries}
        targets = {entry[3] for entry in entries}
        if len(directions) != 1 or len(targets) != 1:
            raise InputError(path, entries[0][0], f"the groups {', '.join(members)} differ in direction or target")
        caps = [max(entry[4][index] for entry in entries) for index in range(3)]
        largest = max(entries, key=lambda entry: max(entry[4]))[5]
        if members[0] in CAP_UNJUDGED:
            target, over = "none", "\\-"
        else:
            target = entries[0][3]
            over = f"{sum(entry[6] for entry in entries)} of {sum(entry[2] for entry in entries)}"
        rows.append([label, "in" if entries[0][1] == "input" else "out", target] +
                    [f"{cap:.1f}" for cap in caps] + [f"``{largest}``", over])
    pins = {group: entry[2] for (group,), entry in groups.items()}
    return rows, pins


# Port ramps
def port_ramps(path, pins_by_group):
    lines = read_lines(path)
    title = None
    header = None
    worst = {}
    seen = {}
    for number, line in lines:
        if title is None:
            title = re.fullmatch(r"# Input slew of each output buffer, ns, worst of rise and fall, (\S+), "
                                 r"limit (\d+\.\d+) ns", line)
            if not title:
                raise InputError(path, number, "not the title line of a port-ramps table")
            continue
        if IGNORED.fullmatch(line):
            continue
        if header is None:
            if line != "port\tbuffer\tcell\tslew":
                raise InputError(path, number, f"cannot read '{line}', expected the column header")
            header = number
            continue
        port, _, _, slew = match(r"(\S+)\t(\S+)\t(\S+)\t(\d+\.\d+)", line, path, number).groups()
        if port in seen:
            raise InputError(path, number, f"second row for {port}, first on line {seen[port]}")
        seen[port] = number
        for label, group, pattern in RAMP_GROUPS:
            if re.fullmatch(pattern, port):
                break
        else:
            raise InputError(path, number, f"output {port} is in no group")
        if float(slew) > float(title.group(2)):
            raise InputError(path, number, f"{port} sees {slew} ns, over the {title.group(2)} ns limit")
        count, top = worst.get(group, (0, None))
        if top is None or float(slew) > float(top[0]):
            top = (slew, port)
        worst[group] = (count + 1, top)
    if title is None or header is None:
        raise InputError(path, None, "no title line or column header of a port-ramps table")
    if title.group(1) not in CORNERS:
        raise InputError(path, 1, f"unknown corner {title.group(1)}")

    # Check every output of the models against the table
    rows = []
    for label, group, _ in RAMP_GROUPS:
        count, top = worst.get(group, (0, None))
        if count != pins_by_group[group]:
            raise InputError(path, None, f"{count} outputs of the group {group}, and port-caps counts {pins_by_group[group]}")
        rows.append([label, str(count), top[0], f"``{top[1]}``"])
    return rows, CORNER_LABEL[title.group(1)], decimals(title.group(2), 2)


# Static IR drop
def ir_drop(path):
    lines = read_lines(path)
    text = "\n".join(line for _, line in lines)

    def line_of(word):
        index = text.find(f'"{word}"')
        return text.count("\n", 0, index) + 1 if index >= 0 else None

    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(path, error.lineno, f"cannot read the JSON ({error.msg})")
    try:
        check = report["checks"]["ir"]
        status = check["status"]
        items = check["items"]
    except (KeyError, TypeError) as error:
        raise InputError(path, None, f"no checks.ir status and items ({error})")
    if status != "pass":
        raise InputError(path, line_of("ir"), f"the ir check did not pass (status '{status}')")

    rails = {}
    for item in items:
        name = item.get("name") if isinstance(item, dict) else None
        number = line_of(name) if name else None
        found = re.fullmatch(r"drop/(VDD|VSS)", name or "")
        if not found:
            raise InputError(path, number, f"unknown ir item '{name}'")
        if item.get("status") != "pass":
            raise InputError(path, number, f"the ir item {name} did not pass (status '{item.get('status')}')")
        figures = re.fullmatch(r"(\d+\.\d+) % \(at most (\d+(?:\.\d+)?)\), (\d+\.\d+) mV at .+", str(item.get("text")))
        if not figures:
            raise InputError(path, number, f"cannot read the ir item {name}: '{item.get('text')}'")
        store(rails, (found.group(1),), tuple(float(value) for value in figures.groups()), path, number)
    need(rails, [(rail,) for rail in RAILS], path, line_of("ir"), "ir item")
    limits = {rails[(rail,)][2] for rail in RAILS}
    if len(limits) != 1:
        raise InputError(path, line_of("ir"), "the rails have different limits")

    limit = limits.pop()
    rows = []
    for rail in RAILS:
        _, drop, _, millivolts = rails[(rail,)]
        rows.append([rail, f"{drop:.3f}", f"{millivolts:.2f}", f"{100 * drop / limit:.1f}%"])
    return rows, f"{limit:g}"


def table(caption, header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return "\n".join([f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Write the integration guide's tables of one run.")
    parser.add_argument("--run", required=True, help="run number named in every caption")
    parser.add_argument("--release", required=True, help="release, for example 1.3")
    parser.add_argument("--views", required=True, help="folder of pin_match.txt, liberty_check.txt, port_caps.txt, two_copy.txt")
    parser.add_argument("--clock-tree", required=True, help="output of make clock-tree")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--port-ramps", required=True, help="table of make port-ramps")
    parser.add_argument("--out", required=True, help="folder for the .rst files")
    args = parser.parse_args()
    if not re.fullmatch(r"[1-9]\d*", args.run):
        parser.error(f"--run {args.run} is not a run number")
    if not re.fullmatch(r"\d+\.\d+", args.release):
        parser.error(f"--release {args.release} is not of the form X.Y")

    # Read every input before writing anything
    views = args.views
    run = f"run {args.run}"
    try:
        print(f"guide_tables: reading the summaries in {views}")
        pins = pin_match(os.path.join(views, "pin_match.txt"))
        liberty = liberty_check(os.path.join(views, "liberty_check.txt"))
        caps, pins_by_group = port_caps(os.path.join(views, "port_caps.txt"))
        worst, hold, loads, allowance = two_copy(os.path.join(views, "two_copy.txt"))
        print(f"guide_tables: reading {args.clock_tree}, {args.port_ramps} and {args.report}")
        trees, tree_limits = clock_trees(args.clock_tree)
        ramps, ramp_corner, ramp_limit = port_ramps(args.port_ramps, pins_by_group)
        drops, drop_limit = ir_drop(args.report)
    except InputError as error:
        print(f"guide_tables: FAIL  {error}")
        return 1

    tables = {
        "pin_match.rst": table(
            f"West and east pins (pin match, ``build/views/pin_match.txt``, {run})",
            ["view", "west and east pairs", "worst offset difference (um)", "result"], pins),
        "liberty_check.rst": table(
            "Difference between model and routed design, over both modes and every corner "
            f"(Liberty check, ``build/views/liberty_check.txt``, {run})",
            ["arcs", "within (ps)"], liberty),
        "clock_trees.rst": table(
            f"Clock trees behind the pins, limits {tree_limits['insertion']} ns insertion and "
            f"{tree_limits['skew']} ns skew (clock-tree check, {run})",
            ["clock", "corner", "insertion (ns)", "skew at flops (ns)"], trees),
        "link_slack.rst": table(
            "Worst link slack in ns over both skew directions, both modes and every corner "
            f"(two-copy check, ``build/views/two_copy.txt``, {run})",
            ["check", "with the models", "flat", "where"], worst),
        "link_hold.rst": table(
            f"Hold in ns at the fast corner with the receiving copy's clock pins {allowance} ns late "
            f"(two-copy check, ``build/views/two_copy.txt``, {run})",
            ["link", "func models", "func flat", "shift models", "shift flat"], hold),
        "pin_caps.rst": table(
            "Largest pin capacitance in fF of each group, over both modes "
            f"(port-caps check, ``build/views/port_caps.txt``, {run})",
            ["group", "direction", "target", "slow", "typical", "fast", "largest at", "pins over"], caps),
        "link_slews.rst": table(
            "Worst slew in ns into the receiving copy, and worst capacitance in fF beyond the sending pin "
            f"at the slow corner (two-copy check, ``build/views/two_copy.txt``, {run})",
            ["link", "slow", "typical", "fast", "beyond the pin, slow"], loads),
        "port_ramps.rst": table(
            f"Worst input ramp in ns of the output buffers by port group at the {ramp_corner} corner, "
            f"limit {ramp_limit} ns (port-ramps check, ``build/port_ramps.txt``, {run})",
            ["group", "outputs", "worst ramp (ns)", "at"], ramps),
        "ir_drop.rst": table(
            f"Static IR drop of one copy fed at every TopMetal1 pin, limit {drop_limit}% per rail "
            f"(sign-off ir check, ``build/signoff/siceq/report.json``, {run})",
            ["rail", "drop (%)", "mV", "share of the limit"], drops),
    }

    # Write one file per table
    os.makedirs(args.out, exist_ok=True)
    stamp = (f".. Generated by scripts/views/guide_tables.py from run {args.run} (release {args.release}). "
             "Do not edit by hand, run make guide-tables again.")
    for name, text in tables.items():
        with open(os.path.join(args.out, name), "w") as out:
            out.write(f"{stamp}\n\n{text}\n")
        print(f"guide_tables: wrote {os.path.join(args.out, name)}")
    print(f"guide_tables: passed, {len(tables)} tables of run {args.run} (release {args.release}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
