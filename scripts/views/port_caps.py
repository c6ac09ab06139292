#!/usr/bin/env python3
# Pin capacitance of the Liberty models
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Port groups with their targets in pF
# The clock pins have no target here. The clock-tree check times the tree
# behind each pin with the constraints' sg13g2_buf_4 driver and holds every
# clock network pin, the pin's own loads included, to 0.19 ns.
GROUPS = (
    ("cfg_e requests", "output", r"cfg_e_(req|we|addr\[\d+\]|wdata\[\d+\])", 0.010),
    ("cfg_w acknowledges", "output", r"cfg_w_(ack|rdata\[\d+\])", 0.010),
    ("cfg_e acknowledges", "input", r"cfg_e_(ack|rdata\[\d+\])", 0.010),
    ("cfg_w requests", "input", r"cfg_w_(req|we|addr\[\d+\]|wdata\[\d+\])", 0.010),
    ("smp_w", "input", r"smp_w_\w+(\[\d+\])?", 0.010),
    ("smp_e", "output", r"smp_e_\w+(\[\d+\])?", 0.010),
    ("scan_w_si", "input", r"scan_w_si\[\d+\]", 0.010),
    ("scan_e_so", "output", r"scan_e_so\[\d+\]", 0.010),
    ("desc in", "input", r"desc_(valid|last|data\[\d+\])", 0.020),
    ("desc_ready", "output", r"desc_ready", 0.020),
    ("sym_ready", "input", r"sym_ready", 0.020),
    ("sym out", "output", r"sym_(valid|last|data\[\d+\])", 0.020),
    ("resets", "input", r"rst_(core|cfg)_n", 0.010),
    ("strap_pos", "input", r"strap_pos\[\d+\]", 0.010),
    ("scan_en, test_mode", "input", r"scan_en|test_mode", 0.010),
    ("clocks", "input", r"clk_(core|cfg)", None),
    ("supplies", "input", r"VDD|VSS", None),
)
UNJUDGED = {"clocks": "clock-tree", "supplies": "supply"}


def group_of(name, direction):
    for group, wanted, pattern, target in GROUPS:
        if re.fullmatch(pattern, name):
            if direction != wanted:
                raise ValueError(f"pin {name} is an {direction}, but its group {group} holds {wanted}s")
            return group, target
    raise ValueError(f"pin {name} belongs to no port group")


def pin_caps(path):
    library = liberty.parse(path)
    if library.attributes.get("capacitive_load_unit") != ["1", "pF"]:
        raise ValueError(f"{path} does not give capacitance in pF")
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    caps = {}
    for pin in liberty.cell_pins(cells[0]):
        values = [float(pin.attributes[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                  if key in pin.attributes]
        if not values:
            raise ValueError(f"{path}: pin {pin.name()} has no capacitance")
        caps[pin.name()] = (pin.attributes.get("direction"), max(values))
    if not caps:
        raise ValueError(f"{path} has no pins")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True)
    parser.add_argument("models", nargs="+", help="MODE_CORNER:MODEL.lib")
    args = parser.parse_args()

    failures = []
    largest = {}
    worst_pin = {}
    pins_found = {}
    seen = set()
    for entry in args.models:
        try:
            name, path = entry.split(":")
            mode, corner = name.split("_", 1)
            if corner not in CORNERS:
                raise ValueError(f"unknown corner {corner}")
            print(f"port_caps: reading {os.path.basename(path)}")
            caps = pin_caps(path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            failures.append(f"{entry}: {error}")
            continue
        seen.add((mode, corner))
        if pins_found and set(caps) != set(next(iter(pins_found.values()))):
            failures.append(f"{name}: the pins differ from those of the other models")
        pins_found[name] = caps

        # Keep the largest pin of each group and every pin over its target
        for pin, (direction, cap) in caps.items():
            try:
                group, target = group_of(pin, direction)
            except ValueError as error:
                failures.append(f"{name}: {error}")
                continue
            key = (group, corner)
            if key not in largest or cap > largest[key][0]:
                largest[key] = (cap, pin)
            if target is not None and cap > target:
                previous = worst_pin.get(pin)
                if previous is None or cap > previous[0]:
                    worst_pin[pin] = (cap, corner, target, group)

    for mode in ("func", "shift"):
        for corner in CORNERS:
            if (mode, corner) not in seen:
                failures.append(f"no {mode} model at {corner} was read")
    for group, direction, pattern, target in GROUPS:
        for corner in CORNERS:
            if (group, corner) not in largest:
                failures.append(f"no pin of the group {group} at {corner}")

    over_by_group = {}
    for pin, (cap, corner, target, group) in sorted(worst_pin.items(), key=lambda item: -item[1][0]):
        over_by_group[group] = over_by_group.get(group, 0) + 1
        failures.append(f"{pin}: {cap * 1000:.1f} fF at {corner}, over the {target * 1000:.0f} fF target")

    # Write one row per group with its largest pin at each corner
    pin_count = {}
    if pins_found:
        for pin, (direction, cap) in next(iter(pins_found.values())).items():
            try:
                group, _ = group_of(pin, direction)
            except ValueError:
                continue
            pin_count[group] = pin_count.get(group, 0) + 1
    with open(args.summary, "w") as out:
        out.write("# Pin capacitance of the Liberty models, by make port-caps: largest pin of each group in fF,\n")
        out.write("# over both modes; the clock pins are judged by the clock-tree check\n")
        out.write("group\tdirection\tpins\ttarget\t" + "\t".join(CORNERS) + "\tlargest at\tpins over\n")
        for group, direction, pattern, target in GROUPS:
            figures = [largest.get((group, corner)) for corner in CORNERS]
            values = "\t".join(f"{figure[0] * 1000:.1f}" if figure else "-" for figure in figures)
            top = max((figure for figure in figures if figure), default=None)
            limit = f"{target * 1000:.0f}" if target is not None else UNJUDGED[group]
            out.write(f"{group}\t{direction}\t{pin_count.get(group, 0)}\t{limit}\t{values}\t"
                      f"{top[1] if top else '-'}\t{over_by_group.get(group, 0) if target is not None else '-'}\n")
        for failure in failures:
            out.write(f"FAIL\t{failure}\n")
        out.write(f"{'FAIL' if failures else 'PASS'}\n")

    for group, direction, pattern, target in GROUPS:
        figures = [largest.get((group, corner)) for corner in CORNERS]
        text = ", ".join(f"{figure[0] * 1000:.1f}" if figure else "-" for figure in figures)
        limit = f"target {target * 1000:.0f} fF" if target is not None else f"no target ({UNJUDGED[group]})"
        print(f"port_caps: {group:<20} {text} fF at slow, typ, fast; {limit}")
    for failure in failures[:40]:
        print(f"port_caps: FAIL  {failure}")
    if len(failures) > 40:
        print(f"port_caps: ... and {len(failures) - 40} more")
    if failures:
        print(f"port_caps: FAILED, {len(failures)} findings; summary in {args.summary}")
        return 1
    print(f"port_caps: passed, every signal pin within its target; summary in {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
