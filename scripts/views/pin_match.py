#!/usr/bin/env python3
# West and east pins of the abstract and the routed database
import argparse
import re
import sys

# Edge of every port family by the interface guide
EDGE_RULES = [
    (r"smp_w_|cfg_w_|scan_w_si", "west"),
    (r"smp_e_|cfg_e_|scan_e_so", "east"),
    (r"desc_|strap_|clk_|rst_|scan_en$|test_mode$", "north"),
    (r"sym_", "south"),
]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_shapes(path):
    die = None
    spacing = {}
    pins = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "layer":
            spacing[fields[1]] = float(fields[2])
        elif fields[0] == "pin":
            name, direction, use, layer = fields[1:5]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, tuple(float(value) for value in fields[5:9])))
        elif fields[0] == "end":
            ended = True
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if die is None or not pins or not ended:
        raise ValueError(f"{path} is incomplete")
    return die, spacing, pins


def read_lef(path, macro):
    die = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            die = (0.0, 0.0, float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": "", "use": "", "shapes": []})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise ValueError(f"{path}: a RECT outside a pin or obstruction")
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == list(pins)[-1]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    if die is None or not pins:
        raise ValueError(f"{path} holds no macro {macro} with a size and pins")
    for pin in pins.values():
        pin["direction"] = {"INOUT": "INOUT", "INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(pin["direction"], pin["direction"])
    return die, pins, obstructions


def partner(name):
    if name.startswith("scan_w_si"):
        return "scan_e_so" + name[len("scan_w_si"):]
    return name.replace("_w_", "_e_", 1)


def judge(source, die, spacing, pins, limit_um):
    """Findings of one view, the pair count and the worst offset difference."""
    findings = []
    x0, y0, x1, y1 = die
    edges = {}
    for name, pin in sorted(pins.items()):
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["shapes"]:
            half = spacing.get(layer, 0.0) / 2
            if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
                findings.append(f"{source}: {name} on {layer} reaches outside the die")
            if layer == FREE_LAYER:
                findings.append(f"{source}: {name} has a shape on {FREE_LAYER}")
            touching = [edge for edge, gap in (("west", box[0] - x0), ("north", y1 - box[3]),
                                                ("east", x1 - box[2]), ("south", box[1] - y0)) if gap <= 0.0]
            if supply:
                if layer != SUPPLY_LAYER:
                    findings.append(f"{source}: supply {name} has a shape on {layer}, not {SUPPLY_LAYER}")
                own = []
            else:
                if len(touching) != 1:
                    findings.append(f"{source}: {name} touches {len(touching)} die edges")
                    continue
                own = touching
                edges[name] = (touching[0], layer, box)
            # Keep half the layer's spacing from every edge but the pin's own
            for edge, gap in (("west", box[0] - x0), ("north", y1 - box[3]),
                              ("east", x1 - box[2]), ("south", box[1] - y0)):
                if edge not in own and gap < half - 1e-6:
                    findings.append(f"{source}: {name} on {layer} lies {gap:.3f} um from the {edge} edge, "
                                    f"inside the neighbour's half spacing of {half:.3f} um")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in pins.values()):
        findings.append(f"{source}: no supply pin")

    # Edges by the interface guide
    for name, (edge, layer, box) in edges.items():
        for pattern, wanted in EDGE_RULES:
            if re.match(pattern, name):
                if edge != wanted:
                    findings.append(f"{source}: {name} is on the {edge} edge, not the {wanted}")
                break
        else:
            findings.append(f"{source}: {name} belongs to no port family of the interface guide")

    # West and east partners
    pairs = 0
    worst = 0.0
    west = [name for name, (edge, _, _) in edges.items() if edge == "west"]
    east = {name for name, (edge, _, _) in edges.items() if edge == "east"}
    for name in sorted(west):
        other = partner(name)
        if other not in east:
            findings.append(f"{source}: west pin {name} has no east partner {other}")
            continue
        east.discard(other)
        _, layer, box = edges[name]
        _, other_layer, other_box = edges[other]
        pairs += 1
        if layer != other_layer:
            findings.append(f"{source}: {name} is on {layer} and {other} on {other_layer}")
        difference = max(abs(box[1] - other_box[1]), abs(box[3] - other_box[3]))
        worst = max(worst, difference)
        if difference > limit_um:
            findings.append(f"{source}: {name} and {other} lie {difference:.3f} um apart")
    for name in sorted(east):
        findings.append(f"{source}: east pin {name} has no west partner")
    return findings, pairs, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True, help="pin shapes dumped from the routed database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="siceq")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--limit-um", type=float, default=0.0)
    args = parser.parse_args()

    try:
        die, spacing, database = read_shapes(args.shapes)
        lef_die, lef, obstructions = read_lef(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print(f"pin_match: FAIL  {error}")
        return 1

    findings = []
    results = {}
    for source, view_die, pins in (("database", die, database), ("LEF", lef_die, lef)):
        found, pairs, worst = judge(source, view_die, spacing, pins, args.limit_um)
        findings += found
        results[source] = (pairs, worst)
        print(f"pin_match: {source}: {pairs} west and east pairs, worst offset difference {worst:.3f} um")

    # The abstract against the database
    if any(abs(a - b) > 0.0005 for a, b in zip(die, lef_die)):
        findings.append(f"LEF: size {lef_die[2]:.3f} x {lef_die[3]:.3f} um differs from the die {die[2]:.3f} x {die[3]:.3f} um")
    for name, pin in sorted(database.items()):
        if name not in lef:
            findings.append(f"LEF: pin {name} of the database is missing")
        elif sorted(pin["shapes"]) != sorted(lef[name]["shapes"]):
            findings.append(f"LEF: pin {name} differs in layer or shape from the database")
    for name in sorted(set(lef) - set(database)):
        findings.append(f"LEF: pin {name} is not in the database")
    blocked = {layer for layer, _ in obstructions}
    for layer in BLOCKED_LAYERS:
        if layer not in blocked:
            findings.append(f"LEF: no obstruction on {layer}")
    if FREE_LAYER in blocked:
        findings.append(f"LEF: an obstruction on {FREE_LAYER}")

    with open(args.summary, "w") as out:
        out.write("# West and east pins, by make pin-match\n")
        for source, (pairs, worst) in results.items():
            out.write(f"{source}\t{pairs} pairs\tworst offset difference {worst:.3f} um\n")
        for finding in findings:
            out.write(f"FAIL\t{finding}\n")
        out.write(f"{'FAIL' if findings else 'PASS'}\n")
    for finding in findings[:40]:
        print(f"pin_match: FAIL  {finding}")
    if findings:
        print(f"pin_match: FAILED, {len(findings)} findings; summary in {args.summary}")
        return 1
    print(f"pin_match: passed on the LEF and the database; summary in {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
