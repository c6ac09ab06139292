#!/usr/bin/env python3
# Liberty models against full timing of the routed design
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

KINDS = {
    "setup_rising": "setup", "setup_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "min_clock_tree_path": "clock latency", "max_clock_tree_path": "clock latency",
}
SLEWS = ("min", "max")
ORDER = ["setup, min slew", "setup, max slew", "hold, min slew", "hold, max slew",
         "clock to output, late", "clock to output, early", "clock latency"]


def read_arcs(path):
    arcs = {}
    loads = {}
    slews = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        kind, pin, clock, edge, detail, value, endpoint = fields
        if kind == "load":
            loads[pin] = float(value)
        elif kind == "input_slew":
            slews[detail] = float(value)
        elif kind in ("setup", "hold", "clock_to_output", "latency"):
            arcs[(kind, pin, clock, edge, detail)] = (float(value), endpoint)
        else:
            raise ValueError(f"{path}:{number}: unknown record {kind}")
    if not ended:
        raise ValueError(f"{path} has no end record, so its session did not finish")
    if set(slews) != set(SLEWS):
        raise ValueError(f"{path} gives the input slews {', '.join(sorted(slews)) or 'none'}, not min and max")
    return arcs, loads, slews


def compare(mode, corner, lib_path, arcs_path, limit):
    print(f"liberty_check: {mode} at {corner}: {os.path.basename(lib_path)} against {os.path.basename(arcs_path)}")
    library = liberty.parse(lib_path)
    if library.attributes.get("time_unit") != "1ns" or library.attributes.get("capacitive_load_unit") != ["1", "pF"]:
        raise ValueError(f"{lib_path} is not in ns and pF")
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{lib_path} holds {len(cells)} cells, not one")
    full, loads, slews = read_arcs(arcs_path)

    # Model arcs by kind, pin, clock and edge; both capture edges merge
    model = {}
    for pin in liberty.cell_pins(cells[0]):
        name = pin.name()
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in KINDS:
                raise ValueError(f"{name}: arc type {timing_type} is not compared by this check")
            kind = KINDS[timing_type]
            clock = timing.attributes.get("related_pin", name)
            if kind in ("setup", "hold"):
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for group in timing.children(table):
                        value = liberty.table_value(group)
                        for slew in SLEWS:
                            key = (kind, name, clock, edge, slew)
                            model[key] = max(value, model.get(key, value))
            elif kind == "clock to output":
                if name not in loads:
                    raise ValueError(f"the routed design gives no load for {name}")
                # The timer adds an output's own capacitance, the port wire
                # that write_timing_model leaves out of the tables, to its load.
                load = loads[name] + float(pin.attributes.get("capacitance", 0.0))
                launch = "rise" if timing_type == "rising_edge" else "fall"
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for group in timing.children(table):
                        value = liberty.table_value(group, load)
                        model[("clock_to_output", name, clock, edge, f"{launch}/max")] = value
                        model[("clock_to_output", name, clock, edge, f"{launch}/min")] = value
            else:
                side = "min" if timing_type.startswith("min") else "max"
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for group in timing.children(table):
                        model[("latency", "-", name, edge, side)] = liberty.table_value(group)

    # Every model arc needs its full timing, and every timed arc its model
    failures = []
    results = {}
    for key, value in sorted(model.items()):
        if key not in full:
            failures.append(f"{mode} {corner}: the model's {key[0]} arc {key[1]} against {key[2]} ({key[3]} {key[4]}) has no path in the routed design")
            continue
        kind = "clock latency" if key[0] == "latency" else key[0].replace("_", " ")
        if key[0] == "clock_to_output":
            kind += ", late" if key[4].endswith("max") else ", early"
        elif key[0] in ("setup", "hold"):
            kind += f", {key[4]} slew"
        difference = value - full[key][0]
        worst = results.get(kind)
        if worst is None or abs(difference) > abs(worst[0]):
            results[kind] = (difference, key, value, full[key][0])
        results.setdefault(kind + " count", [0])[0] += 1
        if abs(difference) > limit:
            detail = f"{key[3]}, {slews[key[4]]:.3f} ns ramp" if key[4] in slews else f"{key[3]} {key[4]}"
            failures.append(f"{mode} {corner}: {key[0].replace('_', ' ')} {key[1]} against {key[2]} ({detail}): "
                            f"model {value:.3f} ns, routed {full[key][0]:.3f} ns, {difference * 1000:+.0f} ps")
    for key in sorted(full):
        if key not in model:
            failures.append(f"{mode} {corner}: the routed design's {key[0]} arc {key[1]} against {key[2]} ({key[3]} {key[4]}) is missing from the model")

    rows = []
    for kind in ORDER:
        if kind not in results:
            failures.append(f"{mode} {corner}: the model has no {kind} arc")
            continue
        difference, key, value, routed = results[kind]
        count = results[kind + " count"][0]
        rows.append((mode, corner, kind, count, difference, f"{key[1]} {key[2]} {key[3]} {key[4]}".replace(" - ", " ")))
        print(f"liberty_check: {mode} {corner} {kind}: {count} arcs, worst {difference * 1000:+.1f} ps at {key[1]} against {key[2]}")
    return rows, failures, slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-ps", type=float, default=50.0)
    parser.add_argument("--summary", required=True)
    parser.add_argument("runs", nargs="+", help="MODE_CORNER:MODEL.lib:ARCS.tsv")
    args = parser.parse_args()

    rows = []
    failures = []
    ramps = set()
    for run in args.runs:
        try:
            name, lib_path, arcs_path = run.split(":")
            mode, corner = name.split("_", 1)
            found, failed, slews = compare(mode, corner, lib_path, arcs_path, args.limit_ps / 1000)
            ramps.add(tuple(slews[slew] for slew in SLEWS))
        except (ValueError, OSError, IndexError, KeyError) as error:
            found, failed = [], [f"{run}: {error}"]
        rows += found
        failures += failed
    if len(ramps) > 1:
        failures.append("the runs differ in their input slews: " + "; ".join(f"{low} and {high} ns" for low, high in sorted(ramps)))

    with open(args.summary, "w") as out:
        out.write("# Liberty models against full timing of the routed design, by make liberty-check\n")
        out.write(f"# limit {args.limit_ps:.0f} ps; model minus routed design, without derates\n")
        for low, high in sorted(ramps):
            out.write(f"# data inputs driven by a ramp at the pin of {low:.3f} ns (min slew) and {high:.3f} ns (max slew)\n")
        out.write("mode\tcorner\tarc kind\tarcs\tworst ps\tat\n")
        for mode, corner, kind, count, difference, where in rows:
            out.write(f"{mode}\t{corner}\t{kind}\t{count}\t{difference * 1000:+.1f}\t{where}\n")
        for failure in failures:
            out.write(f"FAIL\t{failure}\n")
        out.write(f"{'FAIL' if failures else 'PASS'}\n")
    for failure in failures[:40]:
        print(f"liberty_check: FAIL  {failure}")
    if len(failures) > 40:
        print(f"liberty_check: ... and {len(failures) - 40} more")
    if failures:
        print(f"liberty_check: FAILED, {len(failures)} findings; summary in {args.summary}")
        return 1
    print(f"liberty_check: passed, every arc within {args.limit_ps:.0f} ps; summary in {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
